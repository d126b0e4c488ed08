Run 019: revision 2, the input hold as an ECO of release 1.0.1
===============================================================

Revision 2 adds the input hold (INPUT.HOLD, STATUS.HELD, ID 0x504f4102) to
release 1.0.1 as an ECO on its final database (build/flow/13_drc_eco, the
database that release 1.0.1 signed off). Release 1.0.1 has no spare cells,
so this is an all-layer ECO that keeps the base placement: 103 cells are
added in free sites, 29 are removed, and no start cell moves. ``make ECO=rev2
signoff SIGNOFF_FLAGS=--record THREADS=8`` on commit 89a2140 built it and
signed it off; the ECO stages run at THREADS=8 and take about four minutes
after the base database exists.

Finding the patch
-----------------

Synthesis of the patched RTL with release 1.0.1's script gives 76,294 cells
and restructures 11,726 of the 35,138 endpoints, while only those of the CSR
unit and the subread input change function. A first plan that compared cones
by shape and copied the changed ones would have copied 41,957 cells. The
plan (``flow/eco_cones.py``, report in build/rev2/flow/eco_cones.txt)
therefore compares endpoints by value on 10,240 random vectors, finds patch
points, proves them and reuses the database's own nets:

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - endpoints that change value (sr_tready; the CSR unit's read data bits
       0 to 2, read response and write response; 167 of the subread input,
       among them its 16 word clock-gate enables)
     - 173
   * - patch points: sr_tready's driver (``_5790_``), the subread input's
       accept term and five more of its nets by correspondence, and four in
       the CSR unit's decode
     - 12
   * - restructured endpoints of the changed units proved equal by z3, with
       the patch points standing for their new nets
     - 1,157 of 1,158
   * - endpoints patched whole (bit 2 of the read data, which carries HELD)
     - 1
   * - new cells of the plan, and new registers (HOLD, the two-bit count)
     - 85 and 3
   * - database nets reused, by identical cone or by proved equal value
     - 51 (4 equal values refuted by the proof)

The changed cones by unit: the subread input's accept term and what reads
it (read buffer fields, beat count, window state, word clock-gate enables,
the new count), sr_tready, and the CSR unit's write response, read response
and read data bits 0 to 2, with HOLD.

Four attempts failed before this plan, each found by a check:

- The first plan patched each changed endpoint by matching its cone pin for
  pin. Conflicting matches left 83 endpoints patched whole, 232 cells, and
  the copied header decode missed setup by 87 ps at SS after repair
  (sr_tdata[0] to ``buffer_last[1]``). Correspondence with the new registers
  at their reset values then found the accept term as the one patch point,
  and the plan fell to 70 cells.
- Random values missed rare cases: three reuses of CSR decode nets were
  equal on every vector but are not equal, and the equivalence checker found that ECO
  netlist different at sr_tready after 1,980 frames. Every reuse is now
  proved.
- The top-down patch of read data bit 2 was wrong for a rare case that the
  values missed; the proof of every restructured endpoint found it, and the
  bit now takes its whole new cone.
- That whole cone reused ``u_counters._0010_`` by name, and the sign-off's
  equivalence check found read data bit 2 different from the synthesized
  netlist. Release 1.0.1's repair put an inverter pair on the loads of
  ``u_counters.counts[2][2]``: the net of that name now carries the
  complement of the synthesized one. Reuses are now proved on the database's
  own netlist, and a search for registers that the database holds in the
  complement found none.

The first sign-off of the ECO then failed the electrical check on two items:
slew at HOLD's input (331 and 324 ps against 320 ps at SS, in the
sign-off's extraction) and ten csr_araddr ports that met new logic with no
buffer between. New cells now read an input port behind the buffer that it
meets first, and the repair keeps 20% of slew and capacitance in hand.

