Run 022: revision 3, the output stall flag as a metal-only ECO
==============================================================

Revision 3 adds STATUS.STALLED, CONTROL.CLEAR_STALLED and ID 0x504f4103 to
revision 2 (interface description, Output stall flag). It is built on the
spare-cell base of run 021 with the base's spare cells alone: no cell is
added, removed, resized or moved, and only metal and via layers change. The
plan is the Revision 3 ECO plan. ``make ECO=rev3 signoff
SIGNOFF_FLAGS=--record THREADS=8`` on commit a41d4e1 built its views and
signed it off, after ``make ECO=rev3 eco-layout`` had built the layout at the
same inputs; the ECO's steps take about five minutes at THREADS=8 once the
base exists.

Plan
----

Revision 3's RTL synthesizes to 76,758 cells with release 1.0.1's script and
restructures 31,388 of 35,146 endpoints; two change value on 10,240 random
vectors (read data bits 0 and 3), and four registers are new. The plan
(``flow/eco_cones.py --rectify``, report build/rev3/flow/eco_cones.txt)
compares the base's own netlist, which holds revision 2's ECO cells, with the
new synthesis, with scan_en held at 0 and the lockup latches and spares left
out of the register comparison:

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - endpoints that change value
     - 2 (read data bits 0 and 3)
   * - restructured endpoints of the CSR unit proved equal by z3
     - 255 of 255
   * - patch points, each rectified and proved: bit 0's data net (behind the
       hold buffer hold13424) = old OR (u_csr._0053_ AND u_csr._0103_);
       bit 3's (u_csr._0127_) = old OR (eco_rev2_net_87 AND STALLED)
     - 2
   * - new registers (the CLEAR_STALLED level, its sampling register, the
       clear pulse, STALLED) and new cells of the plan
     - 4 and 12
   * - database nets reused by proved equal value
     - 7

Map
---

Synthesis maps the plan's 12 cells onto the spare kinds for least area:
17 gates. Each new register and the gates of its data cone sit by the
database pins of that cone; the two nets that then cross the die (the clear
pulse to STALLED, and STALLED to the read data) take a chain of four spare
BUFx2 each; four inputs read a nearer buffered copy of their net
(build/rev3/flow/spare_map_report.txt):

.. list-table:: Spares used, by kind
   :header-rows: 1

   * - Kind
     - Used
     - Role
   * - SDFHx1
     - 4
     - the four registers: spare_c038_sdfhx1_1 (clk_csr level) by the CSR
       unit; spare_c059_sdfhx1_1 and spare_c059_sdfhx1_0 (sampling and pulse)
       by the CSR unit; spare_c073_sdfhx1_1 (STALLED) by the consensus output
       stage
   * - NAND2xp5, NOR2xp33, AOI21xp5, OAI21xp5, INVx1
     - 5, 3, 2, 1, 6
     - the data cones of the four registers and the two rectified read data
       bits
   * - BUFx2
     - 8
     - two chains of four across the die
   * - all
     - 29 of the base's 1,817 spare gates and flops
     -

Distances are Manhattan, from a spare to the farthest of the database cells
or spares that drive its inputs, as the map placed them; a mapped gate's own
names (``_12_`` and so on) are those of the mapped block
(build/rev3/flow/spare_map/mapped.v). The two gates at 243.6 and 241.7 um
read a register on the far side of the die through a buffer chain, whose
links are 40 to 100 um each.

