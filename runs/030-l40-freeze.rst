Run 030: derivative L40 at its RTL freeze
=========================================

The derivative's RTL froze at commit 9ec7dbc, after one last change that the
first full pass called for, and its outline was fixed from that netlist.
This run builds the frozen RTL on the frozen outline with LVT drivers under
the SLVT clock tree, and signs it off with --record, which writes the
derivative's first rows to runs/signoff.csv. It ended in SIGNOFF PASS brayer_poa_l40 with 29 checks passed, and the
project's own checks passed on the same database.

What was built
--------------

Layout inputs of commit 769fc93 (the RTL of 9ec7dbc, the outline and clock
settings of e234ca1, the routing reserve of 769fc93), made with::

    make LANES=40 eco-layout THREADS=8
    make LANES=40 views THREADS=8
    make LANES=40 signoff THREADS=8 SIGNOFF_FLAGS=--record

The final database is build/l40/flow/clock_vt.{def,v,odb}, the sign-off
folder build/l40/signoff/brayer_poa_l40.

The last RTL change
-------------------

After run 029 the project's equivalence proof of the first synthesis run
(make LANES=40 equiv-gates) ended with no answer in its 600 s: no relation
between the registers was found, and the walker's move register was the
first suspect. The walker selects its traceback byte and its cell with a
six-bit lane index at 40 lanes, and indices 40 to 63 (48 to 63 for the
traceback word) selected past the words, which the RTL leaves undefined.
The sign-off's own equivalence checks passed, since no reachable state
holds such an index. Commit 9ec7dbc selects from lane slots padded with
zeros to 64, so every index selects a defined value; the proof then ends
equivalent in 21 s. At 32 lanes the index has five bits and the selection
is the same logic.

Outline at the freeze
---------------------

