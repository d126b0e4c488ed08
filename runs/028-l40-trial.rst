Run 028: derivative L40, trial netlist, floorplan and clock tree
================================================================

The derivative brayer_poa_l40 has 40 lanes, five score macros, three
traceback macros and B0's function. This run takes it from the first
synthesis through placement and a trial clock tree, before the RTL freeze.
It found two lines of the walker that were written for 32 lanes, placed the
ten macros as planned with 36.45 um left for the east column, and showed
that B0's LVT clock tree cannot reach 350 ps on the larger die. The tree is
now built from SLVT buffers, which puts the latest register at 312.7 ps.

What was built
--------------

Every figure below comes from the working build of the commits named in
each section, made with::

    make LANES=40 synth place clock THREADS=8
    make LANES=40 equiv EQUIV_NETLIST=build/l40/flow/8_place.v
    make LANES=40 check-clocks CHECK_DB=build/l40/flow/9_clock.odb
    make LANES=40 clock-budget STRIP_OUT= CHECK_DB=build/l40/flow/9_clock.odb

The sources are B0's (revision 3) with the derivative's patches l40/spacing.patch
(the row availability assertion) and l40/rtl.patch (lane count, ID and the
walker fix below). Synthesis runs B0's two runs unchanged.

Trial synthesis
---------------

The whole block was synthesized at once, in 55 s, so the lane array was not
run alone first. Its line of the unit table is the hardest unit's figure.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, plan (1.0.1's script)
     - Cells, B0 (32 lanes)
     - Cells, L40 (commit 2e0a7fd)
     - Area um2, L40
   * - u_lanes
     - 73,982
     - 57,211
     - 71,892
     - 9,285.6
   * - u_score_mem, u_trace_mem
     -
     - 1,440
     - 1,776
     - 17,997.7
   * - u_walker
     -
     - 1,756
     - 2,103
     - 229.7
   * - the other units
     - about 19,000
     - 14,503
     - 14,051
     - 3,387.4
   * - total
     - about 93,000
     - 74,910
     - 89,822
     - 30,900.4

The lane array grows by 25.7% over B0's, a little less than the lanes
(25%) and the shifter's extra level would suggest, and the whole block by
19.9%. B0 placed 1.163 cells for each synthesized one, which puts the
derivative near 104,500 placed cells with spares, under the locked 121,000.
Synthesis reports a worst slack of -497.5 ps on its own wire estimate; B0's
was -300.5 ps and closed after placement, so placement is the judge here.

Walker at 40 lanes
------------------

The first equivalence proof of the trial netlist stopped with no answer: the
reference had dropped the third traceback macro as unread, while the netlist
kept it. The walker selected its traceback byte and its H and E with a lane
index of five bits (``lane[4:0]``), so at 40 lanes it read lanes 32 to 39 as
0 to 7 and never read the third macro. Its band offset clamp was also written
as ``length - 31``, which is max(0, L + 1 - LANES) only at 32 lanes. Commit
2e0a7fd gives the index $clog2(LANES) bits and the clamp the lane count; at
32 lanes both lines are the same logic. After it, both proofs of make LANES=40
equiv pass (the RTL against the first synthesis run, and that run against the
placed netlist).

Floorplan
---------

The band holds the eight score and traceback macros in four facing pairs, as
planned. The channel is sized for five hold buffers on every macro input at
0.6 density, with at least 10 um between two score macros and 7 um where a
traceback macro faces it, whose 138 inputs need less room::

    Floorplan: u_score_mem.g_macro[0] R180, u_score_mem.g_macro[1] MX, channel 10.04 um
    Floorplan: u_score_mem.g_macro[2] R180, u_score_mem.g_macro[3] MX, channel 10.04 um
    Floorplan: u_score_mem.g_macro[4] R180, u_trace_mem.g_macro[0] MX, channel 7.02 um
    Floorplan: u_trace_mem.g_macro[1] R180, u_trace_mem.g_macro[2] MX, channel 7.02 um
    Floorplan: band ends 270.54 um from the west edge of the core, east column 36.45 um

With five channels of 10 um the band would end at 286 um and leave about
21 um. The first trial used the architecture's estimate (a core of 311.31 x
207.36 um). The trial netlist's scan-inserted cells, 13,106.4 um2, and the
macros' 19,582.9 um2 at 52% of a 1.5:1 core give 758 rows by 5,685 sites
(306.99 x 204.66 um), which flow/l40/config.mk now holds. The walker fix
brought the cells to 13,076.9 um2, 51.98% of that core, which still rounds
to 758 rows. The outline is fixed at the RTL freeze.

Placed timing at SS, with scan flops, clock gates, 5% OCV and 40 ps of
setup uncertainty, before the clock tree: +51.3 ps on the first outline,
+7.0 ps on the netlist-sized one, and +47.9 ps after the walker fix (commit
2e0a7fd). The worst paths end at the realignment's band-minimum registers
(``u_realign.g_output[37].min_q``), through a carry chain from a lane
constant. No path was within 5% of the period on the wrong side, so no logic
moved between stages.

Trial clock tree
----------------

B0's clock stage, with its LVT buffers, built a tree of 10 levels and 1,092
buffers. The clock check put the latest register of clk at 376.6 ps at SS,
26.6 ps over the limit, and every register later than 346.8 ps. The budget
by segment shows why (latest register u_sequencer.score_addr[4], estimated
parasitics):

