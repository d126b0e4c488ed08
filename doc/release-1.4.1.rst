Brayer-POA release 1.4.1
========================

Release 1.4.1 keeps release 1.4's two databases and changes how revision 3
is built and how the bench is held to the datapath:

- Revision 3 on seven masks. Revision 3 (ID 0x504f4103, the output stall
  flag) is built again from the same plan and the same 29 spare cells of the
  spare-cell base, with a routing stage that keeps every wire of the base
  and routes only the new nets and the new or removed branches, on M2 to
  M4. Seven masks change from the spare-cell base: M2, M3, M4, V1, V2, V3
  and V4, where release 1.4's revision 3 changed twelve by the same
  comparison (M2 to M7, V1 to V6) and thirteen by shape (M1 too). Plan:
  Revision 3 ECO plan; run record 023.
- Datapath cases for the mutant draws. Two case folders written by the
  model (``model/gen_datapath_cases.py``: lane, prefix-network, realignment
  and end-cell windows; score saturation, start rows below the minimum, a
  traceback gap of -32752, edge weights up to 255) run as extra bench runs
  of release 1.0.1, revision 2, the spare-cell base and revision 3. With
  them every draw of the sign-off's mutant check with seeds 1 to 8 meets
  both bars. Verification plan, section Datapath mutants (release 1.4.1).
- The spare-cell base, release 1.0.1 and revision 2 (release 1.3) are
  unchanged: their layouts and views are byte for byte those of their
  release notes.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Design
     - Run
     - Verdict
   * - revision 3 (views_rev3/)
     - run 023: ``make ECO=rev3 signoff SIGNOFF_FLAGS=--record`` in the
       working build, layout of commit 8739de4
     - SIGNOFF PASS brayer_poa_rev3: 30 passed; not applicable: antenna,
       levels, faults, record. The project's own checks and ``make ECO=rev3
       equiv`` pass.
   * - release 1.0.1, revision 2, the spare-cell base, revision 3:
       function checks with the new runs
     - ``signoff run ... --only lock,design,bench,coverage,mutants`` on the
       four configurations (-j 4; -j 3 for the base)
     - all five checks pass on each (coverage 99.32 / 98.34%, 99.32 /
       98.36%, 99.32 / 98.36%, 99.33 / 98.37%; mutants 28 of 30 and 18, 19,
       19, 19 of 20)
   * - the spare-cell base, release 1.0.1, revision 2
     - runs 021, 013 and 019 of their releases; databases unchanged
     - SIGNOFF PASS each, as their release notes give
   * - all four, ``--release``
     - run 024, the release run: ``make signoff SIGNOFF_FLAGS=--release`` in
       a fresh clone of the release commit 2d7d207 with an empty build/ and
       HOME (below)
     - SIGNOFF PASS brayer_poa: 30 passed; not applicable: frozen, antenna,
       levels, faults. SIGNOFF PASS brayer_poa_rev2: 31 passed; SIGNOFF PASS
       brayer_poa_rev2_spare: 31 passed; SIGNOFF PASS brayer_poa_rev3: 31
       passed; not applicable for these three: antenna, levels, faults.
       Record 17 of 17 on each; the project's own checks and the revision
       equivalence checks pass; make exits 0.

The release run
---------------

Run 024 cloned commit 2d7d207 into a new folder with an empty build/ and
an empty HOME and ran ``make signoff SIGNOFF_FLAGS=--release`` there, with
nothing else in its environment but PATH and TERM. It built the four
layouts in order (release 1.0.1, revision 2, the spare-cell base, revision
3; 20 minutes at eight threads) and their hand-off views (5 minutes more),
signed them off two at a time at four threads each, ran the project's own checks of each and the equivalence of the
revisions' final netlists with their RTL, and exited 0 after 152 minutes.
The four verdicts are in the table above. Figures of the run, each equal
to its recorded row in runs/signoff.csv (the record check passed 17 of 17
items on each):

.. list-table::
   :header-rows: 1

   * - Design
     - Setup, func SS
     - Hold, FF
     - Coverage, lines / branches
     - Mutants, all / control
   * - release 1.0.1
     - +12.3 ps
     - +6.6 ps
     - 99.32 / 98.21%
     - 28 of 30, 18 of 20
   * - revision 2
     - +12.2 ps
     - +5.9 ps
     - 99.32 / 98.23%
     - 28 of 30, 19 of 20
   * - spare-cell base
     - +11.7 ps
     - +5.9 ps
     - 99.32 / 98.23%
     - 28 of 30, 19 of 20
   * - revision 3
     - +11.7 ps
     - +5.9 ps
     - 99.33 / 98.24%
     - 28 of 30, 19 of 20

