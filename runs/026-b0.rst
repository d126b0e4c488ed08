Run 026: stepping B0
====================

Stepping B0 of release 1.5 is revision 3's function (its RTL, ID 0x504f4103)
built again from synthesis as a new full-layer database, to recover the area
and power that run 025 traced to their causes. The recovery plan for B0
(Area and power recovery plan for B0) set four targets against revision 3
and five items, (a) to (e). B0 carries no RTL change. It takes the QN
inversion into the logic and gates the registers' clocks in synthesis, and
orders the scan chains by clock leaf in layout. Against revision 3 it saves
720 um2 of standard cells (5.5%) and 2.01 mW of standard-cell power (26.6%),
but it places 30 more cells, and 19.6% of its registers still have an
inverter as their only load.

What was built
--------------

The working build was made from the inputs of commit 749794f, which holds
the B0 flow of commit 94db24c and the two fixes that the first whole
sign-offs called for (commits 3cc79e9 and 749794f, below)::

    make STEPPING=b0 eco-layout THREADS=8
    make STEPPING=b0 views
    make STEPPING=b0 THREADS=8 signoff SIGNOFF_FLAGS=--record

The final database is build/b0/flow/clock_vt.{def,v,odb}, the synthesized
netlist build/b0/synth/brayer_poa.v and the sign-off folder
build/b0/signoff/brayer_poa_b0. The sign-off ended in SIGNOFF PASS with 29
checks passed (not applicable: frozen, antenna, levels, faults, and record,
which wrote B0's first rows to runs/signoff.csv). The project's own checks
passed in the same make run: clock check, scan shift on 16 chains, reset
capture (654 registers with a reset value, 0 mismatches), X-check, Vt (RVT
96.1%, SLVT 26 cells), final utilization 52.76% (53.13% with the well taps),
the hand-off SDC check but for the 427 tied spare flops, counted exactly,
worst paths, and both proofs of ``make STEPPING=b0 equiv`` (exit 0 in 17 and
15 s).

Synthesis
---------

Synthesis runs twice on revision 3's patched sources. The first run gives
registers that share an enable a clock gate in place of the multiplexer that
feeds their output back. The second rebuilds every plain logic cell of that
netlist around the QN-only flip-flops, with the smallest inverting gates
allowed. The tools page (section Stepping B0 (release 1.5)) gives the runs
and the trials behind these choices. ``flow/census.py`` on the netlist
alone:

.. list-table:: Synthesized netlists (LEF areas, macros left out)
   :header-rows: 1

   * - Netlist
     - Cells
     - Area (um2)
     - Registers with an inverter as only load
     - Clock gates
   * - revision 3 (run 025)
     - 76,750
     - 10,816.9
     - 7,531 of 16,679 (45.2%)
     - 52
   * - B0
     - 74,902
     - 9,725.8
     - 3,062 of 16,678 (18.4%)
     - 249

Layout trials
-------------

The layout settings stand in flow/b0/config.mk: release 1.2's pin order,
release 1.0.1's table placement, the spare-cell plan of release 1.4, and the
chains ordered by clock leaf once the tree stands (``flow/scan_leaf_order.tcl``).
Density and routing reserves were judged at global route:

.. list-table:: Trials B0-1 to B0-6 (global route, one track over an edge counted as one edge)
   :header-rows: 1

   * - Trial
     - Density
     - Scan order
     - Routing reserves
     - Global route
   * - B0-1
     - 0.62 (release 1.0.1)
     - by location
     - release 1.0.1's
     - 1 horizontal edge over, some 20 um south of the node and edge tables
   * - B0-2
     - 0.58 (release 1.2)
     - by location
     - release 1.0.1's
     - none over; 4,378 hold buffers
   * - B0-3
     - 0.58
     - by leaf
     - release 1.0.1's
     - 1 horizontal edge over at the same spot
   * - B0-4
     - 0.58
     - by leaf
     - M4 at 0.0, M5 and M7 at 0.0
     - 2 edges over (one horizontal, one vertical)
   * - B0-5
     - 0.55
     - by leaf
     - as B0-4
     - none over; worst setup 31.0 ps, 2,651 hold buffers
   * - B0-6 (taken)
     - 0.52
     - by leaf
     - as B0-4
     - none over; worst setup 45.4 ps, 1,986 hold buffers

The small inverting gates of the second synthesis run put more pins into each
gcell than release 1.0.1's cells, which is why B0-1 did not route at
release 1.0.1's density. On B0-3's tree, global routing alone cleared the
edge with M2 at 0.05, with M4 at 0.0, or with release 1.2's M5 and M7 at 0.0.
The last two were taken together. B0-5 and B0-6 also ended detailed routing
with no violation. In the final layout, ordering by leaf brought the links
between leaves from 8,299 to 1,853 (build/b0/flow/9_clock.log), and global
routing ended with no edge over and 49.6 ps of setup slack.

Two whole sign-offs failed before this run, each on one figure:

1. The first (``make STEPPING=b0 signoff THREADS=8``, the layout of trial
   B0-6) failed clocks at TT in both modes::

       fail slew/func/TT: 72.268 ps (at most 60), scan_lockup_15/CLK; 1 of 16679 pins over

   and record, since the configuration had no row yet. The leaf ordering had
   joined the lockup latch of chain 15 to the leaf of its first segment's new
   last flop (u_update.v_word[39], leaf buffer at 117.5, 176.9 um), while the
   latch stayed where stitching had placed it (17.4, 144.2 um), about 100 um
   of clock wire away. Commit 3cc79e9 keeps the latch on its own leaf, and
   the layout was built again from the clock stage.

2. The second (with ``SIGNOFF_FLAGS=--record``) gave SIGNOFF PASS, but the
   project's clock check failed::

       clk      SS      16558      351.4      300.3     51.1  FAIL insertion over 350

   The latest register, u_lanes.u_constants.g_lane_extend[4].value_q[11],
   sits behind the RTL's clock gate of u_lanes.u_constants, seven buffers and
   the gate deep as in revision 3. The hand-off SDC check also failed on one
   header figure (clk's least early arrival near the mean, 297.0 ps in the
   header against 296.4 ps in the timer, func at SS). Commit 749794f adds a
   stage after the spare cells (``flow/b0/clock_vt.tcl``) that swaps the
   clock cells on the paths of the late registers to their SLVT twins, which
   keep every footprint and wire: 26 cells, which bring the check to 347.0
   ps. They cost 13.6 ps of setup at SS (the worst path now ends at
   u_lanes.u_constants.g_lane_extend[5].value_q[10], whose clock came
   earlier), 13.7 ps of hold at SS and 0.81 uW of TT leakage. The hand-off
   views were written again from the new database, and their SDC check passed.

Census
------

The scripts are those of commits 6c3d4c0 and 29fdc4f, as in run 025, on
B0's final database and this run's sign-off folder, with four threads::

    python3 flow/census.py --def build/b0/flow/clock_vt.def \
        --netlist build/b0/flow/clock_vt.v --lef LEF... --liberty TT_LIBERTY... \
        --power build/b0/signoff/brayer_poa_b0/power/instances.tsv \
        --macro-mw fakeram7_256x256=3.0 fakeram_256x128=1.0 fakeram_256x64=1.0 \
        --report build/b0/signoff/brayer_poa_b0/report.json --out census.rst --cells cells.tsv
    python3 flow/hold_census.py --signoff-dir build/b0/signoff/brayer_poa_b0 \
        --run "openroad -no_init -threads 4 -no_splash -exit" --lef LEF... --power ... --out hold.rst
    python3 flow/drive_census.py --signoff-dir build/b0/signoff/brayer_poa_b0 \
        --run "openroad -no_init -threads 4 -no_splash -exit" --cells cells.tsv --lef LEF... \
        --liberty TT_LIBERTY... --power ... --out drive.rst

All three passed. The census counted 87,129 placed standard cells and
12,401.9 um2, report.json's placed_cells and cell_area_um2, and its clock,
register, logic and macro power equal the sign-off's within 0.001 mW. The
hold census timed func and shift at FF in 5 minutes each, and each session's
worst hold slack is the run's (+11.3 ps). The scripts needed no change.

Before and after
----------------

Revision 3's figures are run 023's sign-off run, as run 025 counts them. B0's
are this run's. Macro power and the totals rest on the fakeram's typical-only
views and on the limits' fixed figure a macro, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 3 (run 023)
     - B0 (run 026)
     - Change
   * - verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 29 passed (no frozen check)
     -
   * - placed cells: registers
     - 16,675 (6,093.3 um2)
     - 16,678 (6,109.4 um2)
     - +3
   * - inverters behind a register, its only load but for the scan path
     - 6,484 (293.2 um2)
     - 3,164 (141.8 um2)
     - -3,320
   * - inverters behind a register, beside other loads
     - 5,740 (255.7 um2)
     - 4,220 (187.8 um2)
     - -1,520
   * - other inverters
     - 6,315 (284.4 um2)
     - 3,635 (168.4 um2)
     - -2,680
   * - hold buffers
     - 4,889 (378.5 um2)
     - 2,363 (182.0 um2)
     - -2,526
   * - timing repair, buffers and inverters
     - 4,932 (393.8 um2)
     - 6,833 (516.9 um2)
     - +1,901
   * - timing repair, restructured logic
     - 365 (38.5 um2)
     - 295 (32.0 um2)
     - -70
   * - port buffers and slew repair
     - 369 (29.8 um2)
     - 379 (29.4 um2)
     - +10
   * - clock tree
     - 747 (158.0 um2)
     - 1,003 (218.0 um2)
     - +256
   * - clock gates
     - 52 (14.4 um2)
     - 249 (69.0 um2)
     - +197
   * - scan lockup latches
     - 1 (0.2 um2)
     - 1 (0.2 um2)
     - 0
   * - spares, used
     - 29 (3.0 um2)
     - 0
     - -29
   * - spares, unused (with the clusters' tie cells)
     - 2,042 (246.4 um2)
     - 2,117 (254.2 um2)
     - +75
   * - logic
     - 38,459 (4,932.9 um2)
     - 46,192 (4,492.7 um2)
     - +7,733
   * - all placed standard cells
     - 87,099
     - 87,129
     - +30
   * - standard-cell area
     - 13,122.1 um2
     - 12,401.9 um2
     - -720.2 um2 (-5.5%)
   * - utilization (report.json)
     - 54.50%
     - 53.13%
     -
   * - power: score macros (fakeram7_256x256, four)
     - 21.267 mW
     - 21.228 mW
     - estimates
   * - power: traceback macros (fakeram_256x128, two)
     - 6.572 mW
     - 6.572 mW
     - estimates
   * - power: node and edge tables (fakeram_256x64, two)
     - 6.582 mW
     - 6.581 mW
     - estimates
   * - power: clock network (tree and gates)
     - 2.403 mW
     - 2.345 mW (2.253 and 0.092)
     - -0.058 mW
   * - power: registers
     - 4.488 mW
     - 2.649 mW
     - -1.839 mW
   * - power: logic (all other cells)
     - 0.665 mW
     - 0.551 mW
     - -0.114 mW
   * - standard-cell power (total less the macros)
     - 7.556 mW
     - 5.545 mW
     - -2.011 mW (-26.6%)
   * - total power on the workload (estimate)
     - 41.976 mW
     - 39.925 mW
     - -2.051 mW
   * - TT leakage, standard cells, Liberty sum
     - 21,605.2 nW
     - 22,191.5 nW
     - +586.3 nW
   * - TT leakage, standard cells, leakage record (views_rev3, views_b0)
     - 16.028 uW
     - 16.452 uW (15.641 before the SLVT clock cells)
     - +0.424 uW (+2.6%)
   * - TT leakage of the block, leakage record (estimate)
     - 1,047.228 uW
     - 1,047.652 uW
     - +0.424 uW
   * - the same over 64 copies: standard cells (record; Liberty sum)
     - 1,025.8 uW; 1,382.7 uW
     - 1,052.9 uW; 1,420.3 uW
     - +27.1 uW; +37.5 uW
   * - the same over 64 copies: the block (record, estimate)
     - 67.023 mW
     - 67.050 mW
     - +0.027 mW
   * - setup slack (setup_slack_ns)
     - +11.7 ps
     - +6.3 ps
     -
   * - setup slack, func SS / TT / FF; shift SS / TT / FF
     - +11.7 / +249.9 / +371.5; +994.7 / +1,313.8 / +1,488.4 ps
     - +6.3 / +229.0 / +345.8; +1,250.2 / +1,496.5 / +1,619.6 ps
     -
   * - hold slack (hold_slack_ns)
     - +5.9 ps
     - +11.3 ps
     -
   * - hold slack, FF / SS / TT (func and shift equal)
     - +5.9 / +20.5 / +16.8 ps
     - +11.3 / +17.0 / +14.2 ps
     -
   * - hold buffers
     - 4,889
     - 2,363
     - -2,526
   * - hold buffers by path: scan links; scan_in ports
     - 3,479; 13
     - 777; 21
     -
   * - hold buffers by path: register to D; to a macro; ports
     - 548; 513; 336
     - 1,259; 115; 191
     -
   * - hold buffers by cause: skew (on scan links); short path; port; not needed on the final wires
     - 2,706 (2,334); 7; 349; 1,827
     - 478 (374); 56; 212; 1,617
     -
   * - wire length; vias
     - 884,834 um; 991,885
     - 978,300 um; 1,019,945
     - +10.6%; +2.8%
   * - clk insertion at SS / TT / FF (clock check)
     - 331.6 / 251.7 / 208.1 ps
     - 347.0 / 264.9 / 220.6 ps
     - limit 350 ps
   * - clk skew at SS / TT / FF (clock check)
     - 51.7 / 37.7 / 30.9 ps
     - 46.7 / 35.3 / 31.1 ps
     - limit 80 ps
   * - clk_csr insertion; skew, SS (clock check)
     - 335.8; 15.0 ps
     - 329.4; 1.7 ps
     -
   * - mean clk arrival at the registers, func SS (report.json)
     - 306.2 ps
     - 323.3 ps
     -
   * - registers with an inverter as their only load, strictly
     - 83 (0.5%)
     - 11 (0.1%)
     -
   * - the same but for the scan path
     - 6,617 (39.7%)
     - 3,274 (19.6%)
     - -3,343
   * - registers behind a clock gate
     - 13,001 (78.0%)
     - 15,100 (90.5%)
     - +2,099
   * - registers on the tree alone holding their value through a gate at D
     - 2,523 (2.363 mW)
     - 554 (0.528 mW)
     - -1,969
   * - oversized cells (100 ps, 2 fF)
     - 915 (25.0 um2)
     - 368 (10.4 um2)
     -

The clock figures are the project's clock check (build/rev3/reports/clocks.txt
and build/b0/reports/clocks.txt), late arrivals without derates on the
sign-off's extraction. The leakage record is report_power at TT on the
final database, the Liberty sum each master's state-independent value in the
kit's TT Liberty, as in run 025.

Recovery plan items
-------------------

(a) Inverters behind register outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Done in synthesis for (a1): the second run rebuilds the logic so that it reads
QN. Inverters behind a register fell from 12,224 to 7,384, by 4,840 against
the plan's 4,272 to 9,526, and other inverters from 6,315 to 3,635, so 7,520
inverters and 335 um2 went in all. The logic gained 7,733 cells, though, while it lost 440 um2,
because the small inverting gates that take up the inversion (``xp`` NAND,
NOR, AOI and OAI) are more cells of less area. Inverters and logic together
are 213 cells more and 776 um2 less than revision 3's. The plan had counted
the removed inverters as saved cells, so (a1) gave the area but not the cells.

(a2) was not done, and the RTL is revision 3's. Every register keeps what it
stores, so a stage of the lane pipeline that copies the register before it
keeps the inverter between them: 1,914 of the 3,164 inverters that are their
register's only load feed registers alone. That is most of the 3,274
registers (19.6%) behind an inverter. Even with (a2) in full, the 1,201 such
inverters that feed logic alone would leave about 7% (synthesis left 441 of
them; which layout step added the rest was not traced).

(b) Hold buffers
~~~~~~~~~~~~~~~~

(b1) was done: the clock stage orders each chain by clock leaf before hold
repair. Hold buffers on scan links fell from 3,479 to 777, and those there
for skew from 2,334 to 374, against the plan's 2,150 fewer. The plan had
reckoned with about 150 links between groups over 52 gated subtrees. B0 has
249 clock gates and groups its chains by leaf net, so 1,853 links still cross
between leaves, and 303 of the skew buffers still pad links between registers
behind different clock gates.

(b2), the pass that takes out the buffers that the final wires do not need,
was not done. By the hold census 1,617 of the 2,363 buffers (68%, 119.8 um2)
are of that kind, 1,166 of them on functional paths from a register to D with
a median slack of 12.8 ps without the buffer. That group grew from 548 to
1,259 buffers, and the buffers into the macros' inputs that even equal clocks
would not spare from 7 to 56. Neither was analysed. The functional paths
gave 104 skew buffers, against 372 in revision 3.

(c) Oversized cells
~~~~~~~~~~~~~~~~~~~

Not done. The drive census finds 368 oversized cells in B0 (10.4 um2 and
36.6 nW of TT leakage to save), 331 of them hold buffers placed as BUFx4,
against 915 (25.0 um2) in revision 3.

(d) One chip enable a macro
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Not done, since it changes the RTL. The fakeram's views put their internal
power on the clock pin alone and charge no read power, so the macro figures
above could not have shown it. The macros' 34.380 mW against 34.420 mW
(estimates) comes from their clock pins.

(e) Clock gates for registers that hold their value in logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Done in synthesis rather than in the RTL: the first run gates registers that
share an enable, with 197 more clock gates than revision 3's 52. Registers
behind a gate rose from 13,001 to 15,100 (90.5%), and the registers on the
tree alone that hold their value through a gate at D fell from 2,523 to 554.
Register power fell by 1.839 mW. The tree gained 256 buffers and its power
fell by 0.126 mW, while the gates took 0.069 mW more, so the clock network
gave 0.058 mW. Together that is 1.897 mW against the plan's 2.07 mW. The 554
registers left take 0.528 mW. Registers that hold their value through a gate
at D, gated or not, fell from 3,791 to 1,759. The cells that this saved
cannot be told apart from the second run's rebuild of the logic, so the
plan's 1,100 to 2,400 fewer cells was not checked.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Revision 3 (run 023)
     - B0 (run 026)
     - Result
   * - placed standard cells with the spares, at most 72,000
     - 87,099
     - 87,129
     - missed by 15,129
   * - registers with an inverter as their only load, fewer than 5%
     - 39.7% but for the scan path (0.5% strictly)
     - 19.6% but for the scan path (0.1% strictly)
     - missed
   * - standard-cell area lower
     - 13,122.1 um2
     - 12,401.9 um2
     - met, 720.2 um2 (5.5%) lower
   * - standard-cell power on the workload lower
     - 7.556 mW
     - 5.545 mW
     - met, 2.011 mW (26.6%) lower

The strict share of registers meets 5% in both designs, but it does not
measure the inverters, because the scan link hangs on each register's output
net. The plan judges the share with the scan path left out.

The cell target is missed by about as much as revision 3 missed it. The
inverters (-7,520) and hold buffers (-2,526) went about as the plan foresaw,
but the logic grew by 7,733 cells, timing repair by 1,901, the clock tree and
gates by 453 and the spares by 46.
Placement's repair alone put in 7,048 buffers against release 1.0.1's 4,832
(the 8_place.def of each), which was not analysed further.

Not checked
-----------

- Standard-cell TT leakage is 2.6% above revision 3's by the leakage record,
  because of the 26 SLVT clock cells. Before that stage it was 2.4% below.
  Leakage is not among the plan's targets.
- Setup at SS is +6.3 ps against revision 3's +11.7 ps.
- A hold buffer's judgement takes off its cell delay only, and the drive
  census counts cells by slack and load, as in run 025. No removal or swap
  was timed.
- The trials' figures are those that flow/b0/config.mk records; their
  databases were not kept. The first sign-off's report.json was replaced by
  the later runs, so its lines above come from its log.
- The power comes from an activity without cell delays. Macro power and every
  total rest on the fakeram's typical-only views: estimates.
