Run 021: the spare-cell base of release 1.4
===========================================

The spare-cell base is revision 2's final database (build/rev2/flow/eco_7_v1,
the database of release 1.3) with 127 clusters of spare cells in free sites,
so that a later fix of the block changes only metal and via masks. The plan
and its reasons are in the Spare-cell base page. ``make ECO=spare signoff
SIGNOFF_FLAGS=--record THREADS=8`` on commit 711703a built the base's views
and signed it off (the stages themselves were built before, at the same
inputs, with ``make ECO=spare eco-layout``); the three stages take about four
minutes at THREADS=8 once revision 2's database exists.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - What it does
     - Result
   * - spare_1_place
     - cluster centres on a 20 um grid, a 10 um grid over the control units
       and gap clusters until every standard cell lies within 16 um of one;
       each cluster's cells into free sites nearest its centre, fill taken
       out only under them and put back around them, every start cell locked;
       inputs and flop clocks tied in the cluster
     - 127 clusters (64 grid, 39 control, 24 gap), 2,071 cells; 2,162 fill
       cells out, 1,890 in; 0 start cells moved; largest distance of a
       standard cell to a cluster centre 15.70 um (rebuffer8616), bound 16 um
   * - spare_2_route
     - the 254 tie nets routed incrementally
     - 0 router violations; 339 nets of revision 2 routed again, where the
       router moved neighbouring wires to reach the tie pins
   * - spare_3_v1
     - the V1 rules of the platform's deck over the whole GDS; a spare under a
       marker moves to another free site and its tie nets route again
     - 3 markers, all at spare DFFASRHQNx1 cells; those three moved by 0.8 to
       1.3 um; the final GDS has no marker but the kit's own (DFFASRHQNx1
       and DFFHQNx1 layouts)

Before and after
----------------

Sign-off figures of release 1.3's run 019 (revision 2) and of this run, on
their own databases:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 2 (run 019)
     - Spare-cell base (run 021)
   * - verdict
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 30 passed; n/a antenna, levels, faults, record
   * - placed cells
     - 85,028
     - 87,099 (2,071 added, 0 removed, 0 resized, 0 moved)
   * - standard-cell area (sign-off's cell area)
     - 12,872.8 um2
     - 13,122.1 um2 (+249.4 um2, 1.94%)
   * - setup slack, func SS / TT / FF
     - +12.2 / +250.0 / +371.7 ps
     - +11.7 / +249.7 / +372.4 ps
   * - hold slack, FF (func and shift)
     - +5.9 ps
     - +5.9 ps
   * - clk and clk_csr latency at SS (sign-off)
     - 306.2 / 313.8 ps
     - 306.2 / 313.8 ps
   * - clock power
     - 2.401 mW
     - 2.402 mW
   * - power on the workload
     - 41.97 mW
     - 41.97 mW
   * - leakage at TT (sign-off's power check; estimate)
     - 1.0497 mW
     - 1.0499 mW
   * - TT leakage of the standard cells (leakage record; estimate)
     - 15.8 uW
     - 16.0 uW (spares 208.8 nW by the kit's TT Liberty)
   * - static IR drop
     - 1.035%
     - 1.035%
   * - wire length
     - 882,730 um
     - 883,993 um
   * - nets routed again against the start (frozen check)
     - 277 (against release 1.0.1)
     - 618 (against revision 2: the 254 tie nets, 339 nets moved by the
       router, and the tie nets of the moved spares)
   * - router violations, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - utilization
     - 54.03%
     - 54.50%
   * - bench, coverage, mutants
     - 68.68 rows per 1,000 cycles; 99.3% / 98.2%; 28 of 30, 19 of 20
     - the same RTL and bench: the same figures

The sign-off's frozen check kept ports, pins, pin order, outline, placement,
clock tree and logic against revision 2's final DEF, with only ``spare_*``
under except. It does not count fill, so the removed fill cells need no
entry. Its equiv check compares the base with revision 2's patched
synthesis, and its rtl check with revision 2's RTL; neither needed a setting
for the spares, and structure found no unread input or constant output, since
the spares' outputs are unconnected.

Own checks
----------

The project's clock check first counted the 420 spare flops, whose clock
pins tie cells hold, as sinks without a clock (420 at each corner), and the
reset-capture check the 166 spare scan flops as scan flops in no chain. Both
findings are true of the database and wrong for its intent. The clock and
scan checks of a database with spares now read it without its unused spares
(``flow/spare/strip_spares.tcl``, which first checks that each spare it
leaves out drives nothing and has every input and clock pin on a tie cell,
and fails otherwise); every other check reads the whole database. Their
results after that change (make ECO=spare check-own and check-handoff-sdc
on the run's database, commit e8ad7a7):

- clock check PASS: clk 331.6 / 251.7 / 208.1 ps at SS / TT / FF, skew
  51.7 / 37.7 / 30.9 ps; clk_csr 335.7 / 255.2 / 210.3 ps, skew 14.9 / 11.8 /
  10.1 ps, as revision 2's;
- scan shift PASS on 16 chains of 1,041 or 1,042 flops; reset capture PASS
  of 651 registers with 0 mismatches; X-check PASS; Vt PASS (RVT 96.5%,
  LVT 3.5%, SLVT 0);
  utilization 54.50% with the taps;
- hand-off SDC check: its only failures are the 420 tied spare flops at
  every mode and corner, so the spare-aware check passes;
- worst paths: +11.7 ps setup at SS (85 and 558 endpoints within 25 and
  50 ps), +5.9 ps hold at FF;
- ``make ECO=spare equiv``: the base's netlist equivalent to revision 2's RTL
  (exit 0, 37 s).

Open
----

- The tie routing moved 339 nets of revision 2; holding them would need the
  tie nets routed in a separate pass with the existing wires fixed, which
  was not tried.
- The CSR unit is small and sits at the west edge, so only one control
  cluster counts for it; the subread input's control clusters beside it
  hold 26 spare scan flops within 20 um of its cells.
