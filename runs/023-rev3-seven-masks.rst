Run 023: revision 3 on seven masks
==================================

Revision 3 of release 1.4 (run 022) changed thirteen masks by shape: each net
of the spare-cell base that the ECO touched lost its wires and was routed
again whole, on M1 to M7. Release 1.4.1 rebuilds revision 3 from the same
plan and the same 29 spares with a routing stage that keeps every wire of
the base. ``make ECO=rev3 signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6
THREADS=6`` in the working build signed it off, on the layout that ``make
ECO=rev3 eco-layout THREADS=8`` built from the inputs of commit 8739de4; its
record row replaces run 022's in runs/signoff.csv. The configuration already
held the datapath cases of release 1.4.1 as an extra bench, which shows in
the branch coverage.

Method
------

- The map and scan stages (metal_1_map, metal_2_scan) move pins and keep
  every wire; each lists its moves in order (instance, pin, old net, new
  net; build/rev3/flow/metal_*_moves.txt, 78 and 16 moves).
- The routing stage (metal_3_route) puts the base's connections back, which
  makes the database again the base with its wires, then makes the 94 moves
  inside one incremental session of the global router. The router keeps the
  wires of each touched net, takes off the branches to the pins that left it
  (the tie nets of the used spares, the scan links that a spare flop breaks,
  the loads that move to a rectifying gate) and routes the new nets and the
  new branches.
- The global router routes the changed parts on M2 to M4 (ECO_ROUTING_LAYERS).
  The 29 new nets are held to M2 to M4 in detailed routing too. The 39 nets of
  the base get no range, since the router routes a net again whole where its
  wires lie outside its range; they are routed first and without timing, and
  then keep to their guides' layers, so that each new branch joins the old
  tree on the guide's layer.
- Detailed routing ends with 0 violations and the wiring check with 0 opens,
  dead ends or rings, or the stage fails.

The layer choices were judged on the route stage alone before the whole
run, by comparing the routed DEF with the base net by net:

.. list-table:: Route trials on the map of run 022 (wires outside M1 to M4, added / removed shapes)
   :header-rows: 1

   * - Trial
     - Upper-layer changes
     - Finding
   * - base wires kept, no layer range in detailed routing
     - M5 259 / 2, M6 211, M7 58
     - the new nets (two 250 um chains) took M5 to M7
   * - new nets and tie nets held to M2 to M4
     - M5 16 / 1, M6 2
     - new branches of base nets joined their old trees on M5 and M6
   * - every touched net held to M2 to M4
     - M5 to M7: 0 added, 160 removed
     - nets of the base with wires above M4 were routed again whole
   * - new nets held to M2 to M4; base nets first, without timing
     - M5 2 / 1 (one net)
     - taken: one branch of u_csr._0103_ joins its M5 wire through a V4 via
   * - the same with a V4 blockage along that M5 wire
     - M5 11, M6 2
     - the router then rerouted the net; not taken

The first whole sign-off of the new layout (same map as run 022) failed
electrical: slew 368.8 ps at SS (limit 320 ps) at spare_c085_nand2xp5_0/A.
That NAND sits next to the start of the STALLED buffer chain but read the
chain's far end, 266 um back over M4; run 022 had routed the same wire on
M6 and M7, whose lower resistance kept it within the limit. The map now
gives each load of a repeated net the output of the repeater nearest to it
(``flow/spare_map.py``): the NAND reads the first repeater's output,
eco_rev3_map_repeat_2. The spares used stay the same 29.

Masks
-----

``flow/mask_diff.py`` now decides a changed mask by the drawn shapes: it
flattens and merges what is drawn on each candidate layer over the die and
compares the two files; the shape counts are still reported. Against the
spare-cell base (build/rev3/flow/masks.txt):

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes, base only / revision 3 only (wires; via cells)
     - Drawn mask
   * - M1
     - none; 65 / 92
     - equal (V1 landing metal inside the cell pins)
   * - M2
     - 162 / 216; 189 / 294
     - differs over 2.08 um2
   * - M3
     - 111 / 271; 135 / 441
     - differs over 3.99 um2
   * - M4
     - 10 / 133; 11 / 240
     - differs over 14.53 um2
   * - M5
     - 1 / 2; 0 / 1
     - equal (one wire split in two where a V4 via lands on it)
   * - V1, V2, V3, V4
     - 65 / 92, 124 / 202, 11 / 239, 0 / 1
     - differ
   * - M6 to M9, V5 to V8
     - none
     - equal

