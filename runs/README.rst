Brayer-POA runs
===============

One line per layout run that decided something. Timing is func mode at the SS
corner with 5% OCV and 40 ps of setup uncertainty; hold is at FF. A dash means
the run did not reach that stage. Cell area leaves out the
15,385 um2 of macros. Each record gives the failing paths, the
diagnosis and the figures before and after.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 001
     - ab2e763
     - synthesis
     - -216 (synthesis estimate)
     - -96,961
     - -
     - -
     - -
     - 10,577
     - 001-first-synthesis.rst
   * - 002a
     - b744b34
     - placement
     - -52.8
     - -157.8
     - -
     - -
     - -
     - -
     - 002-first-placement.rst
   * - 002b
     - ab2e763
     - placement
     - 0
     - 0
     - -
     - -
     - -
     - 12,306
     - 002-first-placement.rst
   * - 003a
     - b04335b (earlier settings)
     - GDS
     - +8.7
     - 0
     - -58.8 (shift)
     - 4 edges
     - 0
     - 13,028
     - 003-clock-and-route.rst
   * - 003b
     - b04335b (earlier settings)
     - GDS
     - +8.5
     - 0
     - +2.4
     - 4 edges
     - 0
     - 13,030
     - 003-clock-and-route.rst
   * - 003c
     - b04335b (earlier settings)
     - GDS
     - +9.2
     - 0
     - +7.8
     - 2 edges
     - 0
     - 13,005
     - 003-clock-and-route.rst
   * - 003d
     - b04335b
     - GDS
     - +9.05
     - 0
     - +7.7
     - 0
     - 0
     - 13,002
     - 003-clock-and-route.rst
   * - 004
     - b04335b
     - Vt recovery
     - +4.6 (own timing)
     - 0
     - +8.0
     - 0
     - 0
     - 13,002
     - 004-vt-recovery.rst
   * - 005
     - b04335b
     - sign-off (stopped)
     - slack passed
     - 0
     - slack passed
     - 0
     - 0
     - -
     - 005-first-signoff.rst
   * - 006
     - c0eb30a
     - sign-off
     - +8.3
     - 0
     - +7.0
     - 0
     - 0
     - 12,892
     - 006-signoff.rst
   * - 007
     - c0eb30a
     - sign-off, SIGNOFF PASS
     - +8.3
     - 0
     - +7.0
     - 0
     - 0
     - 12,892
     - 007-signoff-record.rst
   * - 008
     - 9dca880
     - sign-off (drc, record failed)
     - +12.3
     - 0
     - +6.6
     - 0
     - 1 (V1.S.3)
     - 12,866
     - 008-closure-fixed-outline.rst
   * - 009
     - 3b48c0b
     - sign-off with --record, SIGNOFF PASS
     - +12.3
     - 0
     - +6.6
     - 0
     - 0
     - 12,866
     - 008-closure-fixed-outline.rst, 009-worst-paths.rst
   * - 010
     - 46472ed
     - release run from a fresh clone, SIGNOFF PASS
     - +12.3
     - 0
     - +6.6
     - 0
     - 0
     - 12,866
     - doc/release-1.0.rst
   * - 011 (C1 to C6, T70)
     - 57222b4
     - compact outline trials, placement and global route; C6 routed
     - +45.7 (C6, global route)
     - 0
     - -
     - 6, 1, -, 5, 2, 1, 0 edges (C1 to C6); T70 1 edge
     - 0 (C6)
     - -
     - 011-compact-outline.rst
   * - 012
     - 0a92910
     - compact sign-off with --record, SIGNOFF PASS
     - +15.9
     - 0
     - +7.3
     - 0
     - 0
     - 12,887
     - 011-compact-outline.rst
   * - 013
     - e4bdc25
     - release 1.0.1 run from a fresh clone
     - +12.3
     - 0
     - +6.6
     - 0
     - 0
     - 12,866
     - doc/release-1.0.1.rst
   * - 014
     - 3f24e35
     - release 1.1 run from a fresh clone
     - +15.9
     - 0
     - +7.3
     - 0
     - 0
     - 12,887
     - doc/release-1.1.rst
   * - 015 (G1 to G3)
     - cd25d69
     - 900 MHz speed grade: closure plan on release 1.0.1's database, trials at the clock tree
       stage and global route, G3 routed; sign-off with --record, SIGNOFF PASS at 1.111 ns
     - +8.6 (at 1.111 ns)
     - 0
     - +8.1
     - 1, 2, 0 edges (G1 to G3)
     - 0
     - 12,868
     - 015-speed-grade-900.rst
   * - 016
     - d3e3619
     - release 1.2 run from a fresh clone (make GRADE=900 signoff SIGNOFF_FLAGS=--release), SIGNOFF PASS
     - +8.6 (at 1.111 ns)
     - 0
     - +8.1
     - 0
     - 0
     - 12,868
     - doc/release-1.2.rst, 016-worst-paths-900.rst
   * - 017
     - d3e3619
     - release 1.0.1 rebuilt from a fresh clone (make signoff), SIGNOFF PASS, make exit 0
     - +12.3
     - 0
     - +6.6
     - 0
     - 0
     - 12,866
     - README (status)
   * - 018
     - d3e3619
     - release 1.1 rebuilt from a fresh clone (make OUTLINE=compact signoff), SIGNOFF PASS, make exit 0
     - +15.9
     - 0
     - +7.3
     - 0
     - 0
     - 12,887
     - README (status)
   * - 019
     - 89a2140
     - revision 2 (release 1.3): the input hold as an ECO of release 1.0.1's final database, routed
       incrementally; sign-off with --record, SIGNOFF PASS; 103 cells added, 29 removed, none moved
     - +12.2
     - 0
     - +5.9
     - 0
     - 0
     - 12,873
     - 019-eco-rev2.rst, 019-worst-paths-rev2.rst
   * - 020
     - c287bf5
     - release 1.3 run from a fresh clone (make signoff SIGNOFF_FLAGS=--release: release 1.0.1, then
       the ECO), SIGNOFF PASS for both, make exit 0
     - +12.2
     - 0
     - +5.9
     - 0
     - 0
     - 12,873
     - doc/release-1.3.rst
   * - 021
     - 711703a
     - spare-cell base of release 1.4 (make ECO=spare signoff SIGNOFF_FLAGS=--record): 127 clusters,
       2,071 spare cells on revision 2's database, SIGNOFF PASS; own checks pass after the spare-aware
       clock, scan and hand-off checks
     - +11.7
     - 0
     - +5.9
     - 0
     - 0
     - 13,122
     - 021-spare-base.rst
   * - 022
     - a41d4e1
     - revision 3 as a metal-only ECO on the spare-cell base (make ECO=rev3 signoff
       SIGNOFF_FLAGS=--record): 29 spares, 13 masks, SIGNOFF PASS; the reset-capture check passed
       after commit 7672087 named the spares beside their registers
     - +11.6
     - 0
     - +5.8
     - 0
     - 0
     - 13,122
     - 022-rev3-metal-eco.rst
   * - 023
     - 8739de4
     - revision 3 rebuilt on the base's wires (make ECO=rev3 signoff SIGNOFF_FLAGS=--record):
       the same 29 spares, 7 masks (M2 to M4, V1 to V4), SIGNOFF PASS; own checks pass
     - +11.7
     - 0
     - +5.9
     - 0
     - 0
     - 13,122
     - 023-rev3-seven-masks.rst
   * - 024
     - 2d7d207
     - release 1.4.1 run from a fresh clone with an empty build/ and HOME (make signoff
       SIGNOFF_FLAGS=--release: release 1.0.1, revision 2, the spare-cell base, revision 3),
       SIGNOFF PASS for all four, record 17 of 17 each, make exit 0 after 152 minutes; figures of
       revision 3
     - +11.7
     - 0
     - +5.9
     - 0
     - 0
     - 13,122
     - doc/release-1.4.1.rst
   * - 025
     - 29fdc4f (scripts); database of 8739de4
     - breakdown of run 023's database and sign-off, nothing rebuilt: cells by cause, power by part
       and unit, hold buffers by path and cause, oversized cells
     - +11.7 (run 023)
     - 0
     - +5.9 (run 023)
     - -
     - -
     - 13,122
     - 025-rev3-breakdown.rst
   * - 026
     - 749794f (flow of 94db24c, fixes 3cc79e9 and 749794f)
     - stepping B0 (release 1.5) from synthesis to GDS with spares (make STEPPING=b0 signoff
       SIGNOFF_FLAGS=--record), SIGNOFF PASS, own checks pass; two earlier sign-offs failed on the
       lockup latch's clock slew and on clk insertion (351.4 ps); census against revision 3
     - +6.3
     - 0
     - +11.3
     - 0
     - 0
     - 12,402
     - 026-b0.rst
   * - 027
     - 1e6b772
     - release 1.5 run from a fresh clone with an empty build/ and HOME (make signoff
       SIGNOFF_FLAGS=--release: release 1.0.1, revision 2, the spare-cell base, revision 3, B0),
       SIGNOFF PASS for all five, record 17 of 17 each, 85 hand-off files equal to their release
       notes' sums, make exit 0 after 179 minutes; figures of B0
     - +6.3
     - 0
     - +11.3
     - 0
     - 0
     - 12,402
     - doc/release-1.5.rst
   * - 028
     - 2e0a7fd, d07ca66
     - clock tree (derivative L40, trial outline)
     - +47.9 (placement)
     - 0
     - -
     - -
     - -
     - 13,077 (floorplan)
     - 028-l40-trial.rst
   * - 029
     - 203e214
     - sign-off (derivative L40, trial outline): FAIL on the record check alone
     - +16.4
     - 0
     - +3.7
     - 0
     - 0
     - 14,915
     - 029-l40-first-pass.rst
   * - 030
     - 769fc93
     - sign-off with --record (derivative L40 at its freeze): SIGNOFF PASS
     - +17.8
     - 0
     - +9.8
     - 0
     - 0
     - 15,002
     - 030-l40-freeze.rst
   * - 031
     - be4a20c
     - sign-off with --record (derivative L40 with the reset and BUSY mends): SIGNOFF PASS
     - +7.3
     - 0
     - +10.9
     - 0
     - 0
     - 14,898
     - 031-l40-reset-busy.rst
   * - 032a
     - 10c986d with B0's routing reserves
     - global route (revision 4, the pin placer's pins): one edge over
     - -
     - -
     - -
     - 1 edge
     - -
     - -
     - 032-rev4.rst
   * - 032b
     - 10c986d
     - clock insertion ECO: setup -7.8 ps after the SLVT swaps
     - -7.8
     - -
     - +11.8
     - 0
     - 0
     - -
     - 032-rev4.rst
   * - 032c
     - d1f99b8
     - sign-off with --record (B0's pins): FAIL on the port buffer rule alone (rst_n)
     - +11.8
     - 0
     - +7.0
     - 0
     - 0
     - 12,257
     - 032-rev4.rst
   * - 032
     - c260da5
     - sign-off with --record (revision 4): SIGNOFF PASS
     - +16.2
     - 0
     - +11.2
     - 0
     - 0
     - 12,309
     - 032-rev4.rst
