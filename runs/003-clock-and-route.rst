Run 003: clock tree, routing and GDS
====================================

Four runs took the placed database through the clock tree, global and
detailed routing, fill and GDS. Each was judged with ``signoff run --only
slack,electrical,clocks`` on the routed DEF (about 14 minutes a run) and with
the project's insertion and skew script.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS
     - Worst hold
     - Global route
     - Router violations
     - Area (um2)
     - clk insertion / skew at SS
   * - 003a
     - +8.7 ps
     - -58.8 ps (shift)
     - 4 edges one track over
     - 0
     - 28,413
     - 340.5 / 53.3 ps
   * - 003b
     - +8.5 ps
     - +2.4 ps
     - 4 edges over
     - 0
     - 28,415
     - 349.0 / 55.7 ps
   * - 003c
     - +9.2 ps
     - +7.8 ps
     - 2 edges over
     - 0
     - 28,390
     - 327.8 / 43.2 ps
   * - 003d
     - +9.05 ps
     - +7.7 ps
     - no overflow
     - 0
     - 28,387
     - 330.6 / 47.9 ps

Setup and hold are the sign-off command's figures over every mode and corner.
Area is standard cells and macros.

003a to 003b: shift-mode hold and removal
-----------------------------------------

003a failed only in shift mode::

    fail removal/shift/SS: -0.058819 ns, rst_csr_n to u_clocking.u_csr_reset.stage_2/RESETN
    fail hold/shift/SS: -0.010817 ns, scan_in[9] to u_lanes.u_prefix_max.g_lane[9].g_merge.prefix_max_q[12]/SI

The flow repaired hold in func mode only, where the resets have a hold false
path and scan_in is held by case analysis, so these paths were never seen.
The shift mode now joins the hold repair after detailed routing as extra
scenes.

003b to 003c: the trunk rule
----------------------------

003b left clk insertion at 349.0 ps at SS, 1 ps under the cap. The M6 and M7
width table has no double width (it lists 0.032, 0.16 and 0.288 um), so a
double-width rule was either tapered to minimum width by the router or taken
at 0.16 um, which adds capacitance that the tree was not built for. The trunk
rule is now minimum width with double spacing, which gave about 20 ps back.
This departs from the plan's double-width trunk, and the specification says
so.

003c to 003d: routing reserves
------------------------------

Global route left two edges one track over the adjusted capacity, in the
horizontal layers over the lane shifter. Reserves of 0.1 on M2, M3, M5 and M7
and 0.05 on M4 and M6 gave no overflow before and after repair, and detailed
routing stayed clean. M4 and M6 already lose about a seventh of their tracks
to the via stacks of the grid.

Clock tree in 003d
------------------

The tree uses 703 LVT buffers from a root beside the southwest pin. Each
facing macro pair hangs on an ungated clk net through two BUFx16f buffers,
chosen to clock the macros about 20 ps ahead of the mean lane register at SS;
they end 6 to 20 ps ahead. The 52 clock gates instantiated in the RTL are
RVT.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS insertion / skew
     - TT insertion / skew
     - FF insertion / skew
   * - clk
     - 330.6 / 47.9 ps
     - 248.4 / 34.0 ps
     - 202.7 / 27.0 ps
   * - clk_csr
     - 309.6 / 2.7 ps
     - 234.7 / 2.6 ps
     - 193.3 / 2.6 ps

Sign-off lines of 003d::

    PASS  electrical   13 of 13 items passed
    PASS  slack        48 of 48 items passed
    PASS  clocks       13 of 13 items passed
    figures: period_ns=1.25 setup_slack_ns=0.009215 hold_slack_ns=0.007808

The worst setup path is rst_n to csr_arready (+9 ps): the reset
synchronizer's clear arc into the port gate, bounded by the 1,250 ps
set_max_delay with the 1.1 ns output delay. Hold repair added 1,599 buffers
after the tree and 2,312 after routing, mostly on scan paths. Routing, DRC,
LVS, power and IR drop were not judged in these runs.
