Brayer-POA verification
=======================

The top-level testbench ``tb/brayer_poa_tb.sv`` checks the block at its ports
against the case files that the reference model writes into tests/cases. It
was written from the specification and the interface specification
(``doc/interface.rst``), not from the RTL. The block is the only instance,
``dut``, and the bench never looks inside it.

Test plan
---------

How the bench works
~~~~~~~~~~~~~~~~~~~

clk runs at the period given by ``+period_ns``: 1.25 ns in the sign-off of
the 800 MHz designs and 1.111 ns in that of the 900 MHz speed grade, which
runs the same bench, coverage and mutants on the same RTL. The bench's
AXI4-Lite master runs on a clock of its own at half the clk rate (400 or
450 MHz) that rises with every second clk edge, and
clk_csr_en is a copy of that clock, high in the clk cycle that begins at each
of its rising edges. Inputs change 0.2 of a clk period after an edge and
outputs are read 0.7 of a period after it, so no check depends on the order of
events within a time step.

Every run starts with both resets asserted for 8 clk cycles. A case run sends
``NAME.in.hex`` on the subread stream and makes its SCORING writes on the
AXI4-Lite port, each write complete before the next beat. Every consensus
beat is compared with ``NAME.out.hex``, tdata and tlast exactly, and the
number of packets with its figure record. After the last expected beat the
bench keeps cn_tready high for 64 more cycles, so an extra beat fails the run.
A mismatch prints the beat, the packet and both values (and both headers
decoded when it is a header), then ``BENCH FAIL``.

After each case the bench reads the event counters. WINDOWS, DROPPED and ROWS
must match exactly: DROPPED is counted from the packets of the input file and
ROWS is the figure record. SUBREADS must equal the kept counts of the
consensus headers, unless a header count saturated at 255. MISSES must equal
received less kept less dropped. A fusion stopped at a limit counts as kept
and as a miss, and the case files do not say how many there were, so MISSES is
only held to that lower bound when a header carries a limit flag.

The following rules are checked in every run, in every cycle:

- cn_tdata and cn_tlast hold, and cn_tvalid stays high, while a consensus beat
  waits for cn_tready. No consensus beat is offered outside a case.
- While rst_n is low, sr_tready, cn_tvalid, csr_awready, csr_wready and
  csr_arready are low, from the cycle the reset is asserted.
- While rst_csr_n is low, every csr ready and valid output is low.
- scan_out is 0, with scan_en, test_mode and scan_in held at 0.
- On the AXI4-Lite port, bresp, rdata and rresp hold while their valid waits
  for ready. rvalid rises in the master cycle after the read address is taken,
  and bvalid at most two master cycles after the later of the address and the
  data. No response comes without a request.

A watchdog ends the run with ``BENCH FAIL`` when it passes its cycle budget,
or when a case sees no transfer on either stream for 20,000 cycles.

Runs
~~~~

Each run is one ``+test=NAME`` entry. ``+seed=N`` seeds the bench's own
random numbers (1 unless given), and ``+cases=DIR`` reads the case files from
another folder.

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - Run
     - What it does
     - Covers
   * - ``test=workload``
     - The workload case (four windows of eight subreads of a 160-base
       template) with no gaps and cn_tready always high. It prints
       ``FIGURE rows_per_kcycle``, the model's row count per thousand cycles
       from the first subread beat taken to the last consensus beat taken, and
       ``FIGURE cycles``. The counters are checked after it.
     - throughput goal, DR-8
   * - ``test=random``
     - The random case (seventeen windows, random scoring, one write with
       open below extend, two writes made after a window's first header,
       scoring over the whole 8-bit range, insertions that win in each of
       lanes 24 to 31, leading deletions with gaps above 64, and a path that
       leaves the start row at a band offset). Random
       gaps between beats and packets, cn_tready random with stalls of up to
       60 cycles, and SCORING writes with address and data in random order.
       Another ``+seed`` gives other gaps and stalls on the same case.
     - R2-5, DR-5
   * - ``test=small``
     - The small case (two windows of four subreads of a 30-base template),
       which the register and reset runs also use, on its own with light
       random backpressure.
     - every aligned subread (DR-5)
   * - ``test=limits_nodes``
     - A window of fourteen noisy subreads, then a 256-node chain with
       subsequences that fill the edge table. Light random backpressure, as in
       every case run below.
     - DR-11, node and edge limits
   * - ``test=limits_indegree``
     - Eight predecessors on one node with the start row counted, new
       leading bases that make further source nodes, and a deletion through
       predecessor index 5 in lane 15.
     - in-degree limit, DR-5
   * - ``test=lengths``
     - Subreads 20% longer and shorter than the first, exactly 256 bases,
       1 base, a dropped subread that closes its window, a window of dropped
       subreads only, and a dropped first header.
     - DR-3, DR-4
   * - ``test=saturation``
     - Scores that reach MAX and MIN, edge weights past 255, start and end
       weights past 31, and header counts past 255.
     - score and weight saturation
   * - ``test=band_miss``
     - End cells outside every end node's band, an end cell at MIN, and an end
       node moved away from the end by a longer subread.
     - R2-3, DR-4
   * - ``test=ends``
     - One extra base at either end of one subread, a leading insertion, a
       trailing insertion and a last-base mismatch.
     - R2-2, DR-5, DR-7
   * - ``test=registers``
     - Reset values of every register. Unmapped reads (0 with SLVERR), writes
       to read-only and unmapped addresses (SLVERR, nothing changes). SCORING
       with full, partial and empty strobes and the open clamp. Address before
       data, data before address, late bready and rready. A write and a read of
       SCORING taken in one cycle, which must return the old value. The small
       case with STATUS polled (BUSY must be seen) and a SCORING write inside
       its last window, which must not change that window. CONTROL bit 1 leaves
       the counters and bit 0 clears them but not PHASE_FAULT. clk_csr_en low
       in two cycles in a row, then high in two, each setting PHASE_FAULT,
       cleared once by CONTROL bit 1 and once by rst_n, which keeps SCORING.
     - DR-1, R2-1, DR-8, R2-5
   * - ``test=reset_core``
     - rst_n for 4 cycles while a subread beat is offered in the middle of a
       packet, and again while a consensus packet stalls after its header. The
       stream partners reset with it. From the first cycle after release a
       subread beat and a register read are offered. The beat must be taken in
       clk cycle 2 after the release, the read within 4 master cycles. The
       small case then passes with its counters. Last, a write
       whose address was taken before rst_n and whose data is offered during
       it completes after release, and SCORING keeps the value.
     - DR-6, R2-4
   * - ``test=reset_csr``
     - While the last window of the small case is in progress, rst_csr_n for
       4 clk_csr cycles with a write in flight, released in the clk cycle that
       begins at a master clock edge, then with a read response waiting,
       released in the other cycle, then once in each of the four clk cycles
       after a CONTROL write's data is taken. The master resets with it. A read
       offered from the first master cycle after each release must be taken in
       master cycle 1 and return the reset SCORING, and the window's consensus
       must still match. Last, both resets together in mid-traffic (rst_n for 4
       clk cycles, rst_csr_n for 4 clk_csr cycles), with a transfer on each
       port in the first cycle after its release and the small case after.
     - DR-1, DR-6, R2-1, R2-5

What the bench does not check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A CONTROL counter clear in the same clk cycle as a counted event cannot be
lined up from the ports, so that case is not tested. Both commands are
idempotent, so a command that acted twice would not be seen.