.. list-table:: Each used spare and its distance to the database pins or spares of its fan-in
   :header-rows: 1

   * - Spare
     - Kind
     - Takes
     - Fan-in distance (um, largest)
   * - spare_c038_sdfhx1_1
     - SDFHx1
     - u_csr.clear_stalled_level\$_DFF_P_
     - 0.6
   * - spare_c059_sdfhx1_1
     - SDFHx1
     - u_csr.clear_stalled_seen\$_DFF_P_
     - 2.8
   * - spare_c059_sdfhx1_0
     - SDFHx1
     - u_csr.cmd_clear_stalled\$_DFF_P_
     - 2.1
   * - spare_c073_sdfhx1_1
     - SDFHx1
     - u_csr.stalled\$_DFFE_PP_
     - 1.6
   * - spare_c059_invx1_1
     - INVx1
     - _12_
     - 39.0
   * - spare_c059_nand2xp5_0
     - NAND2xp5
     - _13_
     - 3.9
   * - spare_c059_nor2xp33_1
     - NOR2xp33
     - _14_
     - 38.8
   * - spare_c038_nand2xp5_1
     - NAND2xp5
     - _15_
     - 15.7
   * - spare_c038_invx1_1
     - INVx1
     - _16_
     - 9.8
   * - spare_c038_nor2xp33_0
     - NOR2xp33
     - _17_
     - 2.0
   * - spare_c057_aoi21xp5_0
     - AOI21xp5
     - _18_
     - 10.3
   * - spare_c057_invx1_1
     - INVx1
     - _19_
     - 1.9
   * - spare_c073_invx1_1
     - INVx1
     - _20_
     - 0.7
   * - spare_c059_aoi21xp5_0
     - AOI21xp5
     - _21_
     - 241.7
   * - spare_c058_invx1_1
     - INVx1
     - _22_
     - 9.3
   * - spare_c073_nand2xp5_0
     - NAND2xp5
     - _23_
     - 48.7
   * - spare_c073_invx1_0
     - INVx1
     - _24_
     - 243.6
   * - spare_c073_nor2xp33_0
     - NOR2xp33
     - _25_
     - 2.8
   * - spare_c073_nand2xp5_1
     - NAND2xp5
     - _26_
     - 8.0
   * - spare_c085_nand2xp5_0
     - NAND2xp5
     - _27_
     - 10.8
   * - spare_c073_oai21xp5_0
     - OAI21xp5
     - _28_
     - 9.9
   * - spare_c073_bufx2_0
     - BUFx2
     - repeater:eco_rev3_map__05_
     - 1.7
   * - spare_c068_bufx2_0
     - BUFx2
     - repeater:eco_rev3_map__05_
     - 62.4
   * - spare_c116_bufx2_0
     - BUFx2
     - repeater:eco_rev3_map__05_
     - 71.8
   * - spare_c063_bufx2_0
     - BUFx2
     - repeater:eco_rev3_map__05_
     - 51.4
   * - spare_c059_bufx2_0
     - BUFx2
     - repeater:eco_rev3_net_3
     - 2.6
   * - spare_c062_bufx2_0
     - BUFx2
     - repeater:eco_rev3_net_3
     - 41.1
   * - spare_c046_bufx2_0
     - BUFx2
     - repeater:eco_rev3_net_3
     - 99.1
   * - spare_c067_bufx2_0
     - BUFx2
     - repeater:eco_rev3_net_3
     - 59.9


Stages and attempts
-------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - metal_1_map
     - 29 spares off their tie nets, 0 cells driving nothing, revision 2's
       dont-touch marks cleared
   * - metal_2_scan
     - the four flops on the nearest leaf of their own clock root (clk_csr
       behind the CSR clock gate; clk from the port) and into chains 11, 12,
       13 (clk) and 15 (clk_csr, after u_csr.scoring[19]); chains of 1,042
       or 1,043 flops
   * - metal_3_route
     - the touched nets routed again, guides on M2 to M5, 0 violations
   * - metal_4_timing
     - flow's setup WNS +7.6 ps and hold WNS +8.0 ps over both modes and
       corners; through the used spares setup +286.0 ps, hold +26.5 ps
   * - metal_5_v1 and masks
     - no V1 marker but the kit's own; no cell placement or cell layout
       changed; masks M1 to M7 and V1 to V6 changed

The plan and the map took five attempts, each found by a check:

1. The plan without rectification rebuilt both read data bits from revision
   3's synthesis: 19 cells, which mapped onto 44 spares, some 160 um from
   their fan-in, since the read mux reads every counter. Rectification cut
   the plan to 12 cells and 21 spares.
2. The first placement took each element at the median of its pins. It put
   STALLED's data cone by the CSR unit, so the cn_tready path crossed the die
   from a weak NAND2 (314 ps of delay and 736 ps of slew): setup -302.2 ps at
   SS.
3. A spare buffer at the driver of each long net: -157.5 ps, since the
   median still kept the cone in the middle of the die and the new gates
   read nets of the base far away.
4. Each register with its data cone by the cone's database pins, and the
   nearest buffered copy of each database net: +285.7 ps through the spares
   at the flow's estimate. Its first whole sign-off failed electrical: the
   single BUFx2 over 250 um left 385.5 and 347.7 ps of slew at SS at the far
   pins (limit 320 ps).
