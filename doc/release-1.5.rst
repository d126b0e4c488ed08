Brayer-POA release 1.5
======================

Release 1.5 adds stepping B0: revision 3's function built again from
synthesis as a new full-layer database, to recover the area and power that
the function does not need. The earlier databases stay as they are.

- Stepping B0 (``make STEPPING=b0``; views in views_b0/). Revision 3's RTL
  and ID (0x504f4103) on the frozen outline (die 287.55 x 191.70 um), with
  release 1.2's pin edges and bus order, chains ordered by clock leaf, and
  the spare-cell plan of release 1.4 placed again. Plan: Area and power
  recovery plan for B0; breakdown: run record 025; implementation and
  before-and-after figures: run record 026; integration notes of B0.
- Synthesis in two runs (tools page, Stepping B0): clock gates for registers
  that share an enable, then the logic built anew around the QN-only
  flip-flops, so that the gates read QN and take up the inversion. Each run
  is proved equal to what it reads (``make STEPPING=b0 equiv-gates``, ``make
  STEPPING=b0 equiv``), and both of the sign-off's equivalence checks pass
  on the final netlist.
- A stress bench (tb/brayer_poa_stress_tb.sv) beside the locked bench, run
  as an extra bench of release 1.0.1, revision 2, the spare-cell base,
  revision 3 and B0: AXI4-Lite requests offered while responses are held
  back, SCORING written with every strobe pattern, and consensus stalls of
  2,000 to 4,000 cycles. Verification plan, Stress bench (release 1.5).
- Release 1.0.1, revision 2, the spare-cell base and revision 3 keep their
  databases. Their only changed input is the clock stage's script, whose new
  step (chains ordered by leaf) runs only where SCAN_ORDER is leaf; release
  1.0.1's clock stage was run again with it and wrote its database byte for
  byte as before, so the later stages and every view of the four stand.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Design
     - Run
     - Verdict
   * - B0 (views_b0/)
     - run 026: ``make STEPPING=b0 signoff SIGNOFF_FLAGS=--record THREADS=8``
       in the working build, layout of commit 749794f
     - SIGNOFF PASS brayer_poa_b0: 29 passed; not applicable: frozen,
       antenna, levels, faults, record. The project's own checks (clock
       insertion and skew, scan shift, reset capture, X-check, Vt,
       utilization, hand-off SDC with the 427 tied spare flops, worst paths)
       and both equivalence proofs of the final netlist pass; make exits 0.
   * - release 1.0.1, revision 2, the spare-cell base, revision 3: function
       checks with the stress bench
     - ``signoff run ... --only lock,design,bench,coverage -j 4`` on the four
       configurations
     - pass on each, coverage unchanged (99.32 / 98.34%, 99.32 / 98.36%,
       99.32 / 98.36%, 99.33 / 98.37%)
   * - release 1.0.1, revision 2, the spare-cell base, revision 3
     - run 024 of release 1.4.1; databases unchanged
     - SIGNOFF PASS each, as release 1.4.1's notes give
   * - all five, ``--release``
     - run 027, the release run: ``make signoff SIGNOFF_FLAGS=--release`` in
       a fresh clone of commit 1e6b772 with an empty build/ and HOME
       (Release run, below)
     - SIGNOFF PASS brayer_poa: 30 passed (not applicable: frozen, antenna,
       levels, faults); SIGNOFF PASS brayer_poa_rev2, brayer_poa_rev2_spare,
       brayer_poa_rev3: 31 passed each (not applicable: antenna, levels,
       faults); SIGNOFF PASS brayer_poa_b0: 30 passed (not applicable:
       frozen, antenna, levels, faults); record 17 of 17 on each; the own
       checks and the equivalence proofs pass; make exits 0

Before and after
----------------

