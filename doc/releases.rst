Release history
===============

This page keeps the detail of releases 1.0.1 to 1.3 that the README carried before release 1.4:
their designs, release runs, targets and results, status and open items, as they stood at release
1.3 (commit 31e89c1). Release 1.4's figures are in its release notes and run records.


Pictures
--------

.. figure:: layout.png

   Release 1.0.1's final database, cells coloured by unit: the lane array
   (blue) over the four score macros SM0 to SM3 and beside the traceback
   macros TB0 and TB1, the node and edge tables in the north band, the
   sequencer (orange), walker (red), update (teal) and consensus (green)
   around them, and the subread input (yellow) and CSR block at the west
   edge.

.. figure:: layout-compact.png

   The compact derivative of release 1.1 on 80% of the area: the same band
   of macros, starting 32 um from the west edge, and the tables west of the
   middle.

.. figure:: layout-900.png

   The 900 MHz speed grade of release 1.2 on release 1.0.1's outline and
   floorplan, with every bus in index order along its edge.

.. figure:: layout-rev2.png

   Revision 2 of release 1.3: release 1.0.1's database with 103 cells added
   in free sites (magenta, drawn enlarged) and 29 removed.

.. figure:: layout-rev3.png

   Revision 3 of release 1.4.1 on the spare-cell base: the 127 spare
   clusters (navy) and the 29 spares that revision 3 uses (magenta). It was
   the README's picture until release 1.5, whose stepping B0 the README
   now shows. Releases 1.4, 1.4.1 and 1.5 have their own release notes.

Releases
--------

Three designs of the same frozen RTL and one ECO, each with its own sign-off configuration:

.. list-table::
   :header-rows: 1

   * - Release
     - Design
     - Commit
     - Release run
     - Notes
   * - 1.0.1
     - brayer_poa, 800 MHz, the outline fixed at the RTL freeze (``make ...``)
     - e4bdc25
     - run 013
     - release notes 1.0.1
   * - 1.1
     - brayer_poa_compact, 800 MHz, the compact outline at 65% (``make OUTLINE=compact ...``)
     - 3f24e35
     - run 014
     - release notes 1.1
   * - 1.2
     - brayer_poa_900, the 900 MHz speed grade on the frozen outline (``make GRADE=900 ...``)
     - d3e3619
     - run 016
     - release notes 1.2
   * - 1.3
     - brayer_poa revision 2, the input hold as an ECO of release 1.0.1 (``make ECO=rev2 ...``; ``make signoff`` does both)
     - c287bf5
     - run 020
     - release notes 1.3

The later releases have their own release notes: 1.4 (the spare-cell base
and revision 3 as a metal-only ECO; no release run of its own: its
spare-cell base was signed off again in release 1.4.1's release run, and
its revision 3 was replaced by release 1.4.1's), 1.4.1 (revision 3 on
the base's wires; release run 024 on commit 2d7d207) and 1.5 (stepping B0;
release run 027 on commit 1e6b772, which signs off all five designs of
``make signoff``).

