Brayer-POA interface
====================

The block has two clocks, two streams, one AXI4-Lite port and the scan ports.
Everything here is seen at the ports or in the registers, and is enough to
verify the block from. The algorithm behind the results is in the
specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - clk
     - in
     - 1
     -
     - core clock, 800 MHz
   * - clk_csr_en
     - in
     - 1
     - clk
     - high in the clk cycle that begins at each rising edge of the 400 MHz
       AXI4-Lite clock
   * - rst_n
     - in
     - 1
     - async
     - reset of the clk domain and both streams, active low
   * - rst_csr_n
     - in
     - 1
     - async
     - reset of the clk_csr domain and the AXI4-Lite port, active low
   * - sr_tdata, sr_tvalid, sr_tready, sr_tlast
     - in, in, out, in
     - 64, 1, 1, 1
     - clk
     - subread AXI4-Stream
   * - cn_tdata, cn_tvalid, cn_tready, cn_tlast
     - out, out, in, out
     - 64, 1, 1, 1
     - clk
     - consensus AXI4-Stream
   * - csr_awaddr, csr_awvalid, csr_awready
     - in, in, out
     - 12, 1, 1
     - clk_csr
     - write address
   * - csr_wdata, csr_wstrb, csr_wvalid, csr_wready
     - in, in, in, out
     - 32, 4, 1, 1
     - clk_csr
     - write data
   * - csr_bresp, csr_bvalid, csr_bready
     - out, out, in
     - 2, 1, 1
     - clk_csr
     - write response
   * - csr_araddr, csr_arvalid, csr_arready
     - in, in, out
     - 12, 1, 1
     - clk_csr
     - read address
   * - csr_rdata, csr_rresp, csr_rvalid, csr_rready
     - out, out, out, in
     - 32, 2, 1, 1
     - clk_csr
     - read data
   * - scan_en, test_mode
     - in
     - 1, 1
     - clk in shift
     - scan enable and test mode, both 0 in functional mode
   * - scan_in, scan_out
     - in, out
     - 16, 16
     - clk in shift
     - sixteen scan chains; scan_out is 0 while scan_en is 0

Clocks
------

clk_csr is clk gated by a registered copy of clk_csr_en. The register samples
clk_csr_en at every rising edge of clk and drives the enable of a clock gate,
so clk_csr rises at the clk edge that follows the cycle after clk_csr_en was
high. With clk_csr_en high in the cycles that begin at edges 0, 2, 4 and so
on, clk_csr rises at edges 2, 4, 6, in phase with the AXI4-Lite master's
clock. clk_csr_en must alternate. When it is high or low in two cycles in a
row, ``STATUS.PHASE_FAULT`` is set. In test mode the gate is open and the
clk_csr registers run on clk.

Subread stream
--------------

A packet is a header beat followed by the base beats, with sr_tlast on the
last beat. Beat b after the header carries bases 32b to 32b+31, base i in
bits 2(i%32)+1 to 2(i%32).

.. list-table:: Subread header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - length L in bases
   * - 23:16
     - window tag
   * - 24
     - last subread of the window
   * - 63:25
     - ignored

A subread is kept when 1 <= L <= 256 and the packet has exactly ceil(L/32)
base beats. Any other packet is consumed up to sr_tlast and its bases are
dropped, with ``LENGTH_DROP`` set in the window's consensus header. Its
last-of-window flag still closes the window. The window tag is taken from the
window's first header. Bits of the last beat above base L-1 are ignored.

sr_tready is high while one of the two read buffers is free. A subread
arriving while a consensus packet is sent loads into a free buffer, and waits
there until the next window starts.

Consensus stream
----------------

Each window sends one packet: a header beat, then ceil(N/32) base beats laid
out as in the subread stream, with cn_tlast on the last beat. A window with
no kept subread sends the header alone with N = 0. Unused bits of the last
beat are 0. cn_tvalid stays high and cn_tdata stays stable until the beat is
taken.

