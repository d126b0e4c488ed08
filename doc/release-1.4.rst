Brayer-POA release 1.4
======================

Release 1.4 is the block's tape-out database with spare cells, and revision
3 of the block built on it as a metal-only fix. It has two new databases,
each with its own sign-off configuration and hand-off views, and keeps the
block name brayer_poa:

- The spare-cell base: revision 2 (release 1.3, ID 0x504f4102) with 127
  clusters of spare cells (2,071 cells, 249.4 um2, 1.94% of the standard
  cells) in free sites, so that a late fix changes only metal and via masks.
  Its function is revision 2's. Plan: Spare-cell base.
- Revision 3 (ID 0x504f4103): STATUS bit 3 STALLED records that the
  consensus collector held a beat back, and CONTROL bit 2 clears it
  (interface description, Output stall flag). It is built from 29 of the
  base's spare cells; no cell is added, removed, resized or moved, and only
  M1 to M7 and V1 to V6 change. Plan: Revision 3 ECO plan.

``make ECO=spare ...`` and ``make ECO=rev3 ...`` build them, each from the
one before, and ``make signoff`` builds release 1.0.1, revision 2, the
spare-cell base and revision 3 in that order and then signs off all four,
two at a time. Releases 1.0.1 to 1.3 keep their inputs: the files that
release 1.0.1's and revision 2's layouts and views read are unchanged but
for flow/eco_cones.py, whose plan for revision 2 comes out byte for byte as
before, and ``make -n`` of every target of releases 1.1 and 1.2 prints what
it printed at d3e3619.

Design
------

- Function: the interface description (Registers, Output stall flag, Where
  requests meet, Resets) and the specification's section on revision 3;
  review findings RR-1 to RR-14 in the design review.
- Bench: the verification plan's section on revision 3 (every locked and
  revision 2 test kept, the changed expectations listed, the stall tests,
  19 wrong designs each caught).
- Spares and ECO: the Spare-cell base and the Revision 3 ECO plan; run
  records 021 and 022.
- Integration: the integration notes for release 1.4 (register map, masks,
  LEF, Liberty, SDC and scan deltas).

Verdict
-------

Both new databases were signed off with ``--record`` in the working build:

- Run 021, ``make ECO=spare signoff SIGNOFF_FLAGS=--record THREADS=8`` on
  commit 711703a::

    SIGNOFF PASS brayer_poa_rev2_spare: 30 passed; not applicable: antenna, levels, faults, record

  Its own checks then failed on the spares (420 tied clock pins, 166 scan
  flops in no chain); with the spare-aware checks of commit e8ad7a7 they
  pass on the same database.
- Run 022, ``make ECO=rev3 signoff SIGNOFF_FLAGS=--record THREADS=8`` on
  commit a41d4e1::

    SIGNOFF PASS brayer_poa_rev3: 30 passed; not applicable: antenna, levels, faults, record

  All own checks passed but reset capture, which failed on the used spares'
  names; with commit 7672087 it passes on the same netlist.

