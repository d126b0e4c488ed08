Run 005: first whole sign-off
=============================

``make signoff`` ran the sign-off command on the database of run 004 (commit
b04335b, the Vt-recovered layout). The run was stopped after 36 minutes, with
the DRC deck and mutants still running, once the one failure below had a fix;
the next run (006) is whole.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, grid, structure, design, equiv, lvs, macros, placement,
       bench, electrical, parasitics, slack, corners, coverage, exceptions,
       constrained, clocks, sdc, routing, rtl, power, ir, gatesim
     - PASS
   * - crossings
     - FAIL, 5 of 6 items
   * - drc, mutants, goals, record
     - not reached

The failing item::

    fail reset/rst_n: rst_csr_n to u_csr.b_resp_q[0]: stage 1 of 2 (u_csr.b_resp_q[0])
    must feed one flip-flop of its own clock and nothing else, ... and 823 more

Diagnosis. crossings.tsv listed 865 registers reached by rst_n and 125 by
rst_csr_n in func mode, every register with a synchronous reset. The reset
synchronizers had a test bypass (``test_mode ? reset port : second stage``),
which synthesis mapped to an OA222 whose redundant third term reads the reset
port again::

    _5812_ OA222x2 (A1 !test_mode', A2 !rst_csr_n, B1 test_mode', B2 stage_2',
                    C1 !rst_csr_n, C2 stage_2')

With test_mode held at 0 the output equals the second stage, but constant
propagation cannot block the C1 input, since the term it sits in is only
logically redundant. The raw reset therefore had a timed path to the
synchronous reset of every register.

Fix (commit of the next run): the synchronizers have no bypass. They drive
the logic in every mode, scan holds both resets high, and one reset crossing
entry covers both modes. The bench passed unchanged. The old worst func
setup path, rst_n through the bypass to csr_arready, is gone: the flow's own
timing at SS before the Vt recovery rose from 4.5 to 52.4 ps, and the
recovery then spends it down to its 10 ps margin.