The bench reads "the first cycle after a reset ends" as the first cycle after
the two-stage synchronizer has passed the release, which is clk cycle 2 after
rst_n rises for the streams and master cycle 1 after rst_csr_n rises for the
register port. How long the register port waits after rst_n is not specified,
so there the bench only allows 4 master cycles. Scan shift is not exercised
here, and starts from a random state are left to the gate-level runs of
sign-off.

Gate-level test mode
~~~~~~~~~~~~~~~~~~~~

Test mode is checked on the final netlist by the project's own benches, not
by the top-level bench. ``make check-scan`` shifts a pattern through each of
the 16 chains and compares it at scan_out. ``make check-scan-reset`` loads
every chain with the complement of each register's reset value, runs one
capture clock with rst_n and rst_csr_n low through the synchronizers' test
bypass, and checks at the unload that all 648 registers with a reset value in
the RTL hold it; a second pass releases the resets half a cycle before the
capture and checks the 593 registers whose value one clock after the release
the RTL fixes. The expected values come from the RTL, with the synchronized
resets tied low. Not covered there: core_reset_csr_n, which sets no register
of the chains, the 89 registers behind clock gates that scan_en keeps closed
in capture, and any delay (the runs have no timing). On the netlist of run
007, which had no bypass, the release pass fails with 368 mismatches.

Revision 2
----------

Revision 2's bench is the locked bench with the patch in eco/tb.patch,
written from the revision 2 text of the interface description. It keeps every
test and changes two things in them: the ID it expects (0x504f4102), and the
unmapped address that the register test probes, which moves from 0x00c, now
INPUT, to 0x018. The hold tests run after the locked tests of four runs, so
the bench keeps twelve runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Hold tests
   * - ``+test=registers +hold``
     - INPUT reset value, byte strobes and read-back; HOLD set and cleared at
       a boundary with sr_tready and HELD checked in the cycles before and
       after W; HOLD set inside a window; a HOLD write meeting a header on
       either side of W; a window waiting in a read buffer behind a packet
   * - ``+test=lengths +hold``
     - windows closed by packets dropped for length 0, length 257 and a
       missing beat, held after each; three length-0 windows behind a stalled
       consensus packet, with the input stopping at three open windows
   * - ``+test=reset_core +hold``
     - rst_n alone while held (HOLD kept, HELD 1, no header taken until HOLD
       is written 0); an INPUT write already held by the port when rst_n
       falls
   * - ``+test=reset_csr +hold``
     - rst_csr_n alone while held, at both clk phases (HOLD cleared, the
       input resumes); both resets together

Besides these, a checker runs in every clk cycle of every run. It keeps its
own copy of HOLD, the input's boundary and the count of open windows from the
ports, and fails when sr_tready is high at a boundary while HOLD is 1, when
it is low in the first cycle without HOLD once every window is sent, when a
STATUS read gives a HELD that differs from its own for the cycle the read
samples, and when more than three windows are open. The model takes HOLD too
(``InputHold`` and ``hold_split`` in the patched model, with five tests). The
sustained workload runs with HOLD at 0 and gives 68.68 rows per 1,000 cycles,
as in revision 1.

Revision 3
----------

Revision 3's bench is revision 2's with the patch in eco/rev3/tb.patch, written
from the revision 3 text of the interface description (Output stall flag).
It keeps every test of revision 2. Two things change in them: the ID that the
bench and the four-state check expect (0x504f4103), and STATUS bit 3 in the
checks where a test's own traffic can stall the consensus stream. There the
bench expects bit 3 as its own model of STALLED has it (below):

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Run
     - Check
     - Why bit 3 can be 1
   * - ``test=registers``
     - STATUS polled during the small case (bit 3 left out of this check,
       the model still compares it)
     - the case runs with random cn_tready
   * - ``test=registers``
     - STATUS after the small case, after clk_csr_en low twice, after the
       counter clear, after the fault clear, after clk_csr_en high twice
     - no rst_n or CLEAR_STALLED comes between the case and these reads
   * - ``test=reset_csr``
     - STATUS after the window
     - rst_csr_n keeps STALLED

With ``+seed=1`` the small case stalls no beat in either run, so these checks
expect what revision 2 did. Seeds 5 and 6 stall it, and the checks then
expect bit 3 set. Every other STATUS check follows an rst_n.

Stall tests
~~~~~~~~~~~

The stall tests run after the hold tests of three runs, selected by
``+stall``, so the bench keeps twelve runs. Most of them use a case that the
bench builds itself: windows of one 96-base subread. Such a window's
consensus is the subread itself, a packet of four beats, so the bench can
hold a packet at its header and take its beats in chosen cycles. W is the
clk_csr edge at which a CONTROL write takes effect, as in the interface
description.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - Stall tests
   * - ``+test=registers +hold +stall``
     - A clear with no stall near it. Packets taken in the first cycle they
       are offered leave STALLED at 0. One stalled beat sets it, and it holds
       for 200 cycles, to the end of the case, and through CONTROL bits 0
       and 1 and a STATUS write. Then one held packet for each CLEAR_STALLED
       write: the last stall at W, W+1, W+2 (the set and the pulse at one
       edge, the set wins) and W+3, with STATUS read at W+4; a read at W+2,
       which still returns 1; the first stall after the clear at W+3; one
       stall at a clk_csr edge and one between two, each with a read at the
       clk_csr edge before it and after it; csr_wstrb[0] low; a clear that
       waits behind an earlier write's response held back by csr_bready,
       with the stall at W+1 and at W+2; all three commands in one write with
       a phase fault standing. The edges at which a released packet offers
       its beats are measured first, so each stall falls on an offered beat.
       Last, the small case and the stall case under heavy random
       backpressure, with random STATUS reads and CONTROL writes of bits 1
       and 2. The run fails unless some clear acted and some met a stall. In
       the sign-off's run it made 523 reads, 15 clears that acted and 22 that
       met a stall.
   * - ``+test=reset_core +hold +stall``
     - rst_n alone with a consensus packet stalled after its header and a
       subread beat waiting. The first access after it, a STATUS read, gives
       STALLED 0. Packets taken at once keep it 0, and one stalled beat sets
       it again. A SCORING write whose address and data the port holds when
       rst_n falls takes effect inside rst_n, answers OKAY and is the value
       of the first read after it. SCORING held a value that changes the
       small case before that write, and the small case then passes, so the
       window used the written value. A write offered while rst_n is
       asserted is taken only after the release, and one whose data was
       taken before rst_n and address offered during it completes.
   * - ``+test=reset_csr +hold +stall``
     - rst_csr_n alone with a window in progress and a write in flight. The
       first access, a STATUS read in master cycle 1, gives STALLED 1. A
       CLEAR_STALLED write as the first access after rst_csr_n is taken in
       master cycle 1 and clears. A packet stalled and sent while rst_csr_n
       is asserted reads as STALLED 1 after it. rst_csr_n asserted in the
       cycle that begins at W-2 or W-1 of a CLEAR_STALLED write loses the
       command, and in the cycle that begins at W or W+1 the clear completes.
       Last, both resets together, after which STATUS reads 0.

The per-cycle checker keeps its own STALLED from the ports. It sets the flag
at every clk edge at which cn_tvalid is high and cn_tready low, clears it at
rst_n and at edge W+2 of a CONTROL write with csr_wstrb[0] and bit 2 set
unless that edge stalls, and fails when a STATUS read returns a bit 3 that
differs from its own for the cycle that the read samples. It takes W from the
handshakes: the clk_csr edge that ends the cycle after the one in which the
port holds both address and data, or the later edge at which an earlier
response waiting for csr_bready is taken. It also fails when csr_bvalid rises
in any other cycle, for every write of every run. So every STATUS read of
every run is checked against the flag, and rst_csr_n asserted after W, which
hides csr_bvalid, still leaves the command in the model.