5. A chain of buffers every 80 um towards the farthest load: this run.

One routing attempt was stopped: detailed routing limited to M2 to M5 for
the whole block made every wire of the base on M6 and M7 illegal (95,720
violations after 33 minutes); the router now keeps M2 to M7 and only the
global router's guides of the touched nets stop at M5.

Masks
-----

``flow/mask_diff.py`` compares the GDS of the base and of revision 3
(build/rev3/flow/masks.txt): every cell placement and cell layout is equal,
and M1 to M7 and V1 to V6 change. M8, M9, V7, V8 and every layer below M1
stay. The sign-off's frozen check keeps base_layers and the layers V7, M8,
V8 and M9. A net of the base that the ECO touches is routed again whole (the
CSR clock leaf, the reset and select nets that the new gates read, the scan
links), so the upper layers of its old wires change as well; a fix that
only added wires would have changed fewer masks.

Before and after
----------------

Sign-off figures of the spare-cell base's run 021 and of this run, each on
its own database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Spare-cell base (run 021)
     - Revision 3 (run 022)
   * - verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed; n/a antenna, levels, faults, record
   * - setup slack, func SS / TT / FF; shift SS
     - +11.7 / +249.7 / +372.4; +999.0 ps
     - +11.6 / +249.3 / +372.3; +995.2 ps
   * - hold slack, FF (func and shift); SS; TT
     - +5.9; +20.6; +16.8 ps
     - +5.8; +20.6; +16.8 ps
   * - clk and clk_csr latency at SS (sign-off)
     - 306.2 / 313.8 ps
     - 306.2 / 314.1 ps
   * - clock power; power on the workload
     - 2.402 mW; 41.97 mW
     - 2.402 mW; 41.98 mW
   * - static IR drop
     - 1.035%
     - 1.035%
   * - cells (placed); added, removed, resized, moved against the start
     - 87,099; 2,071, 0, 0, 0 (against revision 2)
     - 87,099; 0, 0, 0, 0 (against the base)
   * - nets routed again against the start (frozen check)
     - 618
     - 72
   * - wire length; vias
     - 883,993 um; 991,551
     - 885,031 um; 991,991
   * - registers
     - 16,675
     - 16,679
   * - router violations, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - bench, coverage, mutants
     - 68.68 rows per 1,000 cycles; 99.32% / 98.23%; 28 of 30, 19 of 20
     - 68.68 rows per 1,000 cycles; 99.33% / 98.24%; 28 of 30, 19 of 20

Own checks, after the sign-off in the same make run: clock check PASS
(clk 331.7 / 251.8 / 208.1 ps at SS / TT / FF, skew 51.8 / 37.8 / 30.9 ps;
clk_csr 335.9 / 255.4 / 210.4 ps, skew 15.2 / 12.1 / 10.3 ps; 16,559 and 129
sinks, the four used spare flops among them); scan shift PASS on 16 chains of
1,042 or 1,043 flops; X-check PASS; Vt PASS (RVT 96.5%, LVT 3.5%, SLVT 0);
hand-off SDC check PASS but for the 416 tied spare flops, counted exactly;
worst paths +11.6 ps setup at SS (81 and 558 endpoints within 25 and 50 ps)
and +5.8 ps hold at FF; ``make equiv`` equivalent in 118 s. The reset-capture
check failed: the used spares keep their names, so chain 11's
spare_c059_sdfhx1_1 had no register of its name in the RTL, and make exited
2. The spares are now named beside the registers they take in the reset
values (``flow/spare/reset_names.py``, commit 7672087), and the check then
passed on the same netlist: 654 registers with a reset value checked in
reset and 594 after release, 0 mismatches.

Equivalence
-----------

- The sign-off's equiv: revision 3's final netlist against revision 3's
  synthesis, pass.
- ``make ECO=rev3 equiv``: the final netlist against revision 3's RTL,
  equivalent (exit 0) in 240 s.
- The sign-off's rtl check against revision 3's RTL, pass.

Open
----

- Thirteen masks change, not the few that a fix confined to new wires would
  change.
- The plan finds changed endpoints by random values and proves the
  restructured endpoints of the CSR unit; both equivalence checks prove the
  whole netlist.
