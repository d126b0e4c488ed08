# Written for tests/flow/test_eco_wires.py: net a gains a branch where its M3 wire is split, the tie
# net loses its patch, a new net is routed, and net b stays as it was
VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
NETS 4 ;
    - a ( u1 Y ) ( u2 A ) ( s1 A )
      + ROUTED M2 ( 1000 2000 ) ( 5000 * ) VIA23
      NEW M3 ( 5000 2000 ) ( * 4000 )
      NEW M3 ( 5000 4000 ) ( * 8000 )
      NEW M3 ( 5000 4000 ) VIA34
      NEW M4 ( 5000 4000 ) ( 7000 * )
      NEW M1 ( 1000 2000 ) VIA12 ;
    - b ( u3 Y ) ( u4 A )
      + ROUTED M4 ( 0 0 ) ( 10000 * ) ;
    - tie ( t1 L )
      + ROUTED M2 ( 200 300 ) ( 900 * ) ;
    - new ( s1 Y ) ( s2 A )
      + ROUTED M2 ( 100 100 ) ( 600 * ) ( * 400 ) ;
END NETS
END DESIGN
