Runs 008 and 009: closure at the fixed outline
==============================================

The changes after run 007 (commit c0eb30a, SIGNOFF PASS), and what each one
moved. Run 008 is a whole sign-off on commit 9dca880 with its layout; run 009
is ``make signoff SIGNOFF_FLAGS=--record`` on commit 3b48c0b, which holds
every change below. Both ran at -j 4 with the layout at THREADS=8.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Change
     - Before
     - After
   * - Reset synchronizers' test bypass on kept arms (RTL, fde54be)
     - no bypass; the reset terms of the chains' registers came from
       unscanned flops that rst_n held inactive; 76,621 cells after
       synthesis
     - test_mode AND port, NOT test_mode AND second stage, joined by an OR
       (AND2, NOR2, OR2 after synthesis); crossings 6 of 6 with the reset
       entry in func and an entry of scheme other in shift; 76,334 cells
   * - Reset capture through the chains (``make check-scan-reset``)
     - none; on run 007's netlist the release pass fails with 368
       mismatches
     - 648 registers with a reset value captured in reset, 593 checked
       after the release, 0 mismatches on the final netlist
   * - Outline fixed at the freeze (42d1ff3)
     - sized from the netlist at 52%
     - 694 rows by 5,205 sites; 51.96% at the floorplan, limit 55%; die
       55,123 um2 against the goal of 55,124
   * - Route reserve, M3 0.1 to 0.05 and M6 0.05 to 0
     - 2 gcell edges one track over the adjusted capacity (one M3, one M6,
       middle of the lane array), with free tracks; 100 rounds of the
       global router left them as 50 did
     - 0 edges over; 0 router violations
   * - V1 spacing ECO, stage 13_drc_eco (fad64e7)
     - run 008: drc failed on one V1.S.3 marker in its sampled fifth of
       the die; over the whole die the platform deck's V1 rules found 6
       markers at routed vias and 12 made by the kit's DFFASRHQNx1 layout
     - 6 cells moved an odd number of rows, 25 nets routed again, 0 router
       violations; 0 markers over the whole die apart from the kit cell's
       12; run 009 drc 3 of 3
   * - Hand-off views and their checks (f39f310, 5ebaced, 7a1bf12)
     - func.sdc and shift.sdc copied, sourcing the sign-off's helper
     - plain SDC for each mode and corner, Liberty, LEF, leakage record and
       pin table committed in views/; rebuilt 12 of 12

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007
     - Run 008
     - Run 009
   * - verdict
     - PASS
     - FAIL (drc, record)
     - PASS (29 passed)
   * - setup slack, func SS / TT / FF
     - +8.3 / +242.1 / +365.6 ps
     - +12.3 ps at SS
     - +12.3 / +247.9 / +367.3 ps
   * - hold slack, func SS / TT / FF
     - +22.6 / +14.9 / +7.0 ps
     - +6.6 ps at FF
     - +20.5 / +16.8 / +6.6 ps
   * - setup slack, shift SS
     - +1,405.7 ps
     -
     - +1,008.6 ps (the reset ports now reach the registers as test inputs)
   * - clock latency at SS (mean), register skew, port skew
     - 308.7, 34.5, 19.0 ps
     - 29.2 ps skew
     - 312.4, 29.2, 14.8 ps
   * - power on the workload (macros, estimate)
     - 41.9 mW (34.4)
     - 42.0 mW (34.4)
     - 42.0 mW (34.4)
   * - static IR drop
     - 1.04%
     - 1.04%
     - 1.03% (7.2 mV)
   * - DRC (sampled: 116 of 580 windows)
     - 0
     - 1 (V1.S.3)
     - 0
   * - coverage, lines and branches
     - 99.3%, 98.2%
     - 99.3%, 98.2%
     - 99.3%, 98.2%
   * - mutants, all and control
     - 28/30, 19/20
     - 28/30, 18/20
     - 28/30, 18/20
   * - cells after synthesis, placed, cell area
     - 76,621, 85,356, 12,892 um2
     - 76,334, 84,954, 12,866 um2
     - 76,334, 84,954, 12,866 um2
   * - utilization with taps, wire length
     - 54.06%, 861,441 um
     - 54.02%, 879,798 um
     - 54.02%, 879,825 um

