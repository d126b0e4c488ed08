Run 029: derivative L40, first full pass
========================================

The first full pass takes the derivative through scan chains ordered by clock
leaf, the SLVT clock tree of run 028, routing, the Vt recovery, the V1
spacing ECO, the spare cells by the spare-cell plan, GDS and the hand-off
views, on the trial outline, and signs it off in func and shift. Before it
could start, the bench at 40 lanes found the base window written for 32
lanes, and three flow scripts met a clock inverter on a scan chain and a V1
marker that the first ECO round made. With those fixed the sign-off ended in
SIGNOFF FAIL on one check alone: record, which a first run of a design
lacks (its rows are written by a run with --record). Every other check
passed, as did the project's own checks.

What was built
--------------

The layout and sign-off are of commit 203e214 (layout inputs) with the
check fixes of commit 9c7bd3c, made with::

    make LANES=40 eco-layout THREADS=8
    make LANES=40 views THREADS=8
    make LANES=40 signoff THREADS=8

The final database is build/l40/flow/clock_vt.{def,v,odb} and the sign-off
folder build/l40/signoff/brayer_poa_l40.

Last RTL changes
----------------

The derivative's bench at 40 lanes failed 8 of its 12 runs on the sources
of commit 47cbc86. Four tripped the walker's band assertion and four sent
wrong consensus headers. Two causes:

- The walker's lane index of five bits and its band clamp of L - 31 (fixed
  in commit 2e0a7fd, see run 028).
- The base window, which carries a node's read bases from the subread input
  through the sequencer's node queue to the lane array, was 64 bits wide, so
  lanes 32 to 39 compared their cells against base A. Commit 8351ca7 makes it
  2 x LANES bits, built from as many head words as a window of LANES bases
  can span (three at 40 lanes) and one shift. At 32 lanes it is the same
  function.

With both, every bench run at 40 lanes passes, and so does every run of B0's
bench on the derivative's sources with LANES set back to 32 (make LANES=40
bench-32). No other RTL change was called for by the pass below.

Flow fixes
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - What stopped it
     - Fix (commit)
   * - clock
     - the scan order by clock leaf met a CKINVDCx20 that repair had put
       between a flop's QN and its chain neighbour
     - the chain walk passes clock inverters (f434ff4); the floorplan check
       and the reset-capture check likewise (9c7bd3c)
   * - route
     - global routing one track over at five vertical edges of one gcell
       column at x = 145 um over the realignment, where the supply via
       stacks leave six tracks
     - M3 keeps no reserve (24c07a7); trials below
   * - finish
     - no filler of the SLVT implant beside the SLVT clock buffers
     - SLVT filler, no SLVT decap (3ef74d9)
   * - V1 ECO
     - one of the six cells that the first round moved met a new V1.S.3
       marker in its new row
     - a second round (203e214), whose GDS has none

Routing trials were made at global route on copies of the clock stage's
database:

.. list-table::
   :header-rows: 1

   * - Trial
     - Edges over after repair
     - Setup at global route
     - Detailed route
   * - B0's reserves
     - 5
     - +51.9 ps
     - not started
   * - M3 at 0.0
     - 0
     - +48.5 ps
     - 0 violations
   * - placement density 0.50
     - 1
     - +32.7 ps
     - not started

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 029
     - Plan (architecture, Size and outline)
   * - synthesized cells
     - 91,056
     - about 93,000 in release 1.0.1's script
   * - placed cells, with 2,337 spare cells in 144 clusters
     - 105,203
     - about 105,000, under the locked 121,000
   * - standard-cell area
     - 14,914.8 um2
     - about 14,000 um2
   * - core, die (trial outline)
     - 306.99 x 204.66 um, 313.47 x 208.98 um (65,509 um2)
     - about 310 x 207 um, 316 x 213 um
   * - final utilization (check-utilization)
     - 54.91%
     -
   * - east column beside the band
     - 36.45 um
     - about 33 um
   * - global route, detailed route
     - no edge over, 0 violations
     -
   * - V1 ECO
     - six cells moved, then one again; 0 markers after the spares
     -
   * - Vt mix after the Vt recovery (10,386 swaps)
     - RVT 96.1%, LVT 2.9%, SLVT 1.0% (the clock tree's 1,149 buffers)
     - SLVT at most 25%, RVT at least 35%

The scan-inserted netlist has 13,196.9 um2 of cells at the floorplan, 52.17%
of the trial core. The placer put the subread input (4,874 cells) beside the
sequencer at the north-east, about 230 um from its west pins, where B0 had
it at the west edge: the base window now takes three of its head words to
the sequencer, and the 80 bits of the window cost about as many wires as the
72 of the stream. The stream's input budget holds (slack and port budget
checks below).