The release run, ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
the release commit with an empty build/ and HOME, was not run in this
release's session: it takes about two and a half hours for the four
sign-offs, two at a time, after about half an hour of layout, and did not
fit. It stays open (see Open). In its place, a fresh clone of 82a740b with an empty
build/ and HOME ran ``make ECO=rev3 eco-layout`` and ``make handoff`` for
release 1.0.1, revision 2, the spare-cell base and revision 3 (26 minutes):
all 68 hand-off files came out byte for byte as in the signed-off working
build, release 1.0.1's 17 as in its release notes, revision 2's 17 as in
release 1.3's, and the committed views_spare/ and views_rev3/ as built. CI
passed in a fresh clone of e7724af with an empty HOME in 9.3 minutes (15.1
minutes on a41d4e1 beside a sign-off).

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Revision 2 (run 019)
     - Spare-cell base (run 021)
     - Revision 3 (run 022)
   * - setup, func SS / TT / FF; shift SS
     - slack >= 0
     - +12.2 / +250.0 / +371.7; +999.0 ps
     - +11.7 / +249.7 / +372.4; +999.0 ps
     - +11.6 / +249.3 / +372.3; +995.2 ps
   * - hold, FF (func and shift)
     - slack >= 0
     - +5.9 ps
     - +5.9 ps
     - +5.8 ps
   * - clk insertion / skew at SS
     - <= 350 / 80 ps
     - 331.6 / 51.7 ps
     - 331.6 / 51.7 ps
     - 331.7 / 51.8 ps
   * - clk_csr insertion / skew at SS
     - <= 420 / 80 ps
     - 335.7 / 14.9 ps
     - 335.7 / 14.9 ps
     - 335.9 / 15.2 ps
   * - static IR drop
     - <= 3%
     - 1.03%
     - 1.04%
     - 1.04%
   * - Vt mix (RVT / LVT / SLVT)
     - SLVT <= 25%, RVT >= 35%
     - 96.4 / 3.6 / 0%
     - 96.5 / 3.5 / 0%
     - 96.5 / 3.5 / 0%
   * - TT leakage, standard cells (estimate)
     - recorded
     - 15.8 uW
     - 16.0 uW
     - 16.0 uW
   * - power on the workload (estimate)
     - recorded
     - 41.97 mW
     - 41.97 mW
     - 41.98 mW
   * - placed cells; cell area
     - about 50,000 (locked: 100,000)
     - 85,028; 12,872.8 um2
     - 87,099; 13,122.1 um2
     - 87,099; 13,122.1 um2
   * - against the start: added, removed, resized, moved; nets routed again
     - [frozen]
     - 103, 29, 0, 0; 277
     - 2,071, 0, 0, 0; 618
     - 0, 0, 0, 0; 72; 13 masks
   * - router violations, DRC, LVS
     - none
     - 0, 0, clean
     - 0, 0, clean
     - 0, 0, clean
   * - workload; coverage; mutants
     - >= 50; >= 90%; >= 85% / 70%
     - 68.68; 99.3 / 98.2%; 28/30, 19/20
     - the same RTL and bench
     - 68.68; 99.3 / 98.2%; 28/30, 19/20
   * - scan chains
     - balanced within one flop
     - 1,041 to 1,042
     - 1,041 to 1,042 (spares in no chain)
     - 1,042 to 1,043

Hand-off views
--------------

The views of each database are committed in views_spare/ and views_rev3/,
with five ``[[rebuilt]]`` entries in each configuration and the views'
agreement check (24 items). The sha256 of every view, from the hand-off of
the sign-off runs 021 and 022:

Spare-cell base (views_spare/, run 021)::

    6bd4b5d616e2956ca536920e149a77b4c15012362b2c97bcb9f2cd30e7699cea  brayer_poa.gds
    0b0ae619d5de94c75796434cfc8aa15ba01b477d03e0f9c153db48aeb2f66df9  brayer_poa.lef
    16db2aaaab628f789267e74284956ce4fc7c206d42bec36d3a0b13c92df23c86  brayer_poa.v
    1adcfbb8cbe777355559f6e5ce106b6f3847e8d5f0a98c33170682ebee2e5c4a  brayer_poa_ff.lib
    b65be9caf285d87dae1c094b63ad4cc17fe8052920330c765838a2c46777b277  brayer_poa_ff.spef
    28da9a6151a20fbe912b87d4a634517f8552667261786fb76de54aeb8ce56ecc  brayer_poa_func_ff.sdc
    241eb6cead4e57e407314bc971560d3846be3ebbd365665f6c0e8ebab0b2c667  brayer_poa_func_ss.sdc
    c36d77a454553b38e1410e248dc5ba56d89b0b8e717187f206ec94ea5653a24d  brayer_poa_func_tt.sdc
    7942f0fad2da389f10d9467ff2ee214a9d8e2168c56328a0529a68ec938bc455  brayer_poa_shift_ff.sdc
    a14b3b259f3a5163e0eccc5130e6f00d877224bbc6932fe7fdc331903506b94d  brayer_poa_shift_ss.sdc
    9f1c6248b4ba750cf06cfc4b7753d45e24d6a7a667c9e99c47519681137dd6e1  brayer_poa_shift_tt.sdc
    36a4dc17979ca4bb5b64ab03a8cb22d05eb2dc0b46707a0c963931a2f901b748  brayer_poa_ss.lib
    b65be9caf285d87dae1c094b63ad4cc17fe8052920330c765838a2c46777b277  brayer_poa_ss.spef
    4ba13ee8c8bdbc75a79e93eb1d1f283ecc285782fe1b8f5bf3629503092c6b18  brayer_poa_tt.lib
    b65be9caf285d87dae1c094b63ad4cc17fe8052920330c765838a2c46777b277  brayer_poa_tt.spef
    e836cd0fc8b585d7a41e72b0786ced1fd3960758d639d37421e7cce4ec10a01c  leakage.txt
    da87a05b1c6f5351d355fbf9e5b24c74acf1a905bccf98649561a7d7fcef16a2  pins.txt