At ``--release`` the coverage and mutant checks count the design's bench
alone, so these are the figures without the datapath cases (Open, below).

Every hand-off file of the run is equal to its sum in the release notes:
release 1.0.1's 17 files to the sums of release 1.0.1, revision 2's 17 to
those of release 1.3, the spare-cell base's 17 to those of release 1.4,
and revision 3's 17 to the sums below. ``git status`` in the clone showed
no change after the run.

CI (``bash .ci/run``) passed in a fresh clone of commit d5f27e1 with an
empty HOME in 13.5 minutes on an otherwise idle machine (and on 96b4cbc in
15.9 minutes, beside a function check at three threads).

A fresh clone of commit f000e5a with an empty build/ and HOME built the four
layouts in order and the hand-off views of each design (``make ECO=rev3
eco-layout`` then ``make views`` for each, 36 minutes at THREADS=8). Every
one of the 68 hand-off files is equal to the working build's, the committed
views are unchanged, and the sums of release 1.0.1, release 1.3 and the
spare-cell base are those of their release notes, 17 of 17 each.

After the release commit
------------------------

Commit 65ed90a adds four tests of the map's repeater rules to the flow
tests (a long net driven through a chain of the nearest free spare
buffers; each load of a repeated net reading the nearest repeater, the
rule that run 023's first sign-off called for; a net at the repeat length
taking none; no free buffer within reach failing). Each was seen failing
on a copy of the map with its rule broken. It changes no input of any
layout, view or sign-off, so run 024 stands for it.

Revision 3's views
------------------

The sha256 of each hand-off file of revision 3, from the hand-off of run
023 and of the fresh clone; "changed" marks a file that differs from
release 1.4's revision 3. The LEF, the leakage record and the pin table
are unchanged::

    6462ca67ead8aca712f12b9c65b0fc2e7ac003323ff81af468ab749e989c698f  brayer_poa.gds        (changed)
    42200b4d4a1c11d384f0ffdb73c4e809f51f00d9f2eaf1b8f0dece81ecf7fd90  brayer_poa.lef
    e07bc61d96c5f257e3d4af29850df7cc938376a8bba8274c45c64dff3716f20d  brayer_poa.v          (changed)
    d3fd6d8584a448fbc99d9998f7d49d8087fe1eebf99692729d05cfe8ceaca578  brayer_poa_ff.lib     (changed)
    1b6a5acafde65b0d60927f4a758cf70c0801b91ba9aa5772fae74019226268bd  brayer_poa_ff.spef    (changed)
    77a708d6d19d84b8b71b6ee726c299f9b226b1f7b149c3c0101e6e74761c0dd5  brayer_poa_func_ff.sdc (changed)
    a0e6d4a65d4fa675b7bcbbaa68b4d61d359bf70df0bdb7b4408efeaa9a75751c  brayer_poa_func_ss.sdc (changed)
    cb7083bb8ec6e362fd2fd66e4384c21bfb323a0106a181988e69b5fd96b57523  brayer_poa_func_tt.sdc (changed)
    8bc05762736f81f27cfe9cd788e3eaba5438c39a7aa329df9c4c18c4a4a65993  brayer_poa_shift_ff.sdc (changed)
    12458ff0fb4de44e4286d1fb3a73154c2782078111530b45d6aeb3dbe0b5d3e3  brayer_poa_shift_ss.sdc (changed)
    4c80a7fd7029c189c115638ad24a13043fbb2526109430dfc3c0b72cbfe29af5  brayer_poa_shift_tt.sdc (changed)
    54271cb33888db03dd874c19c658b4a82fd974f5302c24528532bbc253e5e3da  brayer_poa_ss.lib     (changed)
    1b6a5acafde65b0d60927f4a758cf70c0801b91ba9aa5772fae74019226268bd  brayer_poa_ss.spef    (changed)
    5ce1353edb7b454cdeea3db0a5817b86ae94f152cf4d29294a179daf01e8899b  brayer_poa_tt.lib     (changed)
    1b6a5acafde65b0d60927f4a758cf70c0801b91ba9aa5772fae74019226268bd  brayer_poa_tt.spef    (changed)
    5bf41fe3954a0c0e085d5a374649da783a2b255dd96488870d1b8d988a70445d  leakage.txt
    da87a05b1c6f5351d355fbf9e5b24c74acf1a905bccf98649561a7d7fcef16a2  pins.txt

