# Written for tests/flow/test_eco_wires.py: a start layout of two routed nets
VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
NETS 3 ;
    - a ( u1 Y ) ( u2 A )
      + ROUTED M2 ( 1000 2000 ) ( 5000 * ) VIA23
      NEW M3 ( 5000 2000 ) ( * 8000 )
      NEW M1 ( 1000 2000 ) VIA12 ;
    - b ( u3 Y ) ( u4 A )
      + ROUTED M4 ( 0 0 ) ( 10000 * ) ;
    - tie ( t1 L ) ( s1 A )
      + ROUTED M2 ( 200 300 ) ( 900 * )
      NEW M2 ( 900 300 ) RECT ( -10 -9 10 9 ) ;
END NETS
END DESIGN
