Run 007: sign-off with the record
=================================

The same database and commit as run 006, run again with ``--record`` so that
runs/signoff.csv holds the main figures that later runs are compared with.
The figures equal those of run 006.

::

    PASS  drc          3 of 3 items passed, 2036 s
    PASS  mutants      2 of 2 items passed, 2122 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_rows_per_kcycle=68.68 ... setup_slack_ns=0.00834 hold_slack_ns=0.006993
    SIGNOFF PASS brayer_poa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on this database are those of run 006, and all
pass. Next runs of ``make signoff`` compare their figures with this record.