Sign-off
--------

``make LANES=40 signoff`` (layout of commit 203e214, with the sign-off
configuration as it was before commit 7e35dd0 added the probe windows)
ended::

    SIGNOFF FAIL brayer_poa_l40 (not signed off): 29 passed; failed: record;
      not applicable: frozen, antenna, levels, faults
    ERROR record  0 of 1 items passed
      error run: runs/signoff.csv has no row for brayer_poa_l40: run once with --record, and commit it

By class: function (design, bench, gatesim, coverage, mutants), equivalence
(equiv, rtl), timing (slack, corners, clocks, constrained, exceptions, sdc,
crossings), electrical, layout (size, structure, grid, placement, routing,
drc, lvs, macros), power and IR all pass; the one failure is the record.
The make target stops at the sign-off's exit, so the project's own checks
were then run one by one with the targets that ``make signoff`` uses.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 029
     - Limit
   * - setup slack, func SS (TT, FF)
     - +16.4 ps (+241.1, +361.4)
     - >= 0
   * - hold slack, worst (shift FF; func FF)
     - +3.7 ps (+11.3)
     - >= 0
   * - clk insertion and skew at SS (check-clocks, sign-off parasitics)
     - 333.9 ps, 44.7 ps
     - <= 350 ps, <= 80 ps
   * - clk_csr insertion and skew at SS
     - 320.8 ps, 3.7 ps
     - <= 420 ps, <= 80 ps
   * - static IR drop
     - 0.89%
     - <= 3%
   * - power on the workload (macros)
     - 49.5 mW (43.0 mW)
     - recorded
   * - TT leakage of the standard cells (leakage record)
     - 66.75 uW
     - recorded
   * - router violations, DRC, LVS
     - 0, 0, clean
     - none
   * - coverage, lines and branches
     - 99.3%, 98.3%
     - >= 90%
   * - mutants, all and control (the design's bench alone)
     - pass, 86.7% and 90.0%
     - >= 85%, >= 70%
   * - workload
     - 68.68 rows and 2,747 DP cells per 1,000 cycles
     - >= 50 rows

Own checks (same database, sign-off parasitics): X-check, scan shift on 16
chains, reset capture (662 registers with a reset value, 0 mismatches), the
clock check, Vt and utilization pass. The hand-off SDC check finds only the
465 spare flops whose clock pins tie cells hold, which the spare hand-off
check accepts exactly.

Mutant survivors of the default draw: 2 (a reset value in a token that
nothing reads), 6 and 31 (the realignment's start scores at lanes 33 and 0),
12 (node reads in the trace phase whose data nothing takes), and control 93
and 94. The probe windows of commit 4437ae8, which run as a third datapath
extra bench from commit 7e35dd0, kill 6 and 31, and 9, 10 and 26 of the
draw of seed 3 (signoff --only bench,coverage,mutants on a copy: 28 of 30
and 19 of 20; seed 3 29 of 30 and 20 of 20). By the design's bench alone,
which binds at a release, seed 3's draw catches 24 of 30.

Not checked
-----------

- The record check, until a run with --record writes the design's rows.
- The leakage of the SLVT tree: 66.75 uW of standard-cell leakage at TT
  against about 20 uW that B0's 16.5 uW scales to; at the clock stage a tree
  with LVT buffers over the sink clusters measured 48.0 uW against 73.1 uW
  (check-vt on both databases), for 9 ps more insertion.
- Power and leakage rest on the fakeram's typical-only views: estimates.