Revision 3 (run 023) against B0 (run 026). Power is the workload's at TT;
every macro and total power figure rests on the fakeram's typical-only
views and is an estimate. Run record 026 gives the cells by cause, the hold
buffers by path and cause, and each plan item's outcome.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Revision 3
     - B0
   * - placed standard cells, spares included
     - at most 72,000
     - 87,099
     - 87,129 (missed; Open)
   * - registers with an inverter as their only load (the scan link left
       out)
     - under 5%
     - 6,617 (39.7%)
     - 3,274 (19.6%; missed, Open)
   * - standard-cell area
     - below revision 3
     - 13,122.1 um2
     - 12,401.9 um2 (-720.2, -5.5%)
   * - utilization
     -
     - 54.5%
     - 53.1%
   * - power on the workload, total (estimate)
     -
     - 41.98 mW
     - 39.93 mW
   * - standard-cell power (total less macros)
     - below revision 3
     - 7.556 mW
     - 5.545 mW (-2.011, -26.6%)
   * - clock network / registers / logic
     -
     - 2.403 / 4.488 / 0.665 mW
     - 2.345 / 2.649 / 0.551 mW
   * - standard-cell power over 64 copies
     -
     - 483.6 mW
     - 354.9 mW
   * - TT leakage of the standard cells, leakage record
     -
     - 16.03 uW
     - 16.45 uW
   * - setup, func SS (TT, FF)
     - >= 0 with 5% OCV and 40 ps
     - +11.7 ps (+249.9, +371.5)
     - +6.3 ps (+229.0, +345.8)
   * - hold, FF
     - >= 0 with 8 ps
     - +5.9 ps
     - +11.3 ps
   * - clk / clk_csr insertion at SS, project's check
     - <= 350 / 420 ps
     - 331.6 / 335.8 ps
     - 347.0 / 329.4 ps
   * - skew at SS, clk / clk_csr
     - <= 80 ps
     - 51.7 / 15.0 ps
     - 46.7 / 1.7 ps
   * - static IR drop
     - <= 3%
     - 1.04%
     - 1.00%
   * - Vt mix, SLVT / RVT
     - <= 25% / >= 35%
     - 0 / 96.5%
     - 0.03% / 96.1%
   * - wire length; vias
     -
     - 884,834 um; 991,885
     - 978,300 um; 1,019,945
   * - sustained workload
     - >= 50 rows / 1,000 cycles
     - 68.68
     - 68.68
   * - die area
     - <= 55,124 um2
     - 55,123 um2
     - 55,123 um2
   * - scan chains
     - balanced within one flop
     - 16 chains, balanced
     - 16 chains of 1,042
   * - router violations, DRC, LVS
     - none
     - 0, 0, clean
     - 0, 0, clean
   * - coverage, lines / branches (with the extra benches)
     - >= 90%
     - 99.33 / 98.36%
     - 99.33 / 98.36%
   * - mutants, all / control (the sign-off's own draw)
     - >= 85% / 70%
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

B0's views
----------

The sha256 of each hand-off file of B0, from the hand-off of run 026
(``make STEPPING=b0 handoff``; the text views are committed in views_b0/)::

    3bfbe24853494b4149b5a19527ddb91f677286586fbe2c1ff00406e55a7d0980  brayer_poa.gds
    38f5a6e037d6709d91be8da4d9d04c79a909a9e0f1977163ede7fea9f12bc0cc  brayer_poa.lef
    d880b94a5c38fda73a18702b3e12247a9fa7bc0e1b7e06fafbc4f6a914e834bf  brayer_poa.v
    efefa27602de5ce3ee5e5bd95817241f5eec61205acefe8f64d67ab83a0f620f  brayer_poa_ff.lib
    7090f210ceade739b2a7b00e305c0dc05a17e1892a197f53aaad0908b1c54361  brayer_poa_ff.spef
    98d103774e3a4852c2aa10fd7f842be88403379187762f5711d4364cc4689068  brayer_poa_func_ff.sdc
    3029cb0c1cef787880f1d9b1f73185b58ac7b18121abc6512d434234fe3dadcb  brayer_poa_func_ss.sdc
    5021302f5f9b088e7377728ad3ecf3619dd030fcefc0f32835aff0f360c49d1d  brayer_poa_func_tt.sdc
    8a8d6161ebf9767392f20a3bff2b4320ba2e76d29ee592e627919d775b4a1f76  brayer_poa_shift_ff.sdc
    053915baeb23c28a9865e8bb3dbd6fb85f15badc27c676f3d39a1a1b8896909d  brayer_poa_shift_ss.sdc
    bb77bedb033965245237f35fc015d4e83f1819f79b75bbe1ca3646ada766849e  brayer_poa_shift_tt.sdc
    90b21200f4fc4303ed64a92221f686fad9690d370d1b69e0655b1e6025a81ea4  brayer_poa_ss.lib
    7090f210ceade739b2a7b00e305c0dc05a17e1892a197f53aaad0908b1c54361  brayer_poa_ss.spef
    e3902502eb43dea3b153a44a61aef1d562281cff8ac045412456197f2c136b1e  brayer_poa_tt.lib
    7090f210ceade739b2a7b00e305c0dc05a17e1892a197f53aaad0908b1c54361  brayer_poa_tt.spef
    fe908c83c24168de8b22ad5625a7df9e629ce31870a9c107deeb370b142342f7  leakage.txt
    1a41434c197ea45e7a0cd02d971b73c38e2d7321afc83120e2450d84824eeb84  pins.txt

The three SPEF files are one extraction written three times, as for the
earlier releases.

Release run
-----------

Run 027: a fresh clone of the release commit 1e6b772 with an empty build/
and an empty HOME (``env -i PATH TERM HOME``), ``make signoff
SIGNOFF_FLAGS=--release``, started at 08:45 UTC on 2026-12-25; make exited
0 after 10,733 s (179 minutes): the five layouts within the first 16
minutes (the revisions' chain beside B0), then the sign-offs, their views
and the project's own checks in two streams (release 1.0.1, the spare-cell
base and B0; revision 2 and revision 3).

The verdict lines of the run's log in the order printed, and the closing
line that the run's driver wrote::

    SIGNOFF PASS brayer_poa: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS brayer_poa_rev2: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS brayer_poa_rev2_spare: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS brayer_poa_rev3: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS brayer_poa_b0: 30 passed; not applicable: frozen, antenna, levels, faults
    make exit 0 after 10733 s at Fri Dec 25 11:44:31 UTC 2026

- Verdicts: SIGNOFF PASS for all five (Verdicts, above). At ``--release``
  the record check held each design's figures to its row in the sign-off
  record, 17 of 17 each, so B0's figures are run 026's.
- The mutant check at ``--release`` counts the design's bench alone: 28 of
  30 on all five, control 18 of 20 (release 1.0.1) and 19 of 20 (the four
  others).
- The project's own checks pass on all five: clock insertion and skew (B0:
  clk 347.0 ps, skew 46.7 ps, clk_csr 329.4 ps at SS), scan shift, reset
  capture, X-check, Vt (B0: 26 SLVT cells, 0.03%), utilization, hand-off
  SDCs (their only misses are the tied spare flops, 420, 416 and 427 on the
  spare-cell base, revision 3 and B0, which the spare hand-off check
  accepts by name), worst paths; the netlist-to-RTL proofs of revision 2,
  the spare-cell base, revision 3 and both of B0's synthesis runs report
  equivalent.