.. list-table::
   :header-rows: 1

   * - Tree
     - Pin to trunk
     - Trunk
     - Gate
     - Leaf
     - Latest register
     - Skew
   * - LVT buffers (B0's)
     - 7.6 ps
     - 275.3 ps, 7 cells
     - 27.3 ps
     - 66.4 ps, 2 cells
     - 376.6 ps
     - 46.5 ps
   * - SLVT buffers (commit d07ca66)
     - 7.5 ps
     - 223.8 ps, 7 cells
     - 30.5 ps
     - 50.9 ps, 2 cells
     - 312.7 ps
     - 44.1 ps

The tree builder balances every branch to its deepest one, which on this
die is the prefix network's first gate (702 registers over 261 x 84 um, four
leaf levels). Branches behind small gates are padded to match, so the
latest register sits behind a small gate with a long padded trunk. Trials
of the clock stage on a copy of the placed database, read by the same
budget script:

.. list-table::
   :header-rows: 1

   * - Trial
     - Latest register of clk at SS
   * - B0's tree
     - 376.6 ps
   * - five copies each of the prefix network's and the lane constants' gates, split by register x
     - 360.0 ps
   * - tree builder's sink clusters of 40 over at most 50 um
     - 368.8 ps
   * - the 39 top-level buffers in SLVT
     - 356.9 ps
   * - gate copies and those 39 buffers
     - 340.2 ps
   * - every tree buffer in SLVT
     - 312.7 ps

Only the SLVT tree leaves a margin for routing and repair, so the derivative
builds its tree from SLVT buffers. The tree builder rejects a buffer that the
settings bar, so the clock stage frees the tree's four buffers for it alone
and bars every SLVT cell again before repair. With SLVT left free, repair
had put 1,700 more SLVT cells into data paths. The tree holds 1,149 SLVT
buffers, 1.1% of the cells, against the limit of 25%. Their leakage is
recorded with the first full pass. clk_csr reads 303.5 ps (limit 420 ps),
with skew 1.0 ps. The gate copies were not taken: the SLVT tree alone
reaches the limit with 37 ps to spare, and the copies need an RTL or
netlist change that the equivalence proof must follow.

Model at 40 lanes
-----------------

The reference model takes the lane count as a parameter (``--lanes 32|40``),
with HALF_BAND at half of it. At 32 lanes model/gen_cases.py and
model/gen_datapath_cases.py rewrite every committed case file unchanged
(``git diff --exit-code tests/cases`` exits 0). model/gen_l40_cases.py
writes the derivative's expected outputs with revision 3's model from the
32-lane inputs (tests/cases/l40, l40_datapath_scores) and from windows
aimed at the 40-lane array (l40_datapath_lanes: insertion runs across lanes
7 and 8, 15 and 16, 23 and 24, 31 and 32 and into lane 39, end cells in lane
39, every realignment shift index from 0 to 79, 12 windows and 3,149 rows).
Three outputs change at 40 lanes (``python3 model/gen_l40_cases.py
--compare``):

.. list-table::
   :header-rows: 1

   * - Case
     - Records differing
     - Consensus bytes differing
     - Rows, 32 / 40 lanes
     - Cause
   * - band_miss
     - 7 of 25
     - 42
     - 874 / 966
     - window 1 is fused, not a band miss (example 1); in window 4 the 160-base subread adds 73 nodes, not 76
   * - random
     - 1 of 68 (the row count)
     - 0
     - 3,719 / 3,707
     - window 16: the subread with 24 leading G bases adds 24 nodes, not 30
   * - datapath_scores
     - 2 of 31
     - 1
     - 2,798 / 2,796
     - window 0: the 103-base subread adds 4 nodes, not 6, and consensus base 202 is G, not C

The other seven keep every record. Example 1 is the band offset. In
band_miss window 1 the graph is a chain of two bases at positions 1 and 2
and the next subread has 100 bases, so f = 100 * 256 // 2 = 12,800 and
(position * f) >> 8 is 50 and 100. The offset is clamp(that - HALF_BAND, 0,
max(0, length + 1 - LANES)):

.. list-table::
   :header-rows: 1

   * - Node
     - 32 lanes (clamp 0 to 69)
     - 40 lanes (clamp 0 to 61)
   * - 0 (position 1)
     - 50 - 16 = 34, columns 34 to 65
     - 50 - 20 = 30, columns 30 to 69
   * - 1 (position 2)
     - 100 - 16 = 84, clamped to 69, columns 69 to 100
     - 100 - 20 = 80, clamped to 61, columns 61 to 100

At 32 lanes node 1 needs node 0's cells in columns 68 to 100, none of which
node 0 holds, so every H of node 1 is the minimum and the subread is flagged
as a band miss (status 0x10). At 40 lanes the bands share columns 61 to 69,
the end cell scores -198 and the subread is fused.

Example 2 is a cell that only the wider band reaches: node 1 at column 61,
lane 0 of its 40-lane band, with the reset scoring (match 2, mismatch 4,
open 4, extend 2). Read base 61 is C. Node 0 holds H = -120 at column 60,
and H = -122, E = -128 at column 61. The diagonal gives -120 - 4 = -124 (A
against C), the deletion max(-122 - 4, -128 - 2) = -126, so H = -124 by the
diagonal with move 0, which the model's dump gives as ff84 (H), ff82 (E)
and 00. At 32 lanes column 61 lies outside node 1's band.

tests/model/test_lanes.py holds both lane counts to the committed files and
the differences to these three cases; each new check failed once on a
corrupted copy. ``python3 -m pytest -q tests/model`` gives 70 passed. Not
checked by a test: the 4,000-row guard that the 32-lane datapath cases
have.

Not done
--------

- The lane array was not synthesized alone before the block (above).
- The gate copies were tried only as a netlist edit on a copy, and setup
  and hold were not checked on those trials.
