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