- Hand-off files, by sha256 against the release notes: release 1.0.1 17 of
  17 (release 1.0.1's notes), revision 2 17 of 17 (release 1.3), the
  spare-cell base 17 of 17 (release 1.4), revision 3 17 of 17 (release
  1.4.1), and B0 17 of 17 against B0's views above (run 026). ``git
  status`` in the clone was empty after the run, so every committed view
  was rebuilt byte for byte.

Continuous integration
----------------------

``make ci`` now also synthesizes B0 in both runs, lays it out through
placement with the floorplan check, runs signoff --early on it and proves
its placed netlist equal to the RTL through both runs. CI (``bash .ci/run``)
passed in a fresh clone of commit 749794f with an empty HOME in 1,223 s
(20.4 minutes), beside B0's whole sign-off run 026 on the same machine.
The later commits of this release change documents, the run record, the
committed views and the record rows, none of which CI reads.

Open
----

- Two faults found after this release stay in its design (the interface
  description, Resets, Faults of releases 1.0.1 to 1.5): rst_n alone can
  split an AXI4-Lite handshake, and rst_csr_n alone can leave a mix of old
  and reset bits in SCORING and INPUT.HOLD for a clk_csr cycle; STATUS.BUSY
  reads 0 while a window's first packet is coming in. The interface
  description gives the integration rule that avoids the first. Release 1.6
  carries the mends in revision 4, the 32-lane design that ``make ECO=rev4``
  builds (see its integration notes), and in the derivative brayer_poa_l40.
- At most 72,000 placed cells: missed, 87,129. Three attempts, each
  measured: the inversion taken into the logic (second synthesis run:
  registers with an inverter as only load 45.2% to 18.4% in synthesis, but
  the small inverting gates that take it up are more cells for less area),
  clock gates for the enables (72,560 cells against 76,758 from release
  1.0.1's script at the same high effort), and chains ordered by leaf (hold
  buffers 4,889 to 2,363). The layout's repair
  buffers grew with the weaker gates. Run record 026 gives the figures and
  what limits them.
- Registers with an inverter as their only load under 5%: missed. About
  2,200 registers are the lane pipeline's copies (insert_e to final_e and
  the like), where no logic lies behind the inverter; since every register
  keeps what it stores, those keep their inverters. Storing the complement
  in every second stage, or telling the register comparison which registers
  hold it, changes what a register holds against its RTL name and is left to
  the design review (recovery plan, item a2).