The shift SDCs differ only in a header comment (the count of registers
within 0.5 ps of the mean clock arrival, 1,072 to 1,068). The
deltas of the Liberty models and the functional SDCs against the spare-cell
base are in the integration notes of revision 3.

Targets of revision 3
---------------------

.. list-table:: Run 022 (release 1.4) and run 023 (release 1.4.1)
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.4
     - Release 1.4.1
   * - setup slack, func SS (TT, FF)
     - >= 0
     - +11.6 ps (+249.3, +372.3)
     - +11.7 ps (+249.9, +371.5)
   * - hold slack, FF
     - >= 0
     - +5.8 ps
     - +5.9 ps
   * - masks changed from the spare-cell base, drawn (by shape)
     - few
     - 12 (13)
     - 7 (9): M2 to M4, V1 to V4
   * - nets touched; wire of the touched nets, base to final
     -
     - 72; 798.3 to 1,836.1 um
     - 70; 770.7 to 1,612.0 um
   * - spares used; cells added, removed, resized, moved
     - no cell added
     - 29; 0, 0, 0, 0
     - the same 29; 0, 0, 0, 0
   * - static IR drop; power on the workload
     - <= 3%
     - 1.035%; 41.98 mW
     - 1.035%; 41.98 mW
   * - coverage, lines / branches
     - >= 90%
     - 99.33 / 98.24%
     - 99.33 / 98.36%
   * - mutants, all / control (the sign-off's own draw)
     - >= 85% / 70%
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

Mutant draws
------------

The sign-off's mutant check on release 1.0.1's configuration, caught of 30
over all modules and of 20 in control logic, before and with the datapath
cases (verification plan, Datapath mutants):

.. list-table::
   :header-rows: 1

   * - Draw
     - All
     - Control
   * - seed 1
     - 25 to 29
     - 19 to 19
   * - seed 2
     - 26 to 29
     - 19 to 19
   * - seed 3
     - 23 to 29
     - 20 to 20
   * - seed 4
     - 29 to 29
     - 18 to 18
   * - seed 5
     - 28 to 29
     - 18 to 19
   * - seed 6
     - 24 to 28
     - 16 to 17
   * - seed 7
     - 26 to 29
     - 15 to 15
   * - seed 8
     - 24 to 26
     - 17 to 16 (a proof that timed out on a loaded machine)
   * - the sign-off's own draw
     - 28 to 28
     - 18 to 18

Of the 53 survivors of the eight draws, 25 are killed by the new cases, 3
are proved equivalent by the equivalence checker (mutated RTL against the
original), and 25 are listed with the reason no test of the bench reaches
them; the verification plan gives each.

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
- The datapath cases are extra bench runs, which a sign-off with
  ``--release`` does not count: the design's own bench already has its
  twelve runs. At a release the mutant check counts the design's bench
  alone, whose own draw catches 28 of 30 and 18 of 20 (19 of 20 for the
  revisions; run 024); the draw of seed 3 would there still catch 23 of
  30. The bench allows twelve runs, and the datapath cases cannot ride in a
  locked case's run: the bench gives a saturation run 120,000 cycles, and
  the locked saturation case takes 36,944, the lane folder 27,996 and the
  score folder 61,622 (coverage runs of the CI run on commit d5f27e1), so
  the three do not fit one run, and replacing a locked case's run would
  drop a locked test.
- One new branch drops a V4 via onto an M5 wire of the base, so V4 is among
  the changed masks. The sign-off's frozen check counts a via on the metal
  layers it touches, so it holds V5 to V8 and M6 to M9; the project's mask
  comparison shows M1 and M5 drawn as before.
- Eleven listed survivors argued to reach no used value were given to the
  equivalence checker: seven are not equivalent with the macros' read data
  left free, and four end without an answer in 754 to 784 s; they stay
  survivors (verification plan, Datapath mutants).
- As in release 1.4: a timer reads 420 (base) or 416 (revision 3) tied spare
  flop clock pins as unclocked; the tie routing of the base moved 339 nets
  of revision 2; and the other open items of the README.