The control mutants fell from 19 to 18 of 20 caught (bar 70%): with the new
netlist the mutant draw picked 'phase == PHASE_TRACE && trace_state ==
TRACE_BEGIN' stuck at 1 in the consensus length, which the bench does not
see. It joins the three survivors listed before.

Own checks on the run 009 database (13_drc_eco)
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clk insertion / skew, SS TT FF, the run's parasitics
     - 331.5 / 51.6, 251.6 / 37.7, 208.0 / 30.9 ps (registers alone 31.8,
       28.4, 27.5 ps): pass
   * - clk_csr insertion / skew
     - 322.6 / 7.9, 245.3 / 5.7, 202.5 / 4.7 ps: pass
   * - Vt mix of 84,954 cells
     - RVT 96.4%, LVT 3.6%, SLVT 0.0%: pass
   * - TT leakage, closed design and final mix (estimate)
     - standard cells 20.5 and 15.8 uW, memories 1,031.2 uW
   * - final utilization
     - 53.64% (54.02% with taps)
   * - scan shift, reset capture, reset X-check
     - 16 chains flushed; 648 and 593 registers, 0 mismatches; pass
   * - V1 spacing over the whole die
     - 0 markers apart from the 12 of the kit's DFFASRHQNx1 layout
   * - hand-off SDCs in a fresh timer
     - fail: setup at SS 9.13 ps against the sign-off's 12.31 ps in func
       and shift, 3.17 ps apart (2 ps allowed); hold at FF within 2 ps

``make check-own`` read 13_drc_eco with the parasitics that run 009
extracted from it, and the scan checks its netlist.

The hand-off SDCs differ at SS setup because the hand-off SPEF comes from the
flow's extraction, which gives 8.8% more wire capacitance than the sign-off's
own (the sign-off sets via resistances before it extracts); with the
sign-off's SPEF the register-to-register slacks agree to 0.00 ps on run 007's
database. The worst path is the same in both. Port paths differ by up to
26 ps because the sign-off counts a budget from one register's clock
arrival and the hand-off from the mean. With the kit's Liberty, the fresh
timer passes no clock edge through the clk_csr gate whose test enable shift
mode holds at 1, so 127 registers are unclocked there; the check notes exactly
that shortfall.

Worst paths
-----------

runs/009-worst-paths.rst holds the ten worst setup paths at SS and hold paths
at FF in each mode, from timing sessions that reproduce run 009's own figures.
In func mode 81 setup endpoints lie within 25 ps of their limit and 559 within
50 ps; at FF 12,692 hold endpoints lie within 25 ps and 26,410 within 50 ps.
Shift setup is led by rst_n to csr_wready at +1,008.6 ps, the reset port now
being a timed test input, and shift hold by the same scan paths as func.

What limits the clock: no path through a macro's read data is among the
worst. The two worst run across units, from the update's build length to the
subread input's base value (20 cells, 6 of them buffers on the way across
the die) and from the window's parameters to the walker's open match; then
the realignment's minimum over the group products (27 to 29 cells), a
sequencer product and a counter.

The next 50 ps of setup: on each of the ten worst paths the capturing clock
arrives 36 to 59 ps before the launching one, as timed with the 5% OCV
derates, which act on the parts of a 310 ps tree that the two flops do not
share, and the rest real skew (up to 31.8 ps between registers at SS), so a tree with a
longer common trunk per unit, or useful skew at the capturing registers,
could return 20 to 30 ps across the population (an estimate, paid in hold at
FF, where 26,410 endpoints already sit within 50 ps). The cross-unit paths
want a register at the receiving unit's edge (one cycle more on a path whose
value is used once a window), and the realignment's minimum a split into two
stages; either removes a class of paths rather than one path. A run that
tries them is judged on these tables, not on the worst slack alone.
