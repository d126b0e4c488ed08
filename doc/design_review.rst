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