The sustained workload stalls no beat and still gives 68.68 rows per 1,000
cycles (``test=workload``). All twelve runs pass in the simulator, and the
three stall runs also with seeds 2 to 12. The sign-off's function checks on
revision 3's configuration (bench, coverage and mutants) pass: the twelve
runs take 7.9 s together, coverage reaches 99.33% of lines (1,770 of 1,782)
and 98.24% of branches (781 of 795), with every line and branch of the new
logic covered, and the mutants are 28 of 30 caught (93.3%) and 19 of 20 in
control logic (95%). The survivors are revision 2's three, and none of the
drawn mutants lies in the new logic. Two further draws were run for review.
The one of ``--seed 2`` puts one mutant in the new logic (the clear pulse
inverted where it clears STALLED), which ``test=reset_core`` catches, and
passes both bars (26 of 30, 19 of 20). The one of ``--seed 3`` catches 23 of
30, below the bar of 26. Its seven survivors are all in revision 1's lane
array, prefix network, sequencer and score saturation, which revision 3 does
not change.

Fault injection
~~~~~~~~~~~~~~~

Each new check was seen to fail on wrong copies of the patched RTL, run
outside the repository through the three stall runs. The per-cycle checker
caught every fault of the stall flag first. A second pass with its bit 3
comparison taken out shows the test's own check that catches each of them.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Fault
     - Caught by (checker aside)
   * - ID left at 0x504f4102
     - ID reads in ``test=registers`` and ``test=reset_csr``, four-state check
   * - the pulse wins over a stall at the same edge
     - stall at W+2, read at W+4
   * - STALLED set one edge late
     - stall at W+1, read at W+4
   * - the pulse one cycle late, or in both cycles of the level
     - stall at W+2, read at W+4
   * - the pulse one cycle early (not registered)
     - stall at W+1, read at W+4
   * - command taken with csr_wstrb[0] low
     - the csr_wstrb[0] low case
   * - STALLED cleared by CONTROL bit 1
     - the clear with no stall near it; the first access after rst_csr_n
   * - STALLED does not hold
     - the read after one stalled beat; the read after rst_csr_n
   * - STALLED set by a beat taken at once
     - STATUS after the small case (a changed expectation); packets taken at
       once after rst_n
   * - STALLED not cleared by rst_n
     - STATUS reset value; first read after rst_n
   * - STALLED cleared by rst_csr_n
     - first read after rst_csr_n
   * - stalls not recorded while rst_csr_n is asserted
     - the packet stalled and sent during rst_csr_n
   * - pulse lost when rst_csr_n is asserted after W
     - rst_csr_n in the cycle that begins at W
   * - a held write taking effect while an earlier response waits
     - the clear behind a waiting response
   * - a held write waiting for the end of rst_n
     - the csr_bvalid check of the checker
   * - a SCORING write not acting while rst_n is asserted
     - the first read after the SCORING write held across rst_n
   * - the port dropping a held write at rst_n
     - the locked write across rst_n (watchdog); without it, the write with
       its data taken before rst_n
   * - the port taking a write while rst_n is asserted
     - the port rule on the readies; without it, the write offered during
       rst_n

Datapath mutants (release 1.4.1)
--------------------------------

The sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and ``--seed N`` draws another set from the same RTL. Its own
draw catches 28 of 30, but the draw of seed 3 caught 23, with all seven
survivors in the lane array, the prefix network, the sequencer and the
score saturation. The draws of seeds 1 to 8 on release 1.0.1's RTL
(``signoff run signoff/brayer_poa.toml --only mutants --seed N``), and the
sign-off's own draw beside them, were run; each survivor's line was read,
and cases were written that carry the changed value to a port. None of the
eight seeded draws shares a mutant with the sign-off's own draw. The project
has no mutant runner of its own: the draws are the sign-off's check.

The bench sees only the consensus beats and the event counters, so a score
that changes must change a path, and the path must change the graph.
Most windows therefore align a copy of the template after the edited
subread, and the node count after each fusion enters the ROWS counter,
which the bench checks exactly.

Datapath cases
~~~~~~~~~~~~~~

``model/gen_datapath_cases.py`` writes two case files,
``tests/cases/datapath_lanes`` and ``tests/cases/datapath_scores``, from
fixed seeds. Each is a ``saturation.in.hex`` and ``saturation.out.hex``,
because the bench takes only its own run names from a case folder: it plays
them with ``+test=saturation +cases=FOLDER``, with light backpressure and a
budget of 120,000 cycles. Each window is built by a function of the
generator from a seed of its own. A seed was kept where the window's result
depends on the lane, bit or path that the function aims at, which a run of
the changed RTL showed. ``tests/model/test_datapath_cases.py`` checks that
the files are up to date and that each window reaches its aim in the model.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Windows
     - What they reach
   * - ``datapath_lanes``: insertion sweep
     - clean insertions of 1 or 3 bases from lanes 4, 5 and 10 of a band at
       offset 0, with open - extend odd, and under a large match reward
   * - ``datapath_lanes``: end gaps
     - an insertion in lane 27 and a two-node deletion in lane 28 of the
       band that the end of the read clamps, with match 0, so every score
       there is negative
   * - ``datapath_lanes``: start, end and any edits
     - random templates with one or two edits (insertion, deletion,
       substitution, leading deletions, leading insertions, a shorter end)
       near the start of the band, near its end or anywhere, under one of
       four kinds of scoring; they reach deletions extended in lanes 18 and
       28, leading deletions whose E sets bit 3, open and extend within 2 in
       lane 6, two predecessors compared in lane 22, an insertion run from
       lane 1 past lane 7, a group 0 maximum with bit 13 set and a start
       row score in lane 20
   * - ``datapath_lanes``: long insertion
     - 7 to 9 inserted bases from lane 8, so that lane 15 takes its
       insertion from the first lanes of the second group
   * - ``datapath_lanes``: two end nodes
     - a second end node from a subread that ends early or changes a base,
       then subreads of 7 and 10 bases, whose end cells lie in lanes 7 and
       10 of both end nodes' rows
   * - ``datapath_lanes``: start weight
     - a subread that starts at node 11, so that the start row of that node
       is the thirteenth entry of the predecessor queue
   * - ``datapath_scores``: far start row
     - a start weight on a node near the end of a 219-base template, under
       gap penalties that put its whole start row below the minimum
   * - ``datapath_scores``: short subread
     - a 3-base subread against a chain of 179 nodes with open equal to
       extend, whose end cell in lane 3 lies below the minimum (band miss)
   * - ``datapath_scores``: deep insertion
     - a region of 255-point mismatches, an anchor and a clean insertion,
       with scoring solved so that the traceback's gap value passes exactly
       -32752 inside the insertion run
   * - ``datapath_scores``: dropped first packet
     - a window whose first packet has length 0, followed by a SCORING write;
       the window must keep the scoring of its first header
   * - ``datapath_scores``: edge weights
     - 253 copies of one subread, which count a node word's in-edge to 253,
       and 255 copies behind another first base, which count an edge word's
       in-edge to 255, neither saturating

The two runs are ``[[extra_bench]]`` entries in the sign-off configurations
of release 1.0.1, revision 2, the spare-cell base and revision 3, with each
design's own bench file. They count for coverage and mutants, but not at a
release, and the design's own bench already has the twelve runs that a bench
may have. The runs take 28,000 and 61,600 cycles, 0.5 and 1.2 s of wall
time in the mutant check's build of the bench, beside 4.8 s for the twelve
runs in the bench check of release 1.0.1's sign-off run below.

Draws before and after
~~~~~~~~~~~~~~~~~~~~~~

