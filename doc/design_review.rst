Brayer-POA design review
========================

The plan was read against the requirements before the RTL was written.
Each finding below gives the failing case, its severity, the fix now in the
specification and the test or run that covers it. Findings R2-1 to R2-5 come
from a second reading of the plan and the interface, done by reading only.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - An internal divider released by rst_csr_n can put clk_csr in
       antiphase to the AXI4-Lite master. Every csr output then has 0.11 ns
       instead of 1.36 ns, and a request is taken twice or a response lost.
     - high
     - clk_csr_en from the spine, sampled on clk, enables the clk_csr gate.
       A clk_csr_en that stops alternating sets STATUS.PHASE_FAULT.
     - bench ``test=registers`` (PHASE_FAULT set and cleared), ``test=reset_csr`` (rst_csr_n released at both clk phases); every run drives the master from its own clock
   * - DR-2
     - The shift mode had no port budgets and scan_out was live in func mode,
       so the sdc check failed on scan_out[0].
     - high
     - Shift budgets of 40% of 10 ns on every port. scan_out is gated by
       scan_en.
     - ``signoff --early`` in CI, both modes
   * - DR-3
     - A dropped subread (length 0 or 257) that carried the last-of-window
       flag was dropped whole, so its window never closed.
     - high
     - Only the bases are dropped. The flag still closes the window, and a
       window with no kept subread sends a length-0 packet.
     - bench ``test=lengths``; model tests ``test_dr3_*``
   * - DR-4
     - Offsets clamped to L-LANES never reach column L, the end cell of a
       global alignment.
     - high
     - Columns 0 to L, positions in the first subread's scale, scaled by
       L/Lref and clamped to 0 to max(0, L+1-LANES).
     - bench ``test=lengths`` and ``test=band_miss``; model test ``test_dr4_longer_shorter_and_full_length_subreads_are_fused``
   * - DR-5
     - A source node had no start row, so its row was left from the previous
       subread.
     - high
     - The start row is a virtual predecessor generated in the realignment
       stage. A source node costs two cycles.
     - every aligned subread in the bench; ``test=ends`` and ``test=limits_indegree``; model test ``test_dr5_source_nodes_take_the_start_row``
   * - DR-6
     - A reset of one domain alone tore a transfer on the other side of its
       interface.
     - medium
     - Each reset is its interface's reset and the partner resets with it.
     - bench ``test=reset_core`` and ``test=reset_csr``, with the stream and AXI4-Lite models reset alongside
   * - DR-7
     - A new node with no successor on the path had no place in the
       topological list.
     - medium
     - It is appended at the tail.
     - bench ``test=ends``; model test ``test_dr7_trailing_insertion_and_last_base_mismatch_go_to_the_tail``
   * - DR-8
     - Single-cycle events crossed between clk and clk_csr at the wrong rate.
     - medium
     - Counters stay in the clk domain. Each CSR command is one clk pulse.
     - counters checked after every case run, ``test=workload`` included; CONTROL commands in ``test=registers`` and ``test=reset_csr``
   * - DR-9
     - Clock insertion to the northeast units was 445 ps with an RVT trunk
       on M5, against the 350 ps cap.
     - medium
     - Trunk on M6 and M7 with double spacing at minimum width (the width
       table has no double width) and LVT buffers. The graph update sits
       beside the sequencer.
     - ``make check-clocks`` on run 009's database: clk insertion 331.5 ps at SS with 51.6 ps of skew (31.8 ps between registers), extracted
   * - DR-10
     - The lane array was underestimated, and 24 lanes would give three
       score macros that cannot all pair.
     - medium
     - ceil(LANES/16) traceback macros, an odd macro faces its own channel,
       and LANES is set from the first synthesis.
     - runs/001-first-synthesis.rst (cells by unit, the lane count)
   * - DR-11
     - The edge table filled before 256 nodes, because every in-edge took a
       whole word.
     - low
     - A node's first in-edge sits in its node word.
     - bench ``test=limits_nodes``; model test ``test_dr11_first_in_edge_sits_in_the_node_word``
   * - R2-1
     - clk_csr_en defined as high in the cycle before the clk_csr edge puts
       clk_csr one clk cycle late, in antiphase to the master.
     - high
     - clk_csr_en is high in the cycle that begins at each clk_csr edge. The
       bench's master runs on its own 400 MHz clock in that phase.
     - every bench run (the master's 400 MHz clock in that phase), ``test=registers`` and ``test=reset_csr``
   * - R2-2
     - One subread's extra base at either end entered every consensus,
       because only source nodes took the start row and only sinks ended.
     - medium
     - Start and end weights per node act as weighted edges from a virtual
       start and to a virtual end, in alignment and in the consensus.
     - bench ``test=ends``; model test ``test_extra_end_bases_stay_out_of_the_consensus``
   * - R2-3
     - Bands that do not overlap still gave an end cell inside a sink's band,
       and the walker followed moves out of the band.
     - high
     - MIN absorbs in every addition. An end cell at MIN is a band miss, so
       the subread is flagged and not fused.
     - bench ``test=band_miss``; model test ``test_short_first_subread_flags_band_miss``; an assertion in the walker that the lane stays in the band
   * - R2-4
     - With rst_n alone, the AXI4-Lite port still accepted a command that the
       clk logic in reset then lost, and a reset clk_csr_en register would
       stop clk_csr.
     - medium
     - The clk_csr_en register has no reset. The csr ready outputs stay low
       while the clk domain is in reset.
     - bench ``test=reset_core`` (csr readies low during rst_n, a held write completes after it)
   * - R2-5
     - Copying the parameters at window start either changed the window in
       progress or let a later write change a window already sent.
     - medium
     - Parameters are captured with a window's first header and held with
       its subreads.
     - bench ``test=random`` and ``test=registers`` (SCORING writes after a window's first header); model test ``test_parameters_are_captured_at_the_first_header``

Revision 2
----------

The input hold of revision 2 was reviewed the same way, from the
requirements, its specification text and the ECO plan alone. Rows ER-1 to
ER-11 are that review's findings. Rows EB-1 and EB-2 came up while the
testbench was written from the specification. Bench runs are named by their
plusargs, and the revision 2 bench is the locked bench with the patch of
eco/ applied.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ER-1
     - "No window open" in the sr_tready term could be read as "no window
       begun and unsent". A hold set inside window A would then keep
       sr_tready high after A's last sr_tlast while A is aligned, and take
       window B.
     - high
     - The boundary is the input's own state (its last header closed the
       window and no packet is in progress). The count of open windows
       feeds HELD only.
     - ``test=registers +hold`` (``test_hold_inside``) and the per-cycle
       check of sr_tready at every boundary in every hold run
   * - ER-2
     - An asynchronous clear of HOLD by rst_csr_n would move sr_tready
       between clk edges, inside the setup window of the source and of the
       block's own input registers.
     - high
     - None needed: HOLD is a clk_csr register with a synchronous clear,
       so it falls at the first clk_csr edge of the reset. The
       specification now says so.
     - ``test=reset_csr +hold`` (``test_hold_reset_csr``, rst_csr_n at
       both clk phases)
   * - ER-3
     - A new flop hung on the nearest leaf of a gated branch would miss
       the decrement or the INPUT write while the gate is closed.
     - medium
     - The ECO hangs each new flop on the nearest leaf with the same clock
       root as the register that shares its synthesized clock net: the
       clk_csr gate for HOLD and the clk port for the count.
     - ECO scan stage log; sign-off equiv, gatesim and clocks on the ECO
       database (run record 019)
   * - ER-4
     - A structural comparison of cones would miss the clock-gate enables
       and every register loaded on the subread handshake, or copy about a
       thousand cones.
     - medium
     - The plan compares every endpoint (register and clock-gate inputs,
       macro pins, output ports) by value in both netlists, patches the
       handshake's accept net and sr_tready's driver, and proves every
       restructured endpoint of the changed units with an SMT solver.
     - ECO plan report (12 patch points, 1,157 endpoints proved); sign-off
       equiv and the project's equivalence check (run record 019)
   * - ER-5
     - The new sr_tready term starts at a clk_csr register, whose insertion
       is larger, and could use up the 0.5 ns port budget.
     - medium
     - None needed: the path keeps more than 250 ps of slack at SS.
     - sign-off slack and the sr_tready row of the targets (run record 019)
   * - ER-6
     - The two-bit count is bounded by three only if a window whose packets
       were all dropped keeps a read buffer.
     - medium
     - The specification states that every packet, dropped ones too, takes
       a buffer until its window starts.
     - ``test=lengths +hold`` (``test_hold_drop_queue``: three length-0
       windows behind a stalled packet) and the bench's check that at most
       three windows are ever open
   * - ER-7
     - With HOLD at 0, revision 2 was said to behave as revision 1 but for
       the ID, yet 0x00c now answers OKAY.
     - low
     - Reworded, and the bench's unmapped-address probe moves from 0x00c
       to 0x018 (see EB-1).
     - ``test=registers +hold``
   * - ER-8
     - "rst_n while HELD loses nothing" read against a reset that clears
       the counters and PHASE_FAULT.
     - low
     - It loses no window and no packet; the counters and PHASE_FAULT are
       cleared as by any rst_n.
     - ``test=reset_core +hold`` (``test_hold_reset_core``)
   * - ER-9
     - Whether an INPUT write already held by the port takes effect while
       rst_n is asserted.
     - low
     - It does, since the port runs on clk_csr; a new write is not
       accepted.
     - ``test=reset_core +hold`` (``test_hold_write_in_reset``)
   * - ER-10
     - Four phrases could be read two ways: a header taken in the cycle
       that ends at W, "and not before", "after a reset", and where W lies.
     - low
     - Reworded in the interface description, with W defined from the
       write handshake.
     - ``test=registers +hold`` (``test_hold_meets_header``)
   * - ER-11
     - The new scan connections are timed only in shift mode, and "nearest
       chain" could unbalance the chains.
     - low
     - Chains of the shortest length first, then the nearest flop of the
       same clock root. Hold is judged in both modes at sign-off.
     - ECO scan stage log (chains of 1,041 to 1,042 flops), the scan
       shift check, sign-off slack in shift mode
   * - EB-1
     - The revision 1 bench probes 0x00c as unmapped and writes 0x01010101
       to it, which in revision 2 sets HOLD.
     - medium
     - The bench patch moves the probe to 0x018, still unmapped, besides
       changing the expected ID.
     - ``test=registers +hold``
   * - EB-2
     - The first AXI4-Lite transfer after both resets end together was not
       specified.
     - low
     - The interface description gives the second clk_csr cycle.
     - ``test=reset_csr +hold`` (``test_hold_reset_csr``)

Revision 3
----------

The revision 3 text was reviewed the same way, from the requirements and the
text alone: the interface description's register table, Output stall flag,
Where requests meet and Resets, the specification's Revision 3 section, the
Revision 3 ECO plan and the Spare-cell base. Rows RR-1 to RR-14 are that
review's findings. The Disposition column says where each one was settled.
Bench runs are named by their plusargs, and the revision 3 bench is revision
2's with the patch of eco/rev3 applied (see Brayer-POA verification,
Revision 3). W is the clk_csr edge at which a CONTROL write takes effect.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 10 26 20

   * - ID
     - Failing case
     - Severity
     - Disposition
     - Fix
     - Covered by
   * - RR-1
     - A spare flop joined to the nearest clk leaf could sit behind a
       unit's clock gate. While that unit idles, the clear pulse, a stall
       or the fall of the command level is missed, so a clear acts late or
       not at all.
     - high
     - addressed by the flow
     - The clock stage joins each used spare flop to the leaf of the
       nearest flop with the same clock root. The root is the clock port or
       the first cell on the way back that is not a buffer or inverter, and
       a clock gate is a root. A flop whose reference register sits on
       clk's ungated tree therefore cannot land behind a unit's clock gate.
     - ECO scan stage log (leaf and root of each flop); sign-off clock
       checks and ``make check-clocks`` on the ECO database
   * - RR-2
     - The median rule put the stall gate at the east edge and STALLED by
       the CSR unit, so one small spare drove the stall term across the die
       with no repeater and would fail the slew and capacitance limits.
     - high
     - fixed in the map
     - A new register and the gates of its data cone sit by the database
       pins of that cone, so STALLED and its set logic sit by the consensus
       output stage near cn_tvalid and cn_tready. The paths that cross the
       die then run from register to register (the clear pulse to STALLED,
       STALLED to the read data). A net of the map longer than 60 um is
       driven through a spare BUFx2 next to its driver, and a spare reads
       the nearest buffered copy of a database net.
     - the ECO's timing stage; sign-off slack and electrical checks
       (figures in the revision 3 run record)
   * - RR-3
     - The new paths from cn_tready and from STALLED into the clk_csr read
       data register start with a hold deficit, against 8.0 ps of FF hold
       slack and few delay spares.
     - medium
     - checked, no change
     - None in the plan. The ECO's timing stage judges hold at FF in both
       modes on extracted wires and stops on a miss.
     - hold at FF in the ECO's timing stage and at sign-off (figure in the
       revision 3 run record)
   * - RR-4
     - Nets routed again whole change every layer that their old wires used,
       so the changed masks are not a fixed few, and a clock leaf routed
       again moves the latency of its existing sinks.
     - medium
     - accepted in release 1.4; fixed in release 1.4.1
     - Release 1.4 routed the touched nets again whole (thirteen masks by
       shape, run 022). Release 1.4.1's routing stage keeps every wire of
       the base and routes only the new nets and the new or removed
       branches, on M2 to M4: seven drawn masks change, M2 to M4 and V1 to
       V4 (run 023). The list comes from the GDS comparison of the base and
       the ECO (flow/mask_diff.py, by drawn shapes, which also fails on any
       cell change); the sign-off's frozen layers name the layers that stay,
       V5 to V8 and M6 to M9. A clock leaf keeps its wires and gains a
       branch; the existing sinks are held by the sign-off's clock_tree
       freeze and its skew and insertion checks.
     - mask comparison; sign-off frozen and clock checks on the ECO
       database
   * - RR-5
     - A clk_csr flop stitched between two clk flops makes a shift link
       with about 70 ps of skew and no lockup latch, and the new chain
       lengths were not named.
     - medium
     - addressed by the flow
     - The clk_csr flop is stitched after a flop of its own clock root, at a
       link that crosses no lockup latch, so no new clock crossing appears
       in a chain. The chains have 1,042 or 1,043 flops.
     - the project's scan shift check through all 16 chains of the ECO
       netlist (``check-scan`` in ``make signoff``'s own checks)
   * - RR-6
     - The revision 3 sign-off configuration left it open which base is
       kept, and only the project's own mask comparison checked that no
       cell moved.
     - medium
     - addressed in the sign-off configuration
     - The configuration keeps ports, pins, pin_order, outline, base_layers
       (the same cells in the same places, fill too) and clock_tree against
       the spare base's final DEF. Logic is not kept, since the function
       changes. The sign-off's equivalence check compares the netlist with
       revision 3's synthesis, and the project's equivalence check compares
       it with revision 3's RTL.
     - sign-off frozen and equiv checks on the revision 3 configuration;
       the project's equivalence check
   * - RR-7
     - No bench change was planned, so revision 2's ID checks fail on
       revision 3 and mutants of the new logic would survive.
     - medium
     - fixed
     - The bench patch of eco/rev3 sets the new ID and adds the stall tests
       (Brayer-POA verification, Revision 3).
     - ``test=registers +hold +stall``, ``test=reset_core +hold +stall``,
       ``test=reset_csr +hold +stall``; sign-off bench, coverage and
       mutants on the revision 3 configuration
   * - RR-8
     - Random vectors seldom reach the ID's change, and a patch of read data
       bit 3 without the read-load condition would change a response that
       waits for csr_rready.
     - medium
     - none needed
     - Each rectified patch point is proved by the SMT solver equal to the
       new synthesized D function, which includes the read-load condition
       (the register keeps its value unless the read address is taken). The
       random vectors only find where to patch, and both equivalence checks
       prove the whole netlist.
     - ECO plan report; sign-off equiv and the project's equivalence check
       on the ECO netlist
   * - RR-9
     - The reset form of the new registers was not given. With an
       asynchronous clear, rst_csr_n asserted just after W would drop the
       command level before W+1, and the clear would be lost.
     - low
     - fixed in the text
     - None needed in the RTL, which resets the new registers synchronously
       like every register of the CSR unit. The specification's register
       table and the interface description's Resets now say so: a reset is
       a term of the data input, taken from the synchronizer output at the
       next edge of the register's own clock.
     - ``test=reset_csr +hold +stall`` (``test_stall_reset_csr``: rst_csr_n
       asserted in the cycle that begins at W-2, W-1, W and W+1 of a
       CLEAR_STALLED write); the project's equivalence check with revision
       3's RTL
   * - RR-10
     - Revision 3 was said to behave as revision 2 while the stream had not
       stalled, yet scan_out differs in shift and any backpressure sets
       STALLED, so revision 2 software that compares STATUS as a whole
       hangs. STATUS reads 0 only after both resets.
     - medium
     - fixed in the text
     - The claim is limited to functional mode, and scan_out in shift mode is
       named as different. Software must test STATUS bits by mask and treat
       bits 31:4 as reserved. The Reset column is the value after both
       resets, and STATUS is given after each reset alone (HOLD in bit 2 and
       0 elsewhere after rst_n, bits 0, 1 and 3 kept after rst_csr_n).
     - ``test=reset_csr +hold +stall`` (``test_stall_reset_csr``: the first
       read after rst_csr_n alone gives STALLED 1); ``test=reset_core +hold
       +stall`` (``test_stall_reset_core``: bits 3:0 read 0 after rst_n);
       the scan shift check for the chains. Open: no test polls HELD by
       mask while STALLED is held at 1.
   * - RR-11
     - The first AXI4-Lite access after rst_n alone was not given, and it
       depends on whether the clk-side release falls on a clk_csr edge.
     - low
     - fixed in the text
     - The interface description's Resets section gives the first transfer
       of each port after each reset. After rst_n alone the csr readies rise
       at the third clk_csr edge at which rst_n is high (R+4 when the first
       clk edge R with rst_n high is a clk_csr edge, R+5 when it lies
       between two), and the first address is taken at the next clk_csr
       edge.
     - ``test=reset_core +hold +stall`` (``test_stall_reset_core``: the
       first STATUS read after rst_n gives STALLED 0, taken by master cycle
       3). Open: no bench test checks the exact edge at both release phases.
   * - RR-12
     - If two W edges could lie two clk edges apart, the command level
       would not fall between them and the second CLEAR_STALLED would give
       no pulse. Under a clk_csr_en phase fault W+2 need not be a clk_csr
       edge.
     - low
     - fixed in the text
     - The interface description states that two CONTROL writes take effect
       at least four clk edges apart, since the port's readies return only
       at W. Each write therefore gives its own pulse, and a stall at W+2
       that survives a first clear is cleared by a second write at W+6. The
       read rows hold only while clk_csr_en alternates, while the clk side
       (one pulse at W+1, the clear at W+2) holds under a phase fault too.
     - Open: no bench test of two CLEAR_STALLED writes at the minimum
       spacing, or of clk_csr_en not alternating around W.
   * - RR-13
     - The first read that shows 0 had no exception for a stall at W+2 or
       W+3, the example said "12 or later", the clear left out csr_wstrb[0]
       and W+2, the specification said only the CSR unit changes, and STATUS
       spoke of the stream, not the collector. The ECO plan's endpoint row
       reads "strobe 0".
     - low
     - fixed in the text, one item open
     - The row and the example give stalls at W+2 or W+3 (12 or 13).
       STALLED stays set until rst_n, or until edge W+2 of a CONTROL write
       with csr_wstrb[0] high and bit 2 set. The specification names the
       top level's wiring, and STATUS speaks of the collector. The ECO
       plan's endpoint row is still open.
     - ``test=registers +hold +stall`` (``test_stall_clear``: a stall
       through W+3 read at W+4, the first stall after the clear, and
       CLEAR_STALLED with csr_wstrb[0] low)
   * - RR-14
     - The V1 stage stops on any marker, but the kit's own DFFASRHQNx1 and
       DFFHQNx1 layouts give markers in the spare base too, so as written it
       would stop on every run.
     - medium
     - addressed by the flow
     - The V1 check discounts only the kit's own markers of DFFASRHQNx1 and
       DFFHQNx1 cells. Any other marker stops the ECO, and the map does not
       move to another spare by itself.
     - the ECO's V1 stage (result in the revision 3 run record)

Derivative L40
--------------

The 40-lane derivative (the specification's Derivative L40 section) was
reviewed the same way, against the requirements, the locked bench and
limits, and the built 32-lane design. Rows DL-1 to DL-4 are that review's
findings. Rows DL-5 and DL-6 came up while the derivative was built: the
review had read the RTL as parametric in LANES, and two units were not.
Rows DL-7 and DL-8 are faults of revision 3's function, which every design
of releases 1.0.1 to 1.5 shares, found after the derivative's freeze.
Revision 4, the 32-lane design with revision 3's function, and the
derivative carry the mends, and the released designs keep the faults (the
interface description, Resets, Faults of releases 1.0.1 to 1.5). The Status
column names the run that closed each row.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 26 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DL-1
     - The first plan ran the locked bench with only the expected ID
       changed. The derivative has B0's function, so 0x00c answers OKAY as
       INPUT where the locked register test expects SLVERR, and its write
       there sets HOLD. A consensus stall under the bench's random
       cn_tready (high 85% of the time) sets STATUS.STALLED, which breaks
       the STATUS reads after the small case in ``test=registers`` and
       ``test=reset_csr``.
     - high
     - The derivative's bench is B0's: the locked bench with the committed
       patches of revisions 2 and 3, and one more patch (``l40/tb.patch``)
       that changes the expected ID to 0x504f5103. Software reads the lane
       count from ID bits 15:12, not from a new register or an address that
       the bench probes as unmapped (0x014, 0x018, 0x01c, 0x034, 0x400,
       0xffc).
     - every bench run of brayer_poa_l40, with the diff of
       ``l40/tb.patch`` against B0's bench in its run record showing only
       the ID value
     - closed: every bench run of run 029 passes; the patch changes only
       the ID value
   * - DL-2
     - No cycle is free for a pipeline split. Each of the 10 cycles of row
       availability already holds a stage, and at 32 lanes the realign
       stage has the lane array's worst paths (16.0 ps of slack, run 009).
       A stage added for the seven-level shifter or the six-level prefix
       maximum makes a row usable only in cycle 11. The workload would
       still stay above 50 rows per 1,000 cycles, so its figure would not
       show it.
     - high
     - No stage is added. Logic moves between the existing stages (for
       example the last shift level into the penalty stage), decided on the
       trial netlist. An RTL assertion checks that a node's row is usable
       by a successor at most 10 cycles after the read of its last
       predecessor row.
     - the assertion in every bench run at 32 and 40 lanes
       (``make LANES=40 bench-32`` for 32 lanes), seen to fail on a copy
       with one stage added (``make LANES=40 spacing-fault``)
     - closed: 18 of 18 runs at 32 lanes and every run at 40 lanes hold
       it, and it fails in 18 of 18 runs with one stage added (run 029)
   * - DL-3
     - The clock plan had no margin over B0. B0's layout put clk's latest
       register at 351.4 ps, behind the lane constants' clock gate and
       seven buffers, and met 350 ps only after 26 SLVT clock cells, which
       cost 13.6 ps of setup (run 026). M6 and M7 have no double width and
       the trunk buffers are already LVT. If half of B0's insertion grows
       with a reach about 10% longer, the derivative lands near 369 ps.
     - high
     - A trial clock tree on the trial placement before the RTL freeze,
       with insertion budgeted by segment (pin to trunk, trunk, gate,
       leaf). Levers that B0 did not use: a copy of each lane-array clock
       gate for each group of eight lanes, SLVT clock cells from the first
       tree where the budget needs them, and the clock root placed for the
       latest branch. The floorplan changes inside the fixed outline before
       a miss is listed.
     - the project's clock check (``make LANES=40 check-clocks``,
       insertion and skew at SS) on the trial tree and on every later tree,
       with the insertion by segment in each run record
     - closed: the trial tree missed in LVT buffers (376.6 ps) and passed
       in SLVT buffers (312.7 ps, run 028); the frozen layout's tree, SLVT
       over LVT cluster drivers, reads 318.0 ps (run 030)
   * - DL-4
     - The first band text gave SM0 and TB2 channels of their own, five
       channels in all. With 10 um channels and the 20 um west margin the
       band ends about 286 um from the core's west edge, which leaves about
       24 um of a core of about 310 um for the walker and the consensus
       output in the east column.
     - medium
     - Four facing pairs with four channels: SM0 with SM1, SM2 with SM3,
       SM4 with TB0 and TB1 with TB2. A channel that a traceback macro
       faces is 7 to 8 um wide, against 10 um between two score macros.
     - the floorplan check (``make LANES=40 ci-flow``), which prints the
       east column's width, and the layout picture of the trial placement
     - closed: 36.45 um of east column on the trial outline (36.83 um on
       the frozen one), and the placement picture of run 029
   * - DL-5
     - The walker chose its traceback byte and its H and E with a lane
       index of five bits, and clamped the band offset at L - 31. At 40
       lanes it read lanes 32 to 39 as lanes 0 to 7 and never read the
       third traceback macro.
     - high
     - The index takes $clog2(LANES) bits and the clamp max(0, L + 1 -
       LANES), the same logic at 32 lanes.
     - the equivalence proof of the trial netlist, which stopped on the
       unread third traceback macro, and the bench at 40 lanes
     - closed: commit 2e0a7fd, run 028
   * - DL-6
     - The base window, which carries a node's read bases from the subread
       input through the sequencer's node queue to the lane array, was 64
       bits wide. At 40 lanes, lanes 32 to 39 compared against base A, and
       13 of the 18 bench runs failed.
     - high
     - The window takes 2 x LANES bits from as many head words as a window
       of LANES bases can span, the same function at 32 lanes.
     - every bench run at 40 lanes, and B0's bench at 32 lanes on the
       derivative's sources
     - closed: commit 8351ca7, run 029
   * - DL-7
     - rst_n alone, asserted between a clk_csr edge and the master's sample of
       the readies, lowers csr_awready, csr_wready and csr_arready at once
       through the asynchronous clear of the clk domain's synchronizer and of
       its copy on clk_csr. The master counts a read as taken that the port
       never took, and waits forever for its R beat; with other delays a
       write is done twice. rst_csr_n alone can load a mix of old and reset
       bits into SCORING, INPUT.HOLD and the command levels at its first
       clk_csr edge, where the clk domain reads them, and rst_n alone into
       the counters that the port reads.
     - high
     - Every register read across the two resets resets from a timed
       synchronizer (two plain flip-flops on the sampling clock), so it
       changes only at its clock's edges; the readies fall at the second
       clk_csr edge at which rst_n is asserted (eco/rev4/reset.patch).
     - the split-handshake step and the readies monitor of the bench of
       revision 4 and of the derivative, the reset reach check, their fault
       runs on revision 3 as it stands, the counter release assertion
     - closed for revision 4 (run 032) and brayer_poa_l40 (run 031); open
       on releases 1.0.1 to 1.5
   * - DL-8
     - STATUS.BUSY reads 0 while a window's first packet is still coming
       in: the window control sees a subread only once its packet is in a
       read buffer.
     - low
     - STATUS bit 1 reads the window control's busy term or a non-zero count
       of windows begun and not sent (eco/rev4/busy.patch).
     - the BUSY step of the bench of revision 4 and of the derivative, and
       its fault run on revision 3 as it stands
     - closed for revision 4 (run 032) and brayer_poa_l40 (run 031); open
       on releases 1.0.1 to 1.5