Release 1.0.1 keeps release 1.0's layout (commit 46472ed, run 010) and
changes its hand-off: the SPEF is now the sign-off's own extraction, the
shift SDCs clock every register in a standard timer, and the port budgets
agree with the sign-off's within 2 ps. Release 1.1 is the compact derivative,
and release 1.2 the 900 MHz speed grade; releases 1.0.1 and 1.1 stay
buildable and signed off beside them. Each release run is `make signoff
SIGNOFF_FLAGS=--release`` (with ``OUTLINE=compact`` for 1.1, ``GRADE=900` for
1.2) in a fresh clone of its commit with an empty build/ and an empty HOME;
for 1.3 it is plain ``make signoff``, which signs off release 1.0.1 and then
its ECO. The inputs of releases 1.1 and 1.2 are as at d3e3619 (`git diff
d3e3619`` of every file their builds read is empty, and ``make -n` of their
targets prints the same commands but for make's own line numbers). The
hand-off text views are committed in views/ (1.0.1), views_compact/ (1.1),
views_900/ (1.2) and views_rev2/ (1.3). CI (``bash .ci/run``, ``make ci``: the
floorplans of all three designs and the equivalence of both netlists among
its checks, and for revision 2 the patched model's tests, its bench,
coverage and mutants, release 1.0.1's layout with the ECO on it and the ECO
netlist's equivalence with the patched RTL) passed in a fresh clone of
c287bf5 with an empty HOME in 26 minutes; later commits change only
documents.

Targets and results
-------------------

Figures of release 1.0.1 come from its release run 013 (commit e4bdc25), and
equal those of run 010 on the same layout; figures of release 1.1 come from
the compact design's sign-off run 012 (commit 0a92910) and its release run
014; figures of release 1.2 come from the speed grade's sign-off run 015
(the inputs of commit cd25d69) and its release run 016 (commit d3e3619),
whose 90 figures equal run 015's but a simulation time; figures of release
1.3 come from the ECO's sign-off run 019 (commit 89a2140) and its release run
020. Each run is the
whole sign-off of the database at the final Vt mix after the V1 spacing ECO
(13_drc_eco), with the project's own checks on that database. The run records have the detail. The SRAM views are typical only, so every
figure that rests on them (macro paths, power, leakage) is an estimate.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit (800 MHz; 900 MHz where it differs)
     - Release 1.0.1
     - Release 1.1 (compact)
     - Release 1.2 (900 MHz)
     - Release 1.3 (revision 2, ECO of 1.0.1)
     - Source
   * - Core clock, setup, every mode and corner
     - 1.25 ns; 1.111 ns; slack >= 0
     - +12.3 ps (func SS); TT +247.9, FF +367.3 ps; shift +1,008.6 ps
     - +15.9 ps (func SS); TT +253.4, FF +349.8 ps; shift +1,356.0 ps
     - +8.6 ps (func SS); TT +193.5, FF +288.5 ps; shift +1,230.5 ps
     - +12.2 ps (func SS); TT +250.0, FF +371.7 ps; shift +999.0 ps
     - signoff slack
   * - Hold, every mode and corner
     - slack >= 0
     - +6.6 ps (FF, func and shift)
     - +7.3 ps (shift FF; func FF +7.9 ps)
     - +8.1 ps (FF, func and shift)
     - +5.9 ps (FF, func and shift; the new count flop's scan input)
     - signoff slack
   * - clk insertion delay, SS / TT / FF
     - <= 350 ps
     - 331.5 / 251.6 / 208.0 ps
     - 347.7 / 265.7 / 221.0 ps
     - 336.5 / 256.9 / 213.1 ps
     - 331.6 / 251.7 / 208.1 ps
     - make check-clocks, extracted
   * - clk_csr insertion delay, SS / TT / FF
     - <= 420 ps
     - 322.6 / 245.3 / 202.5 ps
     - 338.4 / 257.1 / 212.1 ps
     - 321.1 / 247.8 / 207.2 ps
     - 335.7 / 255.2 / 210.2 ps
     - make check-clocks, extracted
   * - Skew, each clock, every corner
     - <= 80 ps
     - clk 51.6 / 37.7 / 30.9 ps, clk_csr 7.9 / 5.7 / 4.7 ps
     - clk 51.1 / 42.9 / 39.2 ps, clk_csr 8.3 / 8.0 / 8.1 ps
     - clk 62.8 / 44.5 / 35.3 ps (registers alone 31.8 / 27.2 / 25.2), clk_csr 2.1 / 2.1 / 2.3 ps
     - clk 51.7 / 37.7 / 30.9 ps, clk_csr 14.9 / 11.8 / 10.0 ps
     - make check-clocks
   * - Static IR drop
     - <= 3% per rail
     - 1.03% (7.2 mV), fed over the M9 straps
     - 0.91% (6.4 mV), fed over the M9 straps
     - 1.18% (8.3 mV) at the grade's macro power, fed over the M9 straps
     - 1.03% (7.2 mV), fed over the M9 straps
     - signoff ir
   * - Vt mix
     - SLVT <= 25%, RVT >= 35%
     - SLVT 0.0%, RVT 96.4%, LVT 3.6% of 84,954 cells
     - SLVT 0.0%, RVT 95.2%, LVT 4.8% of 85,045 cells
     - SLVT 0.0%, RVT 94.8%, LVT 5.2% of 82,971 cells
     - SLVT 0.0%, RVT 96.4%, LVT 3.6% of 85,028 cells
     - make check-vt
   * - TT leakage, closed design / final mix
     - recorded
     - 1,051.7 / 1,047.0 uW (standard cells 20.5 / 15.8 uW)
     - 1,057.1 / 1,049.8 uW (standard cells 25.9 / 18.6 uW)
     - 1,056.2 / 1,049.2 uW (standard cells 25.0 / 18.0 uW); 64 copies 67.60 / 67.15 mW
     - 1,047.0 / 1,047.0 uW (standard cells 15.8 / 15.8 uW; closed is the ECO before its Vt choice)
     - views*/leakage.txt
   * - Power on the workload
     - recorded
     - 42.0 mW, 34.4 mW of it in the macros
     - 42.0 mW, 34.4 mW of it in the macros
     - 47.1 mW, 38.6 mW of it in the macros
     - 42.0 mW, 34.4 mW of it in the macros
     - signoff power
   * - Throughput, sustained workload
     - >= 50 rows per 1,000 cycles
     - 68.68 (54.9 million rows per second)
     - 68.68 (54.9 million rows per second)
     - 68.68 (61.8 million rows per second)
     - 68.68 with HOLD at 0 (54.9 million rows per second)
     - bench test=workload
   * - Endpoints within 25 / 50 ps of setup, func SS
     - recorded
     - 81 / 559
     - 88 / 715
     - 239 / 1,105
     - 81 / 557
     - make worst-paths
   * - Die area
     - goal <= 55,124 um2 (1.0.1, 1.2), <= 44,400 um2 (1.1)
     - 55,123 um2: 287.55 x 191.70 um
     - 44,366 um2: 257.96 x 171.99 um
     - 55,123 um2: 287.55 x 191.70 um
     - 55,123 um2: 287.55 x 191.70 um
     - signoff goals
   * - Utilization
     - 52% (1.0.1, 1.2), 65% (1.1) at the floorplan
     - 51.96% at the floorplan, 53.64% final
     - 64.90% at the floorplan, 67.05% final
     - 52.11% at the floorplan, 53.64% final
     - 53.65% final
     - floorplan stage, make check-utilization
   * - Cells
     - about 50,000
     - 76,334 after synthesis, 84,954 placed
     - 76,334 after synthesis, 85,045 placed
     - 75,399 after synthesis (at 1.111 ns, high effort), 82,971 placed
     - 85,028 placed: release 1.0.1's less 29, with 103 added (76,286 after synthesis of the patched RTL, used only for the patch)
     - signoff size, placement
   * - Router violations, DRC, LVS
     - none
     - 0, 0 markers in the sampled die, LVS clean
     - 0, 0 markers in the sampled die, LVS clean
     - 0, 0 markers in the sampled die, LVS clean
     - 0, 0 markers in the sampled die, LVS clean
     - signoff routing, drc, lvs
   * - Hand-off SDCs in a fresh timer
     - within 2 ps of the sign-off
     - WNS equal at SS setup and FF hold; port groups within 0.8 ps; 0 unclocked, 0 unconstrained
     - WNS within 0.1 ps; port groups within 2.0 ps (0.4 ps at most optimistic); 0 unclocked, 0 unconstrained
     - WNS equal at SS setup and FF hold; port groups within 0.5 ps at SS setup and FF hold; 0 unclocked, 0 unconstrained
     - check passes (within 2 ps); 0 unclocked, 0 unconstrained
     - make check-handoff-sdc
   * - Coverage, lines and branches
     - >= 90%
     - 99.3% lines, 98.2% branches
     - the same RTL and bench
     - 99.3% lines, 98.2% branches
     - 99.3% lines, 98.2% branches, with the hold tests
     - signoff coverage
   * - Mutants, all / control
     - >= 85% / 70%
     - 28 of 30 / 18 of 20
     - the same
     - 28 of 30 / 18 of 20 (93.3% / 90.0%)
     - 28 of 30 / 19 of 20
     - signoff mutants
   * - Scan
     - full scan, 16 chains
     - 16,666 flops in chains of 1,041 or 1,042; reset capture of all 648 registers with a reset value
     - the same, on its own netlist
     - the same, on its own netlist
     - 16 chains of 1,041 or 1,042 with the three new flops; reset capture of 651 registers
     - make check-scan, check-scan-reset


Status
------

Signed off: release 1.0.1 (run 013, commit e4bdc25), the compact design of
release 1.1 (run 012 with ``--record``, commit 0a92910; run 014 with
``--release``, commit 3f24e35) and the 900 MHz speed grade of release 1.2 (run
015 with ``--record``, the inputs of commit cd25d69; release run 016 with
``--release``, commit d3e3619) end in SIGNOFF PASS, and so does revision 2
of release 1.3 (run 019 with ``--record``, commit 89a2140; release run 020).

Release run 020: ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` in a fresh
clone (commit c287bf5, layouts built at 89a2140 with the same inputs), empty
build/ and HOME: SIGNOFF PASS brayer_poa (30 passed, record 17 of 17), then
SIGNOFF PASS brayer_poa_rev2 (31 passed, record 17 of 17), all own checks
pass, make exit 0 after 90 minutes; release 1.0.1's 17 views byte for byte as
released, and the ECO's equal to run 019's.

Release runs on commit d3e3619, each in a fresh clone with an empty build/
and an empty HOME at THREADS=8, started together at 00:10 UTC on 2026-12-24,
with one whole sign-off at a time:

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
     - Own checks
     - make exit
     - Time
   * - 016
     - ``make GRADE=900 signoff SIGNOFF_FLAGS=--release`` (release 1.2)
     - SIGNOFF PASS brayer_poa_900: 30 passed; record 17 of 17
     - all pass
     - 0
     - 70.5 min
   * - 017
     - ``make handoff``, then ``make signoff`` once run 016's sign-off had ended (release 1.0.1)
     - SIGNOFF PASS brayer_poa: 30 passed; record 17 of 17
     - all pass
     - 0 and 0
     - 10.8 min and 58.7 min
   * - 018
     - ``make OUTLINE=compact handoff``, then ``make OUTLINE=compact signoff`` after run 017 (release 1.1)
     - SIGNOFF PASS brayer_poa_compact: 30 passed; record 17 of 17
     - all pass
     - 0 and 0
     - 10.8 min and 43.6 min


Run 017 is the fresh-clone ``make signoff`` of release 1.0.1 that ends with
make exiting 0 (in run 013 the worst-paths excerpt had stopped it), and it
rebuilt all 17 hand-off views of release 1.0.1 byte for byte; run 018 did the
same for release 1.1's 17 views. ``make signoff`` reports any failing own check
with make's exit status 2 (a failed recipe).

Open:

- Release 1.3's worst hold path is the ECO's own: the scan input of the
  count's first flop, +5.9 ps at FF (release 1.0.1: +6.6 ps), and its clk_csr
  skew rose to 14.9 ps at SS with HOLD at the far end of that tree. The ECO's
  plan finds changed endpoints by random values and proves the restructured
  ones of the changed units; the equivalence checks prove the whole netlist
  (run record 019). A SCORING write held across rst_n is not tested.
- Release 1.0.1 keeps release 1.0's pins: the bits of a bus are not in index
  order along the edge, so a spine that routes 64 copies has to cross them.
  The compact design of release 1.1 and the speed grade of release 1.2, on
  the same outline as 1.0.1, place every bus in index order.
- The speed grade's margin is thinner: +8.6 ps of setup at SS with 1,105
  endpoints within 50 ps (release 1.0.1: +12.3 ps, 559), led by the prefix
  maximum and the lanes' compare-and-select; its clk insertion at SS is
  5.0 ps later than release 1.0.1's (336.5 against 331.5 ps).
- The compact design's clk insertion at SS is 347.7 ps, 2.3 ps inside the
  350 ps limit; on a 70% outline (trial T70) global routing ran out before
  timing did (run record 011).
- The kit's own layout of DFFASRHQNx1, its only flop with an asynchronous
  reset, breaks V1.S.4 twice in each instance (12 markers on the six
  synchronizer stages, in every design). The sign-off's DRC samples a fifth of
  the die and did not draw them; the project's full-die V1 check lists them
  apart.
- The fakeram views are typical only: macro timing, power and leakage are
  estimates.
- IR drop is fed over every M9 strap of the block, which leaves out the
  processor's own grid.
- The hand-off budgets count from the median arrival of the registers near
  the mean clock arrival, not from the sign-off's own reference register,
  which the timers pick differently: one end of a port path may be up to
  1.6 ps (1.0.1) or 2.0 ps (1.1) from the sign-off's figure, at most 0.8,
  0.4 and 0.5 ps (1.2) on the optimistic side at the gated corners, which the
  check holds to 2 ps.
- Two mutants over all modules and two in control logic survive: a reset
  value of a sequencer datapath register, the walker's node-table request
  held high, the consensus length's trace-begin condition held high, and the
  update's build-length load condition; the bars are met.
- The straight band cannot serve subreads much longer or shorter at one end;
  they end as BAND_MISS (specification, band limitations).

The cell count is half again the plan's 50,000: the lane count stays at 32,
the only width that gives the eight macros the requirements fix, and about
20,000 cells are inverters behind the QN-only scan flops (run record 001). The
locked limits plan 100,000 cells, which the size check uses.

RTL freeze was declared at commit c0eb30a. The only later RTL change is the
reset synchronizers' test bypass (fde54be), for the finding that ATPG could
not force or observe the registers' reset terms; the speed grade changes no
RTL. Both outlines are fixed in the flow settings (flow/config.mk,
flow/compact/config.mk), and the floorplan stage fails on a netlist that
would need more than 55% or 66% of them; the speed grade uses the frozen
outline (flow/900/config.mk).