Each figure is the sign-off's mutant check on release 1.0.1's configuration
(``--only mutants``, ``-j 2``), before the datapath cases and with them. The
draws are the same mutants in both runs, since the RTL did not change.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Draw (``--seed``)
     - All, before
     - Control, before
     - All, after
     - Control, after
   * - 1
     - 25 of 30
     - 19 of 20
     - 29 of 30
     - 19 of 20
   * - 2
     - 26 of 30
     - 19 of 20
     - 29 of 30
     - 19 of 20
   * - 3
     - 23 of 30
     - 20 of 20
     - 29 of 30
     - 20 of 20
   * - 4
     - 29 of 30
     - 18 of 20
     - 29 of 30
     - 18 of 20
   * - 5
     - 28 of 30
     - 18 of 20
     - 29 of 30
     - 19 of 20
   * - 6
     - 24 of 30
     - 16 of 20
     - 28 of 30
     - 17 of 20
   * - 7
     - 26 of 30
     - 15 of 20
     - 29 of 30
     - 15 of 20
   * - 8
     - 24 of 30
     - 17 of 20
     - 26 of 30
     - 16 of 20
   * - sign-off's own (no seed)
     - 28 of 30
     - 18 of 20
     - 28 of 30
     - 18 of 20

Seed 8's control figure drops by one because mutant 102 (``poa_consensus.sv:266``,
the consensus start condition held high for ``received_held``), which the
first run proved equivalent, ran out of its proof time in the second and
counts as a survivor. The draws of seeds 1 to 5, 7 and 8 ran before the
window with a dropped first packet joined ``datapath_scores``; each of their
remaining survivors was then run alone with both final case files, and
none was caught. Seed 6 ran with the final files.

Counted by the design's own bench alone, as at a release, every draw keeps
its figure from before, so at a release the draw of seed 3 would still
catch only 23 of 30. The cases count there only as runs of the design's own
bench, which has its twelve runs already.

Survivors and their answers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every survivor of the eight draws before the new cases, by draw and number
as in ``mutants/mutants.csv``. "Killed" names the case that fails on the
changed RTL, or the stress bench (below) for three survivors that no case
file can reach, "equivalent" a proof of the equivalence checker against the
original RTL (the tools page, section Mutants), and "listed" the reason why no test
reaches the change. The equivalence checker compares the SRAM macros at
their pins, with their read data free, so a survivor whose change shows at
those pins (a read enable, a macro clock, an idle read or the data written)
cannot be proved equivalent and stays listed. Where a listed survivor's
reason says that the change reaches no used value, the answer also gives
the checker's result for it. A difference found with the read data free
leaves such a survivor listed, since it may need read data that the macros
never return.