- Recovery plan items not done: the hold buffers that the final wires do
  not need (plan b2), downsizing of oversized cells (c), one chip enable a
  macro for reads whose data no unit takes (d; the fakeram's views charge no
  read power, so no saving could be measured), clock gates for registers on
  the tree alone that need an RTL change (e beyond what synthesis gated).
- The project's hand-off SDC check holds the extremes of the registers
  near the mean clock arrival to the header within its tolerance; a
  register at the window's edge can fall in or out between the two timers.
  On B0's second layout it failed so (least early arrival 297.0 ps in the
  header, 296.4 ps in the timer, func at SS); on the final database it
  passes. The budgets count from the medians, which both timers agree on.
- B0's setup margin at SS is +6.3 ps, less than revision 3's +11.7 ps: the
  insertion ECO's faster clock cells bring some capture registers earlier.
- The standard cells' leakage in the leakage record is 0.42 uW above
  revision 3's, from the 26 SLVT clock buffers of the insertion ECO.
- B0's pin offsets differ from release 1.2's by up to 21 um, and a few
  single-bit AXI4-Lite pins sit elsewhere along the west edge (integration
  notes of B0, Pins).
- Mutant 90 of draw 6 in poa_consensus_out.sv still survives the stress
  bench: while a beat waits, nothing reads the score macros, so the data
  the mutant reloads never changes (verification plan). Extra benches,
  the stress bench included, do not count at ``--release``.
- As in release 1.4.1: the V4 via onto an M5 wire in revision 3, the tied
  spare flops read as unclocked (420, 416 and now 427 on B0), the tie
  routing's 339 moved nets of revision 2, typical-only SRAM views, IR fed
  over all M9 straps, band misses, hand-off budgets from the median
  reference arrival, and the locked cell limit of 100,000 against the
  requirements' about 50,000.