Seven masks change: M2, M3, M4, V1, V2, V3 and V4. The same comparison on
run 022's GDS gives twelve drawn masks (M2 to M7, V1 to V6; M1 equal there
too) and thirteen by shape. The sign-off's frozen check counts a via on
each metal layer it touches, so there M1 and M5 count as changed; its
[frozen] layers hold V5 to V8 and M6 to M9, 0 changes each.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 3 of release 1.4 (run 022)
     - Revision 3 of release 1.4.1 (run 023)
   * - verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed; n/a antenna, levels, faults, record
   * - masks changed, drawn (by shape)
     - 12 (13): M2 to M7, V1 to V6 (and M1)
     - 7 (9): M2 to M4, V1 to V4 (and M1, M5)
   * - nets touched (frozen check's nets rerouted)
     - 72
     - 70
   * - wire of the touched nets, base to final (build/rev3/flow/eco_wires.txt)
     - 798.3 to 1,836.1 um
     - 770.7 to 1,612.0 um
   * - wire added / removed, by layer
     - M2 133.8 / 89.0, M3 205.3 / 126.6, M4 564.4 / 139.2, M5 147.1 / 36.5,
       M6 477.5 / 111.5, M7 40.1 / 27.5 um
     - M2 105.2 / 42.6, M3 211.1 / 28.0, M4 620.6 / 25.0 um; M5 3.2 / 3.2 um
       (the split segment)
   * - vias of the touched nets, base to final; added / removed
     - 1,853 to 2,293; V1 197 / 168, V2 378 / 309, V3 193 / 119, V4 151 / 44,
       V5 59 / 24, V6 148 / 22
     - 1,681 to 2,015; V1 111 / 84, V2 208 / 130, V3 241 / 13, V4 1 / 0
   * - wire length; vias (whole block; the base: 883,993 um)
     - 885,031 um; 991,991
     - 884,834 um; 991,885
   * - setup slack, func SS / TT / FF; shift SS
     - +11.6 / +249.3 / +372.3; +995.2 ps
     - +11.7 / +249.9 / +371.5; +994.7 ps
   * - hold slack, FF (func and shift); SS; TT
     - +5.8; +20.6; +16.8 ps
     - +5.9; +20.5; +16.8 ps
   * - through the used spares (flow, both modes and corners): setup; hold
     - +286.0; +26.5 ps
     - +292.1; +26.9 ps
   * - clk and clk_csr latency at SS (sign-off)
     - 306.2 / 314.1 ps
     - 306.2 / 314.0 ps
   * - power on the workload; static IR drop
     - 41.98 mW; 1.035%
     - 41.98 mW; 1.035%
   * - spares used; cells added, removed, resized, moved
     - 29 (4 SDFHx1, 5 NAND2, 3 NOR2, 2 AOI21, 1 OAI21, 6 INV, 8 BUFx2); 0, 0,
       0, 0
     - the same 29; 0, 0, 0, 0
   * - router violations, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - coverage; mutants
     - 99.33% / 98.24%; 28 of 30, 19 of 20
     - 99.33% / 98.36% (with the datapath cases); 28 of 30, 19 of 20

Own checks, after the sign-off in the same make run, all PASS: clock check
(clk 331.6 / 251.7 / 208.1 ps at SS / TT / FF, skew 51.7 / 37.7 / 30.9 ps;
clk_csr 335.8 / 255.3 / 210.3 ps, skew 15.0 / 11.9 / 10.0 ps; 16,559 and 129
sinks); scan shift on 16 chains; reset capture (654 registers with a reset
value, 0 mismatches); X-check; Vt (RVT 96.5%); final utilization 54.13%;
hand-off SDC check passing but for the 416 tied spare flops, counted
exactly; worst paths +11.7 ps setup at SS and +5.9 ps hold at FF. ``make
ECO=rev3 equiv``: the final netlist equivalent to revision 3's RTL (exit 0,
211 s). The sign-off's equiv and rtl checks pass.

The hand-off views change in the Liberty models and the SDCs only (the
median clock arrivals near the mean move by 0.1 ps); the LEF, leakage record
and pin table are as in release 1.4. The integration notes of revision 3
give the deltas.

Open
----

- One branch drops a V4 via onto an M5 wire of the base, so V4 is among the
  changed masks; a blockage that kept the router off V4 there made it route
  that net again on M5 and M6.
- The run was made in the working build; the release run of release 1.4.1
  (a fresh clone, ``--release``) is still to run.