.. list-table::
   :header-rows: 1
   :widths: 9 17 34 40

   * - Draw / number
     - Unit and line
     - Change
     - Answer
   * - 1 / 9
     - ``poa_update.sv:306``
     - u_update.succ_word[40] stuck at 1 in 'succ_word.weight0 == 8'd255'
     - killed by ``datapath_scores``: a node-word in-edge counted to 253 (weight 251 read as saturated)
   * - 1 / 19
     - ``poa_pkg.sv:84``
     - bit 4 of a constant inverted in 'value == SCORE_MIN'
     - killed by ``datapath_scores``: a traceback gap value of -32752
   * - 1 / 23
     - ``poa_trace_mem.sv:14``
     - u_trace_mem.ce stuck at 1 at pin ce_in of u_trace_mem.g_macro[1].u_macro
     - listed: every reader of these macros takes the read data in the cycle after its own request, before a further read can change it, so reads in other cycles change no value that is used. The change is seen at the macros' pins, where the equivalence checker compares them, so the checker cannot prove it equivalent
   * - 1 / 25
     - ``poa_realign.sv:160``
     - u_lanes.u_realign.g_output[19].shifted[30] stuck at 0 in 'group_start[COPY] ? SCORE_MIN : shifted[31:16]'
     - killed by ``datapath_lanes``: end edits, seed 8: a deletion extended in lane 18 with a negative E
   * - 1 / 29
     - ``poa_lane.sv:162``
     - u_lanes.g_group[0].u_group.g_lane[0].u_lane.open_extend[0] stuck at 0 in 'key + {9'd0, open_extend}'
     - killed by ``datapath_lanes``: an insertion from lane 4 with open - extend = 3
   * - 1 / 100 (control)
     - ``poa_reset_sync.sv:30``
     - u_clocking.u_csr_reset.test_arm stuck at 0
     - equivalent with test_mode at 0: proved by the equivalence checker in 36 s, with the arm held at 0 in all three synchronizers; the arm acts only in test mode, which the gate-level scan checks cover
   * - 2 / 7
     - ``poa_realign.sv:147``
     - u_lanes.u_realign.g_output[22].min_q stuck at 0
     - killed by ``datapath_scores``: a start row below the minimum at band offset 143
   * - 2 / 22
     - ``poa_trace_mem.sv:14``
     - u_lanes.g_group[0].u_group.u_gate_candidate.clk inverted at pin clk of u_trace_mem.g_macro[0].u_macro
     - listed: the macro samples its inputs at the falling edge, after they settle from the rising edge, so without delays it writes the same words and returns each read earlier; the traceback macros are never read in two cycles in a row, so every read is still on the port when it is used. The change is seen at the macros' pins, where the equivalence checker compares them, so the checker cannot prove it equivalent
   * - 2 / 25
     - ``poa_update.sv:310``
     - bit 0 of a constant inverted in 'chain_word.weight1 == 8'd255'
     - killed by ``datapath_scores``: an edge-word in-edge counted to 255
   * - 2 / 31
     - ``poa_lane.sv:147``
     - '(best_d != SCORE_MIN) || (best_e != SCORE_MIN)' inverted
     - killed by ``datapath_lanes``: an insertion from lane 5
   * - 2 / 103 (control)
     - ``poa_consensus.sv:410``
     - u_consensus.load_node stuck at 1 as the condition of 'if (load_node) begin'
     - listed: the node table read data changes only at the consensus unit's own reads in its phase, and the loads take the same word, so the field holds its value wherever a start operation reads it. Not equivalent: the equivalence checker, with the macros' read data free, finds a difference at addr_in[7] of score macro 0 in frame 212 (165 s)
   * - 3 / 0
     - ``poa_realign.sv:160``
     - u_lanes.u_realign.g_output[29].g_e.e_next[14] stuck at 0
     - killed by ``datapath_lanes``: end edits, seed 69: a deletion extended in lane 28 with a negative E
   * - 3 / 1
     - ``poa_prefix_max.sv:92``
     - u_lanes.u_prefix_max.g_group[0].g_prefix[7].g_local.local_valid_q stuck at 0
     - killed by ``datapath_lanes``: three inserted bases into lanes 5 to 7
   * - 3 / 7
     - ``poa_lane_group.sv:224``
     - bit 7 of '{16{end_select[a]}} & final_h[a]' stuck at 0
     - killed by ``datapath_lanes``: two end nodes and an end cell in lane 7
   * - 3 / 11
     - ``poa_sequencer.sv:533``
     - u_sequencer.pred_queue_start[12] stuck at 0 in 'pred_queue_start[pred_read_pointer]'
     - killed by ``datapath_lanes``: a start row as the thirteenth queue entry
   * - 3 / 17
     - ``poa_pkg.sv:90``
     - 'sum < 19'(SCORE_MIN)' stuck at 0 as the condition of 'if (sum > 19'(SCORE_MAX)) begin'
     - equivalent: proved by the equivalence checker in 18 s (sum is never below the minimum, since extend is not negative)
   * - 3 / 26
     - ``poa_prefix_max.sv:83``
     - u_lanes.u_prefix_max.g_group[0].g_prefix[8].winner[1] stuck at 0 in '{17{winner[a]}} & group_key[a]'
     - killed by ``datapath_lanes``: start edits, seed 1201: an insertion run from lane 1 past lane 7
   * - 3 / 27
     - ``poa_prefix_max.sv:92``
     - u_lanes.u_prefix_max.g_group[1].g_prefix[3].g_local.local_max_q[11] stuck at 0
     - killed by ``datapath_lanes``: an insertion into lane 11 under large scores
   * - 4 / 9
     - ``poa_walker.sv:218``
     - u_walker.decide_node stuck at 1 in '(state == NODE_REQUEST) || decide_node'
     - listed: the walker then also reads the table in traceback cycles that the graph update leaves free; each reader takes the data in the cycle after its own request, and the walker's state machine does not look at its request. The change is seen at the macros' pins, where the equivalence checker compares them, so the checker cannot prove it equivalent
   * - 4 / 101 (control)
     - ``poa_consensus.sv:420``
     - u_consensus.load_edge inverted as the condition of 'if (load_edge) begin'
     - listed: the edge word stays on the read port from its load until its second edge is taken, so the field holds the same value when it is used. Not equivalent: the equivalence checker, with the macros' read data free, finds a difference at addr_in[7] of score macro 0 in frame 214 (165 s)
   * - 4 / 103 (control)
     - ``poa_walker.sv:186``
     - 'column == 9'd0' stuck at 0
     - listed: a cell of column 0 never has a diagonal or insertion move in the rows that the lane array writes (its diagonal candidate is the minimum, and column 0 takes no insertion), so the guard acts only on a corrupted score memory. Not equivalent: the equivalence checker, with the macros' read data free, finds a difference at ce_in of score macro 0 in frame 1574 (675 s)
   * - 5 / 18
     - ``poa_reset_sync.sv:30``
     - u_clocking.u_core_reset.reset_in_n inverted in 'test_mode & reset_in_n'
     - equivalent with test_mode at 0: proved by the equivalence checker in 37 s, with the inverted port in all three synchronizers; the arm acts only in test mode, which the gate-level scan checks cover
   * - 5 / 24
     - ``poa_lane.sv:95``
     - bit 1 of 'gap_a ^ gap_b' inverted
     - killed by ``datapath_lanes``: start edits, seed 667: open and extend within 2 in lane 6
   * - 5 / 95 (control)
     - ``poa_window.sv:256``
     - 'node_count == 9'd0' inverted
     - listed: the parameters are then loaded at the window's second kept subread instead of its first; both carry the parameters of the window's first header, the first subread only builds the chain, and the constants reload within three cycles, before the 34-cycle scale division lets the rows start (the equivalence checker gave no answer in 768 s)
   * - 5 / 103 (control)
     - ``poa_update.sv:565``
     - u_update.succ_valid stuck at 0 in 'stopped <= 1'b1;'
     - killed by ``datapath_scores``: a fusion stopped at the node limit
   * - 6 / 2
     - ``poa_pkg.sv:90``
     - bit 8 of a constant inverted in 'if (sum > 19'(SCORE_MAX)) begin'
     - listed: gap + extend passes the maximum only where the previous gap value of an insertion run would lie above it, which no row holds; where the sum is not used, it is not seen (the equivalence checker gave no answer in 780 s)
   * - 6 / 4
     - ``poa_lane.sv:78``
     - bit 2 of a constant inverted in '(open_sum[16] && !open_sum[15]) ? SCORE_MIN : open_sum[15:0]'
     - killed by ``datapath_scores``: a 3-base subread whose end cell lies below the minimum
   * - 6 / 7
     - ``poa_lane_group.sv:224``
     - u_lanes.g_group[1].u_group.end_select[2] inverted in '{16{end_select[a]}} & final_h[a]'
     - killed by ``datapath_lanes``: two end nodes and an end cell in lane 10
   * - 6 / 9
     - ``poa_realign.sv:95``
     - u_lanes.u_realign.level[19475] stuck at 0 in 'group_shift[COPY][b] ? level[b + 1][m + 2 \*\* b] : level[b + 1][m]'
     - killed by ``datapath_lanes``: start edits, seed 40: leading deletions
   * - 6 / 13
     - ``poa_prefix_max.sv:201``
     - u_lanes.u_prefix_max.g_lane[27].g_merge.prefix_max_q[4] stuck at 0
     - killed by ``datapath_lanes``: an insertion into lane 27
   * - 6 / 15
     - ``poa_lane_constants.sv:61``
     - u_lanes.u_constants.params_used[0] stuck at 0
     - listed: the constants then reload in every cycle; they reload from the registered parameters whenever these differ from the copy they were made from, so any other reload loads the same values (for params_used[0] held at 0 the equivalence checker gave no answer in 784 s, and for stale held at 1, draw 8's number 15, in 653 s)
   * - 6 / 90 (control)
     - ``poa_consensus_out.sv:66``
     - 'in_valid && (!main_free || spare_valid)' stuck at 1
     - listed: the spare register also loads in cycles without a beat, so it changes only when a beat waits in it, none comes, and in_data, which is the score macros' read data, changes. While a beat waits in the spare entry the consensus unit issues no read, and the next window reaches the score macros only after the packet's last beat is taken, so the read data holds. The stress runs hold beats for 2,000 to 4,000 cycles at headers, inside packets and at last beats, and the mutant passes them (draw 6 with the stress bench, and a copy of the RTL with the change). The equivalence checker, with the macros' read data free, finds a difference at cn_tdata in frame 298
   * - 6 / 94 (control)
     - ``poa_subread_in.sv:136``
     - 'header_take & header_first' stuck at 1 as the condition of 'window_params <= scoring;'
     - killed by ``datapath_scores``: a SCORING write after a dropped first packet
   * - 6 / 97 (control)
     - ``poa_sequencer.sv:444``
     - 'offset_token.kind == TOKEN_PRED' stuck at 1
     - listed: start_after is set only in predecessor tokens, and the offset pipeline copies each token whole from reset on, so the kind test is redundant (the equivalence checker gave no answer in 792 s)
   * - 6 / 98 (control)
     - ``poa_consensus.sv:525``
     - 'stage2_valid && stage2_kind != OP_FINISH && candidate_wins' stuck at 0 as the condition of 'if (stage2_valid && stage2_kind != OP_FINISH && candidate_wins) begin'
     - listed: the linked flag of an entry is written to the score macros and read back only by an assertion of the backward pass. The change is seen at the macros' pins, where the equivalence checker compares them, so the checker cannot prove it equivalent
   * - 7 / 0
     - ``poa_csr.sv:117``
     - '!b_valid_q | csr_bready' stuck at 1
     - killed by the stress bench: a write whose address and data are taken while the response of the write before it is held back takes effect at once, so awready rises before that response is taken (``test=port``, and every stall run)
   * - 7 / 2
     - ``poa_prefix_max.sv:83``
     - bit 13 of 'value | ({17{winner[a]}} & group_key[a])' stuck at 0 in 'value | ({17{winner[a]}} & group_key[a])'
     - killed by ``datapath_lanes``: any edits, seed 1959: the group 0 maximum with bit 13 set
   * - 7 / 14
     - ``poa_realign.sv:128``
     - bit 15 of 'start_a ^ start_b' inverted
     - killed by ``datapath_lanes``: any edits, seed 41: a start row score in lane 20
   * - 7 / 25
     - ``poa_lane.sv:118``
     - u_lanes.g_group[2].u_group.g_lane[6].u_lane.candidate_d[12] stuck at 0 in '$signed(candidate_d) > $signed(best_d)'
     - killed by ``datapath_lanes``: end edits, seed 873: two predecessors in lane 22
   * - 7 / 96 (control)
     - ``poa_csr.sv:168``
     - u_csr.write_fire stuck at 1 as the condition of 'end else if (write_fire) begin'
     - killed by the stress bench: bresp follows the address of a write taken while the response of the write before it is held back (``test=port``, and every stall run)
   * - 7 / 101 (control)
     - ``poa_sequencer.sv:334``
     - u_sequencer.fetch_start stuck at 1 as the condition of 'if (fetch_start) begin'
     - listed: the start row of a node with two or more in-edges is taken from the next node's word; a path that leaves through a start row fuses into the same nodes, edges and weights as one that reaches the node through leading deletions, so only a saturated score could show it, which no case within the bench time reaches
   * - 7 / 105 (control)
     - ``poa_consensus.sv:449``
     - bit 0 of a constant inverted in 'previous_valid <= 1'b0;'
     - listed: the first node of the topological order has no in-edge, and its start operation reads no entry, so the flag is not used before the first finish sets it. Not equivalent: the equivalence checker, with the macros' read data free, finds a difference at ce_in of score macro 0 in frame 1630 (143 s)
   * - 7 / 108 (control)
     - ``poa_consensus.sv:447``
     - the value after 'previous_valid <= 1'b0;' stuck at 1 in 'previous_valid <= 1'b0;'
     - listed: the first node of the topological order has no in-edge, and its start operation reads no entry, so the flag is not used before the first finish sets it (the equivalence checker gave no answer in 754 s)
   * - 7 / 112 (control)
     - ``poa_walker.sv:220``
     - u_walker.edge_req stuck at 1
     - listed: the walker then also reads the table in traceback cycles that the graph update leaves free; each reader takes the data in the cycle after its own request, and the walker's state machine does not look at its request. The change is seen at the macros' pins, where the equivalence checker compares them, so the checker cannot prove it equivalent
   * - 8 / 6
     - ``poa_prefix_max.sv:83``
     - bit 7 of 'value | ({17{winner[a]}} & group_key[a])' stuck at 0
     - killed by ``datapath_lanes``: an insertion run from lane 8 to lane 15
   * - 8 / 8
     - ``poa_csr.sv:126``
     - u_csr.scoring[17] stuck at 0 in 'write_strobe[i] ? write_data[8\*i +: 8] : scoring[8\*i +: 8]'
     - killed by the stress bench: a write with the gap open strobe low over an open value whose bit 1 is set, and which extend does not raise, read back (``test=port``; ``test=stall +case=random`` also catches it, in a SCORING record written in byte groups)
   * - 8 / 15
     - ``poa_lane_constants.sv:39``
     - u_lanes.u_constants.stale stuck at 1
     - listed: the constants then reload in every cycle; they reload from the registered parameters whenever these differ from the copy they were made from, so any other reload loads the same values (for stale held at 1 the equivalence checker gave no answer in 653 s)
   * - 8 / 18
     - ``poa_score_mem.sv:14``
     - u_score_mem.ce stuck at 1 at pin ce_in of u_score_mem.g_macro[2].u_macro
     - listed: every reader of these macros takes the read data in the cycle after its own request, before a further read can change it, so reads in other cycles change no value that is used. The change is seen at the macros' pins, where the equivalence checker compares them, so the checker cannot prove it equivalent
   * - 8 / 27
     - ``poa_consensus.sv:560``
     - u_consensus.end_total[17] stuck at 0
     - listed: a path has at most 255 edges of weight 255 and end weights of at most 31, so a total stays below 2^17. Not equivalent: the equivalence checker, with the macros' read data free, finds a difference at addr_in[6] of traceback macro 0 in frame 874 (245 s)
   * - 8 / 28
     - ``poa_lane.sv:95``
     - u_lanes.g_group[3].u_group.g_lane[0].u_lane.gap_b[5] inverted in 'gap_a ^ gap_b'
     - killed by ``datapath_lanes``: a deletion in lane 27 with open and extend within 32
   * - 8 / 98 (control)
     - ``poa_subread_in.sv:187``
     - 'base_take && !drop' stuck at 1 in 'base_take && !drop && write_select == 1'(b)'
     - listed: word 7 is written only while beat 7 is awaited, the beat writes it again when it comes, and a packet that ends before it is dropped. Not equivalent: the equivalence checker, with the macros' read data free, finds a difference at wd_in[1] of the node table in frame 690 (672 s)
   * - 8 / 105 (control)
     - ``poa_lane_array.sv:212``
     - u_lanes.g_group[0].u_group.rst_n stuck at 1 in 'if (!rst_n) begin'
     - listed: the synchronized reset lasts at least two cycles and read_valid is cleared in the first, so realign_valid is 0 from the second (the equivalence checker gave no answer in 764 s)
   * - 8 / 106 (control)
     - ``poa_window.sv:338``
     - u_window.divide_last stuck at 1 as the condition of 'if (divide_second) begin'
     - listed: the scale factors are then written in every cycle of a division with the partial quotient and after it with the final one; the sequencer takes scale_f at the start of the rows and the walker and update use them after it, when both divisions are done. Not equivalent: the equivalence checker, with the macros' read data free, finds a difference at wd_in[8] of the node table in frame 3896 (631 s)

With the new runs, the sign-off's function checks pass on release 1.0.1's
configuration and on those of revisions 2 and 3 (``signoff run CONFIG --only
lock,design,bench,coverage,mutants -j 4``, each design's own draw):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 14 14

   * - Configuration
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - release 1.0.1
     - 99.32% (1,745 of 1,757)
     - 98.34% (770 of 783)
     - 28 of 30
     - 18 of 20
   * - revision 2
     - 99.32% (1,758 of 1,770)
     - 98.36% (778 of 791)
     - 28 of 30
     - 19 of 20
   * - revision 3
     - 99.33% (1,770 of 1,782)
     - 98.37% (782 of 795)
     - 28 of 30
     - 19 of 20

By the design's own bench alone, as at a release, coverage stays at 99.3% of
lines and 98.2% of branches in all three. The spare-cell base's
configuration has the same entry and was not run, since it shares revision
2's design and bench.

The sign-off's own draw keeps its four survivors of release 1.0: a reset
value of a sequencer datapath register, the walker's node-table request
held high (as draw 4's number 9), the consensus length's trace-begin
condition held high and the update's build-length load condition.

Stress bench (release 1.5)
--------------------------

Four survivors of the draws above stayed listed because the locked bench
never drives their case. Its AXI4-Lite master takes each write response
before it offers the next write, it writes SCORING with all four strobes,
and it holds the consensus stream for at most 60 cycles. The stress bench,
``tb/brayer_poa_stress_tb.sv`` (top ``brayer_poa_stress_tb``), drives these
cases. It was written from the interface specification and the case files,
not from the RTL. It reads neither the ID value nor address 0x00c, so the
same file runs on release 1.0.1 and on the patched sources of revisions 2
and 3. Clocks, clk_csr_en and the drive and sample points are as in the
locked bench. Both resets are held for the first 19 clk cycles and released
together.

Its AXI4-Lite master works each of the five channels from its own queue, so
a write's address and data, and further writes and reads, are offered while
an earlier response is held back. Each response has its own hold, counted in
master cycles from the first cycle in which its valid is seen, and bready
and rready are random while no response waits.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - What it does
   * - ``test=port``
     - A write to an unmapped address whose response is held for 90 master
       cycles, with two SCORING writes and a CONTROL write offered behind it,
       and two SCORING reads, the first held for 80 cycles. A SCORING read
       held for 100 cycles while a write to SCORING takes effect. A write
       address 40 cycles ahead of its data and a write data 50 cycles ahead
       of its address, each behind a response held for 60 cycles. Then every
       strobe pattern on SCORING over six starting values (all ones, all
       zeros, 0x55aa55aa, 0xaa55aa55, 0x3cc3a50f and a random word), each
       read back, and 400 random overlapping reads and writes with responses
       held for up to 150 cycles. Last, the small case with register traffic
       beside it.
   * - ``test=stall +case=NAME``
     - The case with one long stall of 2,000 to 4,000 cycles per packet,
       taking in turn a header, a beat inside a packet and a last beat (a
       one-beat packet is held at its header). Once each place has had one,
       every fourth packet instead holds each of its beats for 100 to 400
       cycles. cn_tready is random outside the stalls, and the subreads of
       the following windows keep coming. Each SCORING record is written in
       one to four writes of random byte strobes, with the gap open byte in
       the last one, so the raise of open to extend acts as in one full
       write, and then read back. Beside the case run reads of every
       register and writes that change nothing (read-only and unmapped
       addresses, CONTROL with no command bit, SCORING with no strobe), with
       responses held for up to 120 cycles. It runs on ``workload``,
       ``random`` and ``lengths``.

The runs take 27,000 (``test=port``), 90,000 (``workload``), 105,000
(``random``) and 31,000 (``lengths``) clk cycles, 2.4 s of wall time
together in the coverage check's build of the bench.

Checks
~~~~~~

A checker keeps its own model of the AXI4-Lite port from the handshakes at
the ports and compares the port with it at every master clock edge. The
model holds one write and one read. A write takes effect at the edge after
its address and data are both held, or, when an earlier response still
waits, at the edge that takes that response. The read is answered from the
edge that takes its address, with the value before any write that takes
effect at that edge. In every master cycle:

- awready and wready are high exactly when the port holds no write address
  and no write data, so no write is taken while one is held.
- bvalid is high exactly while a response is owed, and bresp is OKAY for
  CONTROL and SCORING and SLVERR for every other address.
- arready is high exactly while no read response is owed, so no read is
  taken while a response waits.
- rvalid is high exactly while a read response is owed, rresp is OKAY for a
  mapped address and SLVERR otherwise, and rdata holds while it waits. Reads
  of SCORING return the model's value, computed from the byte strobes and
  the raise of open to extend, CONTROL and unmapped addresses return 0, and
  STATUS has PHASE_FAULT and bits 31:4 at 0. ID and the counters are only
  held to their first value.

No response valid may rise between the release of the resets and the first
request, and the three readies must be high within 40 cycles of the
release.

On the consensus stream, a beat that waits must keep cn_tvalid high and
cn_tdata and cn_tlast unchanged for as long as it waits, and every beat
taken must equal the case's expected beat. After the last expected beat
cn_tready stays high for 64 cycles, so an extra beat fails the run. After
the case, WINDOWS must equal the packet count, ROWS the model's row count
and DROPPED the number of input packets whose length or beat count is out
of range.

A run also fails unless it reached what it aims at. ``test=port`` must see
write addresses and data taken while a response waits, a write and a read
offered while the port is full, a write in effect at the edge that takes a
waiting response with a different response code, a SCORING write in effect
under a waiting SCORING read, write and read responses held for 50 master
cycles or more, and every strobe pattern on SCORING. A stall run must hold
some header, some beat inside a packet and some last beat for 1,500 cycles
or more. Watchdogs end a run after 400,000 cycles, or after 20,000 cycles
with no transfer on either stream.

Where it runs
~~~~~~~~~~~~~

The four runs are an ``[[extra_bench]]`` entry in the sign-off
configurations of release 1.0.1, revision 2, the spare-cell base and
revision 3, each with the bench file of its own sources. They count for
coverage and mutants, but not at a release. The sign-off's bench check runs
only the design's own bench, so the stress runs were checked through the
coverage check (``signoff run CONFIG --only lock,design,bench,coverage
-j 4``). All four runs pass on each of the four configurations, and line and
branch coverage are as before (99.32% and 98.34% for release 1.0.1, 99.32%
and 98.36% for revision 2 and the spare-cell base, 99.33% and 98.37% for
revision 3). The runs also pass in the simulator on release 1.0.1 and
revisions 2 and 3.

Fault injection
~~~~~~~~~~~~~~~

Each check was seen to fail on a copy of the RTL with one fault, built
outside the repository and run through the four runs. The first four
faults are the changes of the listed survivors.

.. list-table::
   :header-rows: 1
   :widths: 44 40 16

   * - Fault
     - First failing check
     - Runs failing
   * - a write in effect while a response waits (mutant 7/0)
     - awready high with a write held
     - all four
   * - bresp follows each write address taken (mutant 7/96)
     - bresp of a held response
     - all four
   * - the gap open byte loses bit 1 when its strobe is low (mutant 8/8)
     - SCORING read-back
     - ``test=port``, ``random``
   * - the output stage's spare entry loaded in every cycle (mutant 6/90)
     - none
     - none
   * - wready not lowered when write data is taken
     - wready high with write data held
     - all four
   * - bvalid one clk_csr cycle late
     - bvalid with a response owed
     - all four
   * - bvalid high with no write
     - response valid before any request
     - all four
   * - arready not lowered when a read is taken
     - arready high with a read response owed
     - all four
   * - rvalid one clk_csr cycle late
     - rvalid with a read response owed
     - all four
   * - OKAY for an unmapped read
     - rresp
     - all four
   * - the read data register loads in every cycle
     - rdata held and exact
     - all four
   * - STATUS bit 5 set
     - STATUS reserved bits
     - all four
   * - arready low after reset
     - readies within 40 cycles of the release
     - all four
   * - a beat given up after 1,023 stalled cycles
     - beat held while it waits
     - the three stall runs
   * - the consensus unit issues a third beat into a full output stage
     - beat compare
     - the three stall runs
   * - cn_tvalid never rises
     - stream watchdog
     - all four
   * - WINDOWS, ROWS or DROPPED read one off (three copies)
     - the counter of the copy
     - all four

The locked bench passes on the copy that gives up a beat after 1,023
stalled cycles, as on the four mutants. The checks that a run reached its
aim were seen to fail on changed copies of the bench: with no response held
back, with strobe pattern 1011 turned into 1010, with stalls of 200 to 400
cycles, and on the ``ends`` case, whose two packets offer no last beat to
stall. The cycle watchdog failed with its limit cut to 10,000 cycles.

Mutant draws
~~~~~~~~~~~~

The draws of seeds 6, 7 and 8 on release 1.0.1's configuration were run
again with the stress bench (``signoff run signoff/brayer_poa.toml --only
lock,design,bench,mutants,coverage --seed N -j 4``). "Before" is the figure
with the datapath cases from the table above.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Draw (``--seed``)
     - All, before
     - Control, before
     - All, with the stress bench
     - Control, with the stress bench
   * - 6
     - 28 of 30
     - 17 of 20
     - 28 of 30
     - 17 of 20
   * - 7
     - 29 of 30
     - 15 of 20
     - 30 of 30
     - 16 of 20
   * - 8
     - 26 of 30
     - 16 of 20
     - 27 of 30
     - 17 of 20

The stress bench kills three of the four survivors that it aims at: 7/0
and 7/96, each first caught by ``test=stall +case=lengths`` in the draw,
and 8/8, caught by ``test=port``. 6/90 survives, for the reason given in
its row above. Seed 8's control figure also gains one for a reason outside
the bench: mutant 102, which the earlier run counted as a survivor after
its proof ran out of time, was set aside by rule this time and redrawn as
number 111, which the locked bench catches. By the design's own bench
alone, as at a release, every draw keeps its figure, since the stress runs
do not count there.

Revision 4 (release 1.6)
------------------------

Revision 4 mends the reset timing and STATUS.BUSY (eco/rev4/reset.patch,
eco/rev4/busy.patch), and its bench checks them (eco/rev4/reset_tb.patch,
applied after the two). Its bench is revision 3's with those checks and with
the ID 0x504f4104 (eco/rev4/tb.patch, which changes the bench and the
four-state check), on the same cases and the same twelve runs; the datapath
cases and the stress bench run beside it as for B0. ``make ECO=rev4``
applies the patches to copies of the sources in build/rev4/src.

- Every run: the port rule holds csr_awready, csr_wready and csr_arready low
  from the second clk_csr edge at which rst_n is asserted until the third at
  which it is high, and a monitor fails any change of the three between
  clk_csr edges while rst_csr_n is high.
- ``test=reset_core``: rst_n alone asserted between the master's sample
  point and the next clk_csr edge, and again before the sample point, with a
  SCORING write and a STATUS read offered; the master counts both as taken
  at that edge, and each must get exactly one OKAY response, the write taking
  effect. A WINDOWS read taken at the third clk edge of rst_n returns the
  count before the reset, since the counters reset at that edge.
- ``test=registers``: four 200-base windows, each held for 400 cycles after
  its header and two base beats, with STATUS read at every clk_csr edge
  around the header and the cn_tlast beat: BUSY reads 0 at the header's edge
  H and 1 from H+1, 1 at T+1 and T+2 after the cn_tlast edge T, and 0 from
  T+3.
- ``test=reset_csr``: HOLD clears at the third clk_csr edge of rst_csr_n in
  both phases of the master clock, a window begun there aligns with the
  reset SCORING, and a CONTROL write whose W is the first clk_csr edge of
  rst_csr_n gives its command.
- An assertion in the RTL (counter release) fails any counted event while
  the counters are still in reset after the clk domain's release.

``make ECO=rev4 reset-fault`` runs the steps on revision 3's RTL as it
stands, which the target takes from revision 4's copy with the mends and the
ID taken back and compares file by file with revision 3's sources, and on
revision 4's bench with revision 3's ID. It passes only where the edge
monitor, the handshake step and the BUSY step each fail with their own message, and the readies rule on a copy
whose readies stay open through rst_n. In zero-delay simulation a mix of old
and reset bits cannot show, so the structural side stands in the reset reach
check (``make ECO=rev4 reset-reach``, flow/check_reset_reach.py): it reads the
RTL flat with test_mode at 0 and follows each reset port through the logic
and through asynchronous clears, and fails where rst_n reaches an AXI4-Lite
output, a clk_csr register or a counter, or rst_csr_n anything but the
AXI4-Lite port's own registers and outputs and its synchronizers.
``make ECO=rev4 reset-reach-fault`` runs it on revision 3's RTL as it
stands, where it must fail on SCORING, INPUT.HOLD, the command
levels, the counters, the port registers and the readies. All four targets
run in CI, for revision 4 and for the derivative.

Not covered: an INPUT write whose W is the first clk_csr edge of rst_csr_n
(HOLD then reads 1 for two clk_csr cycles before it clears), and in test
mode a capture with rst_csr_n low loads the reset values of SCORING,
INPUT.HOLD and the command levels only when the scan-loaded port state holds
no write to fire, since the write wins over the timed reset; the scan reset
check counts those 36 flops as unknown.

The results stand in run 032, with the coverage and mutant figures of
signoff/brayer_poa_rev4.toml. The sign-off's own draw on revision 4 catches
28 of 30 mutants and 19 of 20 in control logic by the design's own bench
alone. Its three survivors lie outside the mended logic: a reset value of
the sequencer's scaled_token register, the walker's node-table request
held high (of the same kinds as two survivors of release 1.0's draw, above)
and the update's build start condition inverted.

Derivative L40 (release 1.6)
----------------------------

The 40-lane derivative has B0's function, so its bench is B0's, which is
revision 3's: the locked bench with the patches in eco/tb.patch and
eco/rev3/tb.patch. One more patch, l40/tb.patch, changes only the expected
ID, to 0x504f5103, in the bench and in the four-state check. ``make
LANES=40`` applies them, with the RTL patches of the same revisions and of
the derivative, to copies of the sources in build/l40/src. Every test and check of revision 3's bench runs
unchanged, with the same twelve runs, the hold and stall tests included.

The runs read their cases from tests/cases/l40 (``+cases=tests/cases/l40``).
That folder holds the input files of the 32-lane cases and the outputs that
the model gives for them at 40 lanes, which differ from the 32-lane outputs
wherever the wider band reaches a cell that the narrower one could not. The
workload run prints ``FIGURE rows_per_kcycle`` as before. Its goal is still
50 rows per 1,000 cycles, which at 40 lanes is 2,000 DP cells per 1,000
cycles.

Two extra benches run beside it, as in the 32-lane configurations, and
count for coverage and mutants but not at a release. The datapath bench has
a third run on tests/cases/l40_datapath_probes, whose windows kill survivors
of the derivative's mutant draws: the 32-lane datapath_lanes inputs with
their 40-lane outputs, a subread 32 bases ahead of its template, a start row
at band offsets 8 to 15, packet headers of 257 to 320 bases and insertions
after the first read base.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bench
     - Runs
   * - datapath cases at 40 lanes
     - ``+test=saturation`` on tests/cases/l40_datapath_lanes, whose
       windows are aimed at the lanes, prefix groups and shifts of the
       40-lane array, and on tests/cases/l40_datapath_scores, the inputs of
       datapath_scores with their outputs at 40 lanes
   * - stress bench
     - its four runs (``test=port`` and ``test=stall`` on ``workload``,
       ``random`` and ``lengths``) on tests/cases/l40, with no patch, since
       it reads neither the ID nor 0x00c

An assertion in the RTL checks row availability in every bench run: a
node's row must be usable by a successor at most 10 cycles after the read
of its last predecessor row. It is made at the score macros
(l40/spacing.patch): every row write of the lane array must come exactly 9
cycles after the tag of its node's last predecessor (a row read or the start
row) and carry that node's address, so that a successor can read the row in
cycle 10. It is exact rather than at most, so a pipeline one stage shorter
fails it too, and it counts from the tag, so a register added before the
tag is not seen. The workload's figure cannot stand in for it,
because a row that took 11 cycles would still leave the workload above 50
rows per 1,000 cycles. The assertion runs at both lane counts, at 40 lanes
in every run of the derivative's bench and at 32 lanes by ``make LANES=40
bench-32``. ``make LANES=40 spacing-fault`` runs the bench on a copy of
the RTL with one stage added to the lane array's pipeline, made in the
build folder, and the assertion must fail there.

Resets and BUSY at L40
~~~~~~~~~~~~~~~~~~~~~~

The derivative carries revision 4's mends, and its bench revision 4's
checks of them (eco/rev4/reset_tb.patch, applied after the two mends).
Every check of the Revision 4 section runs on it with
``+cases=tests/cases/l40``, by the same targets with ``LANES=40`` in place
of ``ECO=rev4``; its copy without the mends is the derivative's RTL with the
two patches taken back. B0's bench at 32 lanes (``make LANES=40
bench-32``) keeps those checks, since only the ID patch is taken back there.

The results stand in runs 029, 030 and 031, with the coverage and mutant
figures of signoff/brayer_poa_l40.toml.