The floorplan stage counts the frozen netlist's cells as their scan twins,
with the chain-end gates and the lockup latch: 13,182.4 um2, beside 19,582.9
um2 of macros. At 52% they need 63,010.2 um2, so a 1.5:1 core is 204.96 um
high. Rounded down to whole rows and sites as at release 1.0's freeze:

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial outline (runs 028, 029)
     - Frozen outline (this run)
   * - rows, sites
     - 758, 5,685
     - 759, 5,692
   * - core
     - 306.99 x 204.66 um
     - 307.37 x 204.93 um
   * - die
     - 313.47 x 208.98 um (65,509 um2)
     - 313.85 x 209.25 um (65,673 um2)
   * - utilization at the floorplan
     - 52.17% (run 029's netlist)
     - 52.02%
   * - east column beside the band
     - 36.45 um
     - 36.83 um

The project's utilization check (check-utilization) holds the final
database to the outline, and the floorplan check fails any netlist that no
longer fits it at 55%.

Layout
------

Global routing on the frozen outline ended one track over at one horizontal
edge of the lane array, at (50, 108) um. Trials of the route stage on copies
of the clock stage's database:

.. list-table::
   :header-rows: 1

   * - Reserves
     - Edges over after repair
     - Setup at global route
     - Detailed route
   * - M2 0.1, M3 0.0 (run 029's)
     - 1
     - +50.9 ps
     - not started
   * - M2 0.05, M3 0.0 (taken, commit 769fc93)
     - 0
     - +46.7 ps
     - 0 violations
   * - M2 0.05, M3 0.05
     - 1
     - +57.2 ps
     - not started

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 029
     - Run 030
   * - synthesized cells
     - 91,056
     - 90,705
   * - placed cells with spares
     - 105,203 (144 clusters, 2,337 spares)
     - 104,712 (145 clusters, 2,361 spares)
   * - V1 ECO, first and second round
     - 6 cells, then 1
     - none needed
   * - Vt mix after the Vt recovery
     - RVT 96.1%, LVT 2.9%, SLVT 1.0%
     - RVT 96.2%, LVT 3.4%, SLVT 0.4%
   * - SLVT buffers of the clock tree (final database)
     - 1,149
     - 426
   * - standard-cell TT leakage, final (leakage record)
     - 66.75 uW
     - 45.24 uW
   * - clk at the clock stage, flow's estimate at SS
     - 317.6 ps
     - 313.4 ps

The placer put the subread input back at the west edge beside its pins,
where run 029 had it beside the sequencer in the north-east.

Sign-off
--------

``make LANES=40 signoff SIGNOFF_FLAGS=--record`` ended::

    SIGNOFF PASS brayer_poa_l40: 29 passed; not applicable: frozen, antenna,
      levels, faults, record
    N/A   record       15 figures were written to runs/signoff.csv, not compared

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 029
     - Run 030
     - Limit
   * - setup slack, func SS (TT, FF)
     - +16.4 ps (+241.1, +361.4)
     - +17.8 ps (+245.9, +351.1)
     - >= 0
   * - hold slack, worst
     - +3.7 ps (shift FF)
     - +9.8 ps (func and shift FF)
     - >= 0
   * - clk insertion and skew at SS (check-clocks, sign-off parasitics)
     - 333.9 ps, 44.7 ps
     - 318.0 ps, 43.1 ps
     - <= 350 ps, <= 80 ps
   * - clk_csr insertion and skew at SS
     - 320.8 ps, 3.7 ps
     - 303.7 ps, 1.2 ps
     - <= 420 ps, <= 80 ps
   * - static IR drop
     - 0.89%
     - 0.89%
     - <= 3%
   * - power on the workload (macros)
     - 49.5 mW (43.0 mW)
     - 49.5 mW (43.0 mW)
     - recorded
   * - router violations, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
     - none
   * - coverage, lines and branches
     - 99.3%, 98.3%
     - 99.3%, 98.3%
     - >= 90%
   * - mutants, all and control, own bench (with extra benches)
     - 86.7%, 90.0%
     - 86.7%, 95.0% (93.3%, 95.0%)
     - >= 85%, >= 70%
   * - final utilization (check-utilization)
     - 54.91%
     - 54.91%
     -

The clock tree with LVT cluster drivers came out earlier than run 029's
all-SLVT tree, on a placement that put the subread input at the west edge:
the clock stage's estimate was 313.4 ps against 317.6 ps, and the check on
the sign-off's parasitics 318.0 ps. The clock insertion ECO of B0's flow
swapped no cell.

Own checks on the same database: X-check, scan shift on 16 chains, reset
capture (662 registers with a reset value, 0 mismatches), the clock check,
Vt and utilization pass. The hand-off SDC check finds only the 476 spare
flops whose clock pins tie cells hold, which the spare hand-off check
accepts exactly. The worst-path excerpt reproduces the sign-off's figures
(setup at SS +17.8 ps, hold at FF +9.8 ps), and both proofs of make
LANES=40 equiv end equivalent: the RTL against the first synthesis run in
23 s, and that run against the final netlist in 14 s.

Released designs beside it
--------------------------

The derivative's flow changed scripts that the released designs share: the
clock stage (tree options, SLVT buffers freed for the tree builder alone),
the corner and library scripts (CLOCK_CELL_VTS), the V1 ECO (a second
round), the scan order by clock leaf (clock inverters on a chain) and two
checks. Unset, each runs as before. Release 1.0.1 and B0 were rebuilt from
these scripts in the working build (``make eco handoff``, whose layout
stages ran at 4 threads by mistake, and ``make STEPPING=b0 eco-layout
handoff`` at 8): all 17 hand-off files of each equal their release notes'
sums. Revision 2, the spare-cell base and revision 3, which start from
release 1.0.1's final database, were then rebuilt the same way (``make
ECO=rev3 eco-layout`` and ``make ECO=NAME handoff`` for rev2, spare and
rev3, at 8 threads): 17 of 17 again for each against release notes 1.3, 1.4
and 1.4.1, so 85 of 85 hand-off files of the five released designs.

Function of the frozen RTL
--------------------------

Figures of a copy of the checkout at commit e234ca1 (the frozen RTL and
the probe windows of 7e35dd0), 4 threads. Workloads are rows per 1,000
cycles.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - make LANES=40 bench-32
     - 18 runs (the 12 of B0's bench and B0's 6 extra runs), each BENCH
       PASS with no failed assertion, 13 s, workload 68.68
   * - make LANES=40 spacing-fault
     - the assertion fails in all 18 runs, each still BENCH PASS, 14 s,
       workload 64.72

The fault run fails once for every row of the workload (5,425 times), first
with::

    brayer_poa.sv:581: row availability: row of node 0 not written in cycle 9 after its last predecessor read

``signoff run signoff/brayer_poa_l40.toml --only design,bench,coverage,mutants``
gave 12 of 12 bench runs, the workload at 68.68 rows (2,747 DP cells) per
1,000 cycles in 78,991 cycles, lines 99.3% and branches 98.3% (99.3% and
98.2% by the design's own bench). Two more draws ran with ``--only mutants
--seed N``:

.. list-table::
   :header-rows: 1

   * - Draw
     - All
     - All, own bench
     - Control
     - Control, own bench
     - Caught only by the extra benches
   * - default
     - 28 of 30
     - 26 of 30
     - 19 of 20
     - 19 of 20
     - 6, 31 (probe windows)
   * - seed 3
     - 29 of 30
     - 24 of 30
     - 20 of 20
     - 20 of 20
     - 0, 2, 9, 10, 26 (probe windows)
   * - seed 6
     - 26 of 30
     - 24 of 30
     - 17 of 20
     - 16 of 20
     - 4, 94 (datapath scores), 8 (probe windows)

Survivors and why no test reaches them:

- default 2, poa_sequencer.sv:372, a reset value in the node field of a
  token whose kind resets to none, which nothing reads.
- default 12, poa_walker.sv:230, node_req stuck at 1: extra node-table
  reads in the trace phase whose data nothing takes.
- default 94 (control), poa_update.sv:589, build_length's load inverted:
  length is held from idle through the build, so both load the same value.
- seed 3 18 and seed 6 2, poa_pkg.sv:90, the clamps of the walker's
  gap_extended: it adds a non-negative extend to a gap that is the score
  stored one column before, so neither clamp is reached (argued, not
  simulated).
- seed 6 9, poa_realign.sv:95, shifter source lane 48, E bit 3 on the
  unshifted arm of shift bit 4: it carries predecessor lane 8 only at shift
  indices 8 to 15, a node whose band starts 24 to 31 columns before its
  predecessor's. A window with that shift and that bit on the winning path
  would catch it; none was written.
- seed 6 15, poa_lane_constants.sv:61, the constants' reload enable stuck
  off: the copies reload the same values every cycle, so only power changes.
- seed 6 18, poa_trace_mem.sv:14, the third traceback macro's clock
  inverted: its inputs are registers and its data is taken at the next
  rising edge, so no run without delays sees it.
- seed 6 90, poa_consensus_out.sv:66, the spare beat loaded every cycle:
  while it is full the input holds that beat.
- seed 6 97, poa_sequencer.sv:444, start_push's kind test stuck at 1:
  start_after is set only in predecessor tokens.
- seed 6 98, poa_consensus.sv:525, best_linked never loaded: only the
  assertions read it, and the mutant builds leave assertions out.

By the design's own bench, which binds at a release, the draws of seeds 3
and 6 catch 24 of 30, under 85%; the default draw, which the sign-off
takes, catches 26 of 30. The CI part (make LANES=40 bench-32 spacing-fault
ci-rtl) took 11 min 54 s on its own with 4 threads.