.. list-table:: Consensus header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - consensus length N
   * - 23:16
     - window tag
   * - 29:24
     - status: 0 NODE_LIMIT, 1 EDGE_LIMIT, 2 INDEG_LIMIT, 3 LENGTH_DROP,
       4 BAND_MISS, 5 WEIGHT_SAT
   * - 39:32
     - subreads kept (fused or building the graph), saturating at 255
   * - 47:40
     - subreads received, saturating at 255
   * - 63:48
     - zero

Registers
---------

AXI4-Lite with a 12-bit address and 32-bit data, on clk_csr. The port holds
one write and one read. awready and wready are high while the port has room
for that channel. Address and data may come in either order; the write takes
effect in the cycle after both are held, and bvalid rises with it. arready is
high while no read response is pending, and rvalid rises in the cycle after
the address is taken. Unmapped addresses and writes to read-only registers
answer SLVERR (2) and change nothing; reads of unmapped addresses return 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - RO
     - 0x504f4101
     - block identifier
   * - 0x004
     - CONTROL
     - WO
     - 0
     - bit 0 clears the event counters, bit 1 clears STATUS.PHASE_FAULT;
       each 1 gives one clk-cycle command; reads as 0
   * - 0x008
     - STATUS
     - RO
     - 0
     - bit 0 PHASE_FAULT, bit 1 BUSY (a window is in progress)
   * - 0x010
     - SCORING
     - RW
     - 0x02040402
     - bits 7:0 match, 15:8 mismatch, 23:16 gap open, 31:24 gap extend;
       byte strobes apply, then open is raised to extend if smaller
   * - 0x020
     - WINDOWS
     - RO
     - 0
     - consensus packets sent
   * - 0x024
     - SUBREADS
     - RO
     - 0
     - subreads kept
   * - 0x028
     - DROPPED
     - RO
     - 0
     - subreads dropped for length or beat count
   * - 0x02c
     - ROWS
     - RO
     - 0
     - DP rows computed
   * - 0x030
     - MISSES
     - RO
     - 0
     - subreads aligned but not fused, and fusions stopped at a limit

The counters are 32 bits, wrap, and live in the clk domain. They are reset by
rst_n and cleared by the CONTROL command, and read over the timed path between
the two synchronous clocks.

Scoring parameters reach a window as follows. They are captured when the
window's first header beat is accepted, held with that window's subreads in
the read buffers, and used from the start of that window's graph build. A
SCORING write therefore never changes a window whose first header has been
accepted, and a write after a header has been accepted applies to the next
window.

Where requests meet
-------------------

- A write and a read of one register taken in the same clk_csr cycle: the
  read returns the value before the write.
- A SCORING write while a window is in progress: the window keeps its
  captured parameters.
- A CONTROL counter clear in the same clk cycle as a counted event: the
  counter reads 0 afterwards.
- A subread arriving while a consensus packet is sent: taken into a free read
  buffer, aligned after the packet has been sent.
- The sequencer and the graph update never share the node table: the update
  owns it while it builds or fuses, and the sequencer while it aligns. The
  traceback walker and the update share it during fusion, and the update goes
  first.

Resets
------

Both resets are asserted asynchronously and released synchronously, each by a
two-stage synchronizer on its own clock. Each is the reset of its interface,
so the partner on that interface is reset with it, as AXI requires.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
     - Port outputs during reset
   * - rst_n
     - graph, buffers, sequencer, lanes' control, counters, both streams,
       STATUS.PHASE_FAULT
     - 4 clk cycles
     - sr_tready, cn_tvalid low from the cycle it is asserted; csr_awready,
       csr_wready and csr_arready low too, since the logic behind the
       AXI4-Lite port is in reset
   * - rst_csr_n
     - SCORING, the AXI4-Lite port state
     - 4 clk_csr cycles (8 clk cycles)
     - every csr ready and valid output low from the cycle it is asserted

rst_n alone leaves SCORING, any held AXI4-Lite write and clk_csr running.
A command written while rst_n is asserted is not accepted. The register that
samples clk_csr_en is not reset, so clk_csr keeps its phase through rst_n.
rst_csr_n alone leaves windows in progress untouched, since they hold their
own parameters. After either reset ends, its port takes a transfer in the
first cycle.