ECO stages
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - netlist
     - 436 plan lines; 88 cells added, 29 removed, 214 nets touched
   * - placement
     - 88 cells legalized, median move 0.41 um, largest 5.38 um; no start
       cell moved
   * - clock and scan
     - HOLD on the clk_csr leaf ``clknet_leaf_3__4187_`` beside
       ``u_csr.r_data_q[1]``, into chain 15; the count on the clk leaf
       ``clknet_leaf_83_clk`` beside ``u_update.chain_word[60]``, into
       chains 14 and 10; chains of 1,041 to 1,042 flops
   * - routing
     - 221 nets, 0 violations; WNS -1.7 ps, hold +0.5 ps (flow's extraction)
   * - timing
     - 15 cells added by the repair (13 buffers for slew and setup, 2 hold
       buffers), 60 nets routed again, 0 violations; WNS 0, hold +7.3 ps
   * - finish
     - 21 new cells to RVT, 2 kept LVT (setup 9.6 and 3.3 ps as RVT); fill
   * - V1 check
     - 0 markers apart from the kit cell's; nothing to move

The repair's own hold step would have buffered 2,340 of release 1.0.1's
endpoints that lie under the flow's 5 ps margin but pass sign-off, so the
stage buffers only endpoints whose worst hold path crosses an ECO cell or
ends on a rewired pin.

Sign-off
--------

The whole sign-off of the ECO database (``signoff/brayer_poa_rev2.toml``)
ended in::

    SIGNOFF PASS brayer_poa_rev2: 30 passed; not applicable: antenna, levels, faults, record

The record check had no revision 2 rows to compare with on this first
recording; run 019 wrote them. The [frozen] check passed 7 of 7 items (ports,
pins, pin order, outline, placement and clock tree with the 29 removed cells
and the three new clock sinks excepted) with the figures cells_added 103,
cells_removed 29, cells_resized 0, cells_moved 0 and nets_rerouted 277. The
equivalence check proved every register of the ECO netlist against the
patched RTL's synthesis, and the rtl check against the patched RTL. The
project's own checks then passed and make exited 0 (63 minutes in all):
reset X-check, scan shift through all 16 chains (1,041 or 1,042 flops),
reset capture (651 registers with a reset value, 0 mismatches), clock
insertion and skew, Vt mix, utilization (53.65%), the hand-off SDC check and
the worst paths (runs/019-worst-paths-rev2.rst). ``make ECO=rev2 equiv``
(the equivalence checker) proved the ECO netlist equal to the patched RTL in 28 s.

.. list-table:: Release 1.0.1 (run 013) against revision 2 (run 019)
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Revision 2
   * - setup, func SS / TT / FF; shift SS
     - +12.3 / +247.9 / +367.3 ps; +1,008.6 ps
     - +12.2 / +250.0 / +371.7 ps; +999.0 ps
   * - hold, FF (func and shift) / SS / TT
     - +6.6 / +20.5 / +16.8 ps
     - +5.9 / +20.6 / +16.8 ps
   * - sr_tready output setup, SS / TT / FF (budget 0.5 ns)
     - +44.8 / +252.9 / +367.3 ps (from the reset synchronizer)
     - +306.1 / +437.1 / +507.0 ps (from HOLD)
   * - clk insertion SS / TT / FF, skew (make check-clocks)
     - 331.5 / 251.6 / 208.0 ps, 51.6 / 37.7 / 30.9 ps
     - 331.6 / 251.7 / 208.1 ps, 51.7 / 37.7 / 30.9 ps
   * - clk_csr insertion SS / TT / FF, skew
     - 322.6 / 245.3 / 202.5 ps, 7.9 / 5.7 / 4.7 ps
     - 335.7 / 255.2 / 210.2 ps, 14.9 / 11.8 / 10.0 ps
   * - static IR drop, all M9 straps fed
     - 1.03% (7.2 mV)
     - 1.03% (7.2 mV)
   * - Vt mix (make check-vt)
     - RVT 96.4%, LVT 3.6%, SLVT 0 of 84,954 cells
     - RVT 96.4%, LVT 3.6%, SLVT 0 of 85,028 cells
   * - TT leakage, closed / final (views*/leakage.txt)
     - 1,051.7 / 1,047.0 uW (cells 20.5 / 15.8 uW)
     - 1,047.0 / 1,047.0 uW (cells 15.8 / 15.8 uW)
   * - power on the workload, TT
     - 42.0 mW (34.4 mW macros, estimate)
     - 42.0 mW (34.4 mW macros, estimate)
   * - endpoints within 25 / 50 ps, func SS setup
     - 81 / 559
     - 81 / 557
   * - coverage, lines / branches; mutants all / control
     - 99.3 / 98.2%; 28 of 30 / 18 of 20
     - 99.3 / 98.2%; 28 of 30 / 19 of 20
   * - throughput, sustained workload with HOLD at 0
     - 68.68 rows per 1,000 cycles
     - 68.68 rows per 1,000 cycles
   * - wire length, vias
     - 879,825 um
     - 882,730 um, 983,879 vias

The ECO's "closed" database is the one after its timing stage, before the
Vt choice of its new cells; release 1.0.1's closed database is the one
before its own Vt recovery, so the first leakage column is not the same kind
of figure. The worst hold path is now an ECO path, the scan input of the new
count flop from the chain's previous flop (+5.9 ps at FF, against the flow's
5 ps margin); it is timed in shift mode as well. clk_csr skew rose from 7.9
to 14.9 ps at SS because HOLD hangs on a leaf at the far end of the clk_csr
tree from the read data registers. The figures that rest on the fakeram
views (macro timing, power, leakage) are estimates.

What was not done
-----------------

- No spare cells were added for a later ECO.
- The plan's choice of endpoints that changed rests on random values; the
  proof covers the restructured endpoints of the changed units, and the
  sign-off's and the project's equivalence checks cover the rest.
- The ER-9 test covers one timing of a held write across rst_n; a SCORING
  write held across rst_n is not tested.