Revision 3 (views_rev3/, run 022)::

    a90b4722354dda38a905b1a79b77a64127bec35047fb8db412f9f0d1ce32fcc3  brayer_poa.gds
    42200b4d4a1c11d384f0ffdb73c4e809f51f00d9f2eaf1b8f0dece81ecf7fd90  brayer_poa.lef
    e5d86f9c67b85f1b76ab4861e335adbe7389df7d50d00477985a1f1587be1878  brayer_poa.v
    1c9aaf706840dd929694f8bb5cd6e6356b0907567c2dc574ea01b838b69d25cb  brayer_poa_ff.lib
    22ff75447f6b7a81e1d4a9d0ce3392830874c678c999801cbdd12664a67d54fa  brayer_poa_ff.spef
    74e80ce53a44eda34cc90af980456c57a4cc985c4bbe907b004d7dd43baf2f9f  brayer_poa_func_ff.sdc
    6e8357dc87e7c6782f4d7ff2a483211321f2d3eb03af81d6675454de8faf9f0b  brayer_poa_func_ss.sdc
    8fe9ccec5d38ce09de2d8cc8eb61dbf0b94dd3776f4aa39b0bca445de3db0ae9  brayer_poa_func_tt.sdc
    39f86cf691b27ad8f5c42c30e975ef6ea2958607894a49699fadc8d52b0ea5e6  brayer_poa_shift_ff.sdc
    d265b2d200d368a92fa2ef959bbf48d3f7f9159d24644594078bdded56fce3e1  brayer_poa_shift_ss.sdc
    7cd0bae029ade46fd98d150e837671363f837d59c150888284a7fbad83086bcc  brayer_poa_shift_tt.sdc
    88241313fa402dfc812393da1e03e68b3cd4ec586d71cea353d822ced95124e3  brayer_poa_ss.lib
    22ff75447f6b7a81e1d4a9d0ce3392830874c678c999801cbdd12664a67d54fa  brayer_poa_ss.spef
    115452f4fd52a1624feac1b08bfa100ba2e31581a8345bd6607e85275ec35627  brayer_poa_tt.lib
    22ff75447f6b7a81e1d4a9d0ce3392830874c678c999801cbdd12664a67d54fa  brayer_poa_tt.spef
    5bf41fe3954a0c0e085d5a374649da783a2b255dd96488870d1b8d988a70445d  leakage.txt
    da87a05b1c6f5351d355fbf9e5b24c74acf1a905bccf98649561a7d7fcef16a2  pins.txt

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
- The release run (``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone
  of the release commit) has not been run; the fresh-clone rebuild of the
  layouts and views above stands in for its build half only.
- Revision 3 changes thirteen masks: every net of the base that it touches
  is routed again whole.
- A timer reads the tied clock pins of the unused spare flops as 420 (base)
  or 416 (revision 3) unclocked register pins; see the integration notes.
- The tie routing of the base moved 339 nets of revision 2.
- The plan finds changed endpoints by random values and proves the
  restructured endpoints of the CSR unit; both equivalence checks prove the
  whole netlist.
- Mutants drawn with another seed (a draw run beside the
  sign-off's, seed 3) killed 23 of 30, under the 26 of the bar, all seven
  survivors in revision 1's lane datapath, sequencer and score saturation;
  the sign-off's own draw kills 28 of 30.
- As for release 1.3: the bus order, the kit's own V1.S.4 markers,
  typical-only SRAM views, IR drop over all M9 straps, band misses, the cell
  count, and hand-off budgets from the median reference arrival.

No pending row stands in signoff/pending.
