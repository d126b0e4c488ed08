Run 006: whole sign-off at the final Vt mix
===========================================

``make signoff`` on commit c0eb30a, the RTL freeze: synthesis, the layout
through routing and GDS, the Vt recovery, the hand-off views, then the whole
sign-off run on the recovered database (45 minutes at -j 4).

Every check that applies passed but ``record``::

    PASS  crossings    5 of 5 items passed
    PASS  slack        48 of 48 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for brayer_poa: run once with --record, and commit it
    SIGNOFF FAIL brayer_poa (not signed off): 28 passed; failed: record;
    not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func SS / TT / FF
     - +8.3 / +242.1 / +365.6 ps
   * - hold slack, func SS / TT / FF
     - +22.6 / +14.9 / +7.0 ps
   * - setup slack, shift SS
     - +1,405.7 ps
   * - clock latency at SS (mean) and register skew
     - 308.7 ps, 34.5 ps
   * - port skew, clock-pin slew at TT
     - 19.0 ps, 33.1 ps
   * - power on the workload (macros 34.4 mW, estimate)
     - 41.9 mW
   * - static IR drop
     - 1.04% (7.3 mV)
   * - router violations, DRC violations
     - 0, 0 (139,746 markers in 15 rules that stock blocks break too)
   * - coverage, lines and branches
     - 99.3%, 98.2%
   * - mutants caught, all and control
     - 93.3%, 95.0%
   * - placed cells, cell area, utilization with taps
     - 85,356, 12,892 um2, 54.06%
   * - die, core
     - 287.55 x 191.70 um (55,123 um2), 281.07 x 187.38 um (52,667 um2)
   * - wire length, vias
     - 861,441 um, 981,998

The IR figure is fed over all 52 M9 straps of each rail, which are the block's
supply pins, so it leaves out the processor's grid above them. DRC ran on 116
of the die's 580 windows, as the command does for a die of this size. The rtl
check proved all but 34 of 51,618 compare points; those 34 bits of the
update's position product rest on 20,000 random cycles.

The project's own checks on the same database (``make check-own``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clk insertion / skew, SS TT FF, extracted
     - 334.5 / 43.9, 255.3 / 30.1, 213.0 / 30.3 ps: pass
   * - clk_csr insertion / skew, SS TT FF, extracted
     - 310.7 / 1.2, 235.0 / 1.3, 193.2 / 1.4 ps: pass
   * - Vt mix of 85,356 cells
     - RVT 95.9%, LVT 4.1%, SLVT 0.0%: pass
   * - TT leakage, closed design and final mix (estimate)
     - 1,053.7 and 1,047.8 uW; standard cells 22.5 and 16.6 uW
   * - final utilization
     - 53.69% (54.06% with taps)
   * - scan shift
     - 16 chains flushed at their lengths: pass
   * - reset X-check
     - no control output unknown, four-state and 8 random starts: pass

The next run writes runs/signoff.csv with --record.
