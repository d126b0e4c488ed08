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
row, ``STATUS.PHASE_FAULT`` is set: when clk_csr_en has one level in the clk
cycles that begin at edges c and c+1, the flag is 1 from the clk cycle that
begins at edge c+3, and a clear at that edge loses to the set. In test mode the gate is open and the
clk_csr registers run on clk.

Every cycle statement of this description that counts clk_csr edges as every
second clk edge holds only while clk_csr_en alternates. While it does not,
clk_csr rises at two clk edges in a row or skips one, so the AXI4-Lite port no
longer keeps step with the master's clock, and nothing is guaranteed of its
transfers until clk_csr_en alternates again.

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
there until the next window starts. While ``INPUT.HOLD`` is 1, sr_tready is
also low at a window boundary, so the input takes no beat that begins a window
(see Input hold below).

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
   * - 31:30
     - zero
   * - 39:32
     - subreads kept (fused or building the graph), saturating at 255; a
       band miss is not counted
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
Every address bit is decoded, so an address that is not a multiple of four is
unmapped.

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
     - 0x504f4104 (revision 3 0x504f4103, brayer_poa_l40 0x504f5103)
     - block identifier: bits 31:16 0x504f, bits 15:12 the lane count in
       groups of eight (4 for 32 lanes, 5 for 40), bits 11:8 1, bits 7:0
       the revision
   * - 0x004
     - CONTROL
     - WO
     - 0
     - bit 0 clears the event counters, bit 1 clears STATUS.PHASE_FAULT,
       bit 2 CLEAR_STALLED clears STATUS.STALLED; each 1 written with
       csr_wstrb[0] high gives one clk-cycle command; reads as 0
   * - 0x008
     - STATUS
     - RO
     - 0
     - bit 0 PHASE_FAULT, bit 1 BUSY (a window is in progress: from its
       first header until its consensus packet is sent, windows waiting in
       the read buffers included; cycles in Input hold), bit 2 HELD
       (the input is held and every window it has begun has been sent),
       bit 3 STALLED (the consensus collector has held a beat back since
       STALLED was last cleared); bits 31:4 read 0
   * - 0x00c
     - INPUT
     - RW
     - 0
     - bit 0 HOLD: the input takes no beat that begins a window; other bits
       read 0 and ignore writes; reset by rst_csr_n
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
     - subreads fused or building the graph; a band miss is not counted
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

The Reset column gives each value after both resets. A reset of one domain
alone resets only that domain's registers (see Resets). STATUS reads 0 after
both resets. After rst_n alone it reads HOLD in bit 2 (0x0, or 0x4 with HOLD
at 1) and 0 in bits 0, 1 and 3. After rst_csr_n alone bit 2 reads 0, and
bits 0, 1 and 3 read as the clk domain has them, since rst_csr_n clears
neither PHASE_FAULT, nor STALLED, nor a window in progress.

The counters are 32 bits, wrap, and live in the clk domain. They are reset by
rst_n and cleared by the CONTROL command, and read over the timed path between
the two synchronous clocks. The clear acts at clk edge W+2 of its CONTROL
write (W as defined in Input hold), as CLEAR_STALLED does, and wins over an
event counted at that edge. WINDOWS counts a packet at the second clk edge
after the edge at which its cn_tlast beat is taken, so after a clear it counts
exactly the packets whose cn_tlast beat is taken at W+1 or later: a packet
sent at W+1 or W+2 is still counted. The other counters count internal
events, whose cycle the ports do not show.

The ID tells the revisions and the lane counts apart. Each revision keeps
every register of the one before it.

.. list-table::
   :header-rows: 1

   * - Revision
     - Lanes
     - ID
     - Releases
     - Adds
   * - 1
     - 32
     - 0x504f4101
     - 1.0.1, 1.1, 1.2
     -
   * - 2
     - 32
     - 0x504f4102
     - 1.3
     - INPUT at 0x00c, STATUS.HELD
   * - 3
     - 32
     - 0x504f4103
     - 1.4, 1.5 (stepping B0)
     - CONTROL.CLEAR_STALLED, STATUS.STALLED
   * - 4
     - 32
     - 0x504f4104
     - 1.6
     - no register; the reset timing and STATUS.BUSY of Resets and Input
       hold (see Faults of releases 1.0.1 to 1.5)
   * - 3
     - 40
     - 0x504f5103
     - 1.6 (brayer_poa_l40)
     - no register; ID bits 15:12 read 5; revision 4's reset timing and
       STATUS.BUSY

Software reads the lane count as 8 times ID[15:12]. Every 32-lane design
reads 4 there, so the same code serves all of them. Software that checks
the revision should compare bits 7:0 alone, since the whole ID differs
between lane counts. The 40-lane derivative reads revision 3 there but
behaves as revision 4 at its ports and registers, so software tells the
designs with the reset and BUSY behaviour of revision 4 by bits 7:0 of 4 or
more, or by bits 15:12 of 5. The 40-lane derivative has revision 3's registers at
the same addresses, with the same access, reset values and responses but
for the ID, and every unmapped address stays unmapped. Its consensus can
differ from a 32-lane design's on the same subreads, because its band holds
40 columns (see the specification, Derivative L40).

Revision 1 answers 0x00c as unmapped and reads STATUS bit 2 as 0. With HOLD
at 0, revision 2 behaves exactly as revision 1 but for the ID and for address
0x00c, which now answers OKAY. Revisions 1 and 2 read STATUS bit 3 as 0 and
ignore CONTROL bit 2. In functional mode, and while the consensus stream has
not stalled since the last rst_n or CLEAR_STALLED, revision 3 behaves exactly
as revision 2 but for the ID. In shift mode scan_out differs from revision 2,
because the scan chains also carry revision 3's four new registers. Revision
4 behaves as revision 3 but for the ID, the reset timing of the AXI4-Lite
readies and of the registers read across the two resets, and STATUS.BUSY
during a window's first packet (see Resets and Input hold).

A stall is ordinary backpressure from the collector, so STALLED will often
read 1 in service. Software written for revision 2 that compares STATUS as a
whole (for example, waits for 0x4 to see HELD) then sees bit 3 as well, and
the value it waits for never comes. Software must test STATUS bits by mask
and treat bits 31:4 as reserved.

Scoring parameters reach a window as follows. They are captured when the
window's first header beat is accepted, held with that window's subreads in
the read buffers, and used from the start of that window's graph build. A
SCORING write therefore never changes a window whose first header has been
accepted, and a write after a header has been accepted applies to the next
window.

Input hold
----------

The processor takes one copy out of service between windows, to reset it
alone or to test it, by setting ``INPUT.HOLD``. The copy finishes the window
that its input has begun, sends every consensus packet it owes, and then
reports ``STATUS.HELD``. rst_n asserted while HELD is 1 loses no window and
no consensus packet. It still clears the event counters and PHASE_FAULT, as
any rst_n does.

The input is at a window boundary after rst_n and after the beat with
sr_tlast of a packet whose header has the last-of-window flag, including a
packet dropped for its length or beat count. The boundary is the input's own
state: it does not wait for the window to be aligned or sent. A window begins with the header
beat taken at a boundary. While HOLD is 1 and the input is at a boundary,
sr_tready is low. The beats of a window already begun are taken as before, so
a window is never cut, however late in it HOLD is set.

HELD is 1 exactly when HOLD is 1 and every window that the input has begun has
sent the beat with cn_tlast of its consensus packet. Windows waiting in the
read buffers behind a consensus packet count as begun. The clk domain reads
HOLD over a timed path with no synchronizer, since the two clocks are
synchronous.

Cycle by cycle, with W the clk_csr rising edge at which a write to INPUT takes
effect. This is the edge that ends the clk_csr cycle after the one in which
the port holds both address and data, and the edge at which csr_bvalid of
that write rises. It is also a clk edge.

.. list-table::
   :header-rows: 1

   * - Event
     - First clk cycle in which it shows
   * - HOLD written 1, input at a boundary
     - sr_tready low in the clk cycle that begins at W
   * - HOLD written 1, input inside a window
     - sr_tready low in the clk cycle after the beat with sr_tlast of the
       window's last packet is taken; until then the hold does not lower it,
       though a full read buffer still can
   * - HOLD written 0
     - sr_tready follows the read buffers again from the clk cycle that begins
       at W, so a header waiting with sr_tvalid high can be taken in that cycle
   * - HELD rises, HOLD written 1 with no window begun and unsent
     - the clk cycle that begins at W; a header taken in the clk cycle that
       ends at W has begun a window, and HELD then waits for its packet
   * - HELD rises, the last owed consensus packet is sent
     - the clk cycle after the one in which its cn_tlast beat is taken
   * - HELD falls
     - the clk cycle that begins at W of a write of HOLD = 0, or at the
       clk_csr edge at which rst_csr_n clears HOLD
   * - BUSY rises, the header that begins a window taken at clk edge H
     - the clk cycle that begins at H, so a STATUS read whose address is
       taken at H+1 or later shows it (revision 4, brayer_poa_l40); on releases 1.0.1
       to 1.5 only after the last beat of the window's first packet
   * - BUSY falls, the cn_tlast beat of the last owed window taken at clk
       edge T
     - the clk cycle that begins at T+2, so a read whose address is taken at
       T+3 or later shows 0, unless a header has begun another window

A STATUS read returns HELD as it stands in the last clk cycle of the clk_csr
cycle in which its read address is taken, since the read data register
captures it at the end of that cycle. HOLD is a clk_csr register and changes
only at clk_csr edges, so sr_tready never changes between clk edges. A read of INPUT returns HOLD as written.
A write to INPUT with csr_wstrb[0] low leaves HOLD unchanged and still answers
OKAY.

Output stall flag
-----------------

``STATUS.STALLED`` shows whether the consensus collector has held a beat back
since the flag was last cleared. The processor reads it during bring-up. A
stalled beat is a clk edge at which cn_tvalid is 1 and cn_tready is 0, as seen
at the ports. STALLED is set at every such edge. It stays set until rst_n
clears it, or until a CONTROL write with csr_wstrb[0] high and bit 2
(CLEAR_STALLED) set clears it at clk edge W+2 of that write (below). A
collector that takes every beat at the first edge at which it is valid never
sets it. cn_tvalid is low while the clk domain is in reset, so no stall is
recorded then.

CLEAR_STALLED is a one-cycle clk command, like CONTROL bits 0 and 1. The
write raises a command level on clk_csr at W, and the clk domain turns its
rising edge into a single clk-cycle pulse, which clears STALLED at the next
clk edge. When the pulse meets a stalled beat at one clk edge, the set wins
and STALLED stays 1.

Cycle by cycle, with E a clk edge at which the stream stalls and W the clk_csr
edge at which the CONTROL write takes effect, as defined in Input hold above.
clk_csr edges are every second clk edge, so W+1 lies in the middle of the
clk_csr cycle that begins at W, and W+2 is the next clk_csr edge. When the
response of an earlier write is still waiting with csr_bready low, W is the
edge at which that response is taken, and csr_bvalid stays high across it.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - STALLED rises
     - the clk cycle that begins at E
   * - first read that shows the stall
     - the read whose address is taken (csr_arvalid and csr_arready both
       high) at the first clk_csr edge after E, with csr_rvalid rising at
       that edge: E+1 when E lies in the middle of a clk_csr cycle, E+2 when
       E is itself a clk_csr edge
   * - clear command
     - the clk cycle that begins at W+1
   * - STALLED falls
     - the clk cycle that begins at W+2, unless the stream stalls at W+2
   * - first read that shows 0
     - the read whose address is taken at W+4, that is, in the clk_csr cycle
       that begins at W+2, unless the stream stalls at W+2 or W+3; a read
       taken at W+2, in the clk_csr cycle that begins at W, still returns 1
   * - stall at W+2
     - STALLED stays 1, since the set wins
   * - stall at W or W+1, beat taken at W+1 or W+2
     - cleared by the command; STALLED falls at W+2

A STATUS read returns STALLED as it stands in the last clk cycle of the
clk_csr cycle in which its read address is taken, as for HELD, so a read
shows every stall at a clk edge before the one at which its address is taken.
For example, with clk_csr rising at clk edges 0, 2, 4 and so on, a stall at
edge 5 shows in a read whose address is taken at edge 6, and a stall at edge
6 first shows in a read taken at edge 8. A CLEAR_STALLED write with W at edge
10 gives the pulse in the cycle from 11 to 12 and clears STALLED at 12. A read
taken at 12 returns 1 and a read taken at 14 returns 0, unless the stream
stalls at 12 or 13. A stall at 14 first shows in a read taken at 16.

After the clear, STALLED therefore shows exactly the stalled beats from W+2
on. cn_tvalid stays high until its beat is taken, so a beat that the collector
holds back across W+2 sets the flag again there, and a collector that is
still stalling when the command acts is never reported as clear. A write with
csr_wstrb[0] low gives no command and answers OKAY. CLEAR_STALLED written
together with bit 0 or bit 1 gives each command in the same clk cycle.

Two CONTROL writes take effect at least four clk edges apart. The port's
readies return at W, so the next write's address and data are taken at W+2
at the soonest, and that write takes effect one clk_csr cycle later, at W+4.
The command level falls at W+2 and is low for at least one clk_csr cycle
before the next write raises it, so each write gives its own pulse. With two
CLEAR_STALLED writes at W and W+4, a stall at W+2 survives the first clear,
and the second clears STALLED at W+6 unless the stream stalls again then.

The read rows of the table hold only while clk_csr_en alternates (see
Clocks). While it does not, W+2 need not be a clk_csr edge, but the clk side
still holds: the write gives exactly one pulse, in the clk cycle that begins
at W+1, and STALLED falls at W+2 unless the stream stalls then.

STALLED and its clear path under the resets:

- rst_n alone clears STALLED and the clear pulse at the first clk edge at
  which it is asserted. The csr readies are low from the second clk_csr edge
  at which rst_n is asserted on revision 4 and brayer_poa_l40, and from the moment it is
  asserted on releases 1.0.1 to 1.5, until the third clk_csr edge at which it
  is high again (see Resets), so every read whose address is taken after
  that returns STALLED 0 until the next stall. A CLEAR_STALLED write that the port already held
  takes effect as usual at W, but its pulse is lost when the clk domain is in
  reset at clk edge W+1, that is, when rst_n is low at any of the clk edges
  W-1, W and W+1. This changes nothing that can be seen, since STALLED is 0
  then and cn_tvalid stays low until a window has been sent.
- rst_csr_n alone keeps STALLED, and the clk domain keeps watching the stream,
  so a stall while rst_csr_n is asserted is recorded. It clears the command
  level at the third clk_csr edge at which it is asserted on revision 4 and brayer_poa_l40,
  and at the first on releases 1.0.1 to 1.5. A write whose W comes after the
  first clk_csr edge at which rst_csr_n is asserted is lost with the rest of
  the port's state; on revision 4 and brayer_poa_l40 a write whose W is that first edge
  still takes effect and gives its command, and on releases 1.0.1 to 1.5 it
  is lost too. A level already raised at W has given its pulse at W+1 before
  rst_csr_n can clear it at W+2, so that clear completes and STALLED falls at
  W+2 as usual. The first read after rst_csr_n, taken at the third clk_csr
  edge at which rst_csr_n is high, returns STALLED as it stands, stalls
  during the reset included.
- Both resets together clear STALLED, the level and the pulse. The first read,
  taken at the fourth clk_csr edge at which both are high, returns STALLED 0.

Where requests meet
-------------------

- A write and a read of one register taken in the same clk_csr cycle: the
  read returns the value before the write.
- A SCORING write while a window is in progress: the window keeps its
  captured parameters.
- A CONTROL counter clear in the same clk cycle as a counted event: the
  counter reads 0 afterwards (see Registers for the cycle of each).
- A PHASE_FAULT clear pulse at the clk edge at which a fault sets the flag:
  PHASE_FAULT stays 1.
- A CLEAR_STALLED pulse and a stalled beat at one clk edge, W+2 of the
  write (see Output stall flag): STALLED stays 1.
- A STATUS read whose address is taken at W+2 of a CLEAR_STALLED write: it
  returns STALLED as it stood before the clear.
- Two CLEAR_STALLED writes in a row: they take effect at least four clk edges
  apart, and each clears STALLED at its own W+2 unless the stream stalls
  there (see Output stall flag).
- A subread arriving while a consensus packet is sent: taken into a free read
  buffer, aligned after the packet has been sent.
- A HOLD write and a header beat offered at a window boundary: the header is
  taken if it is offered, with sr_tready high, in a clk cycle that ends at or
  before W, and its window is then taken whole and counted as begun. From the
  clk cycle that begins at W the header waits. A header is therefore never
  half taken, and HELD then waits for that window's packet.
- HOLD set while a subread of the next window waits in a read buffer behind a
  consensus packet: the waiting window is begun, so it is aligned and sent in
  full before HELD rises.
- The sequencer and the graph update never share the node table: the update
  owns it while it builds or fuses, and the sequencer while it aligns. The
  traceback walker and the update share it during fusion, and the update goes
  first.

Resets
------

Both resets are asserted asynchronously and released synchronously, each by a
two-stage synchronizer on its own clock. The synchronizer's output falls as
soon as its reset port is asserted, and registers read only inside that
reset's domain take it synchronously, as a term of their data input, at the
next rising edge of their own clock: rst_n acts at the first clk edge and
rst_csr_n at the first clk_csr edge at which it is asserted. Each reset is the
reset of its interface, so the partner on that interface is reset with it, as
AXI requires, and the port outputs of the first table below fall at once,
since the synchronizer output also gates them.

On revision 4 and brayer_poa_l40 every register that is read across the two resets takes
its reset from a timed synchronizer, which samples its domain's synchronizer
output at two clock edges and so asserts and releases only at edges of its
clock. SCORING, INPUT.HOLD and the CONTROL command levels, which the clk
domain reads, take their reset values at the third clk_csr edge at which
rst_csr_n is asserted. The event counters, which the AXI4-Lite port reads,
take theirs at the third clk edge at which rst_n is asserted. The term of the
clk domain's reset that closes the AXI4-Lite readies falls at the second
clk_csr edge at which rst_n is asserted. None of these changes between edges
of its clock, so none loads a mix of old and reset bits, and while rst_csr_n
is high csr_awready, csr_wready and csr_arready change only at clk_csr edges:
the master and the port see each handshake alike. The designs of releases
1.0.1 to 1.5 take all of them from the first synchronizer (see Faults of
releases 1.0.1 to 1.5 below).

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
     - Port outputs during reset
   * - rst_n
     - graph, buffers, sequencer, lanes' control, counters, both streams,
       STATUS.PHASE_FAULT, STATUS.STALLED, the clk command pulses, the count
       of windows begun and unsent; not HOLD
     - 4 clk cycles
     - sr_tready, cn_tvalid low from the cycle it is asserted. csr_awready,
       csr_wready and csr_arready low, since the logic behind the AXI4-Lite
       port is in reset: on revision 4 and brayer_poa_l40 from the second clk_csr edge at
       which rst_n is asserted, on releases 1.0.1 to 1.5 from the moment it
       is asserted
   * - rst_csr_n
     - SCORING, INPUT.HOLD, the CONTROL command levels, the AXI4-Lite port
       state; not STALLED
     - 4 clk_csr cycles (8 clk cycles)
     - every csr ready and valid output low from the cycle it is asserted

rst_n alone leaves SCORING, any held AXI4-Lite write and clk_csr running. The
register that samples clk_csr_en is not reset, so clk_csr keeps its phase
through rst_n. rst_csr_n alone leaves windows in progress untouched, since
they hold their own parameters.

On revision 4 and brayer_poa_l40 a transfer taken at the first or the second clk_csr edge at
which rst_n is asserted completes as any other. A write to SCORING or INPUT
takes effect at its W. A CONTROL write answers OKAY, but its command is lost
in the clk domain's reset. A read returns the registers as they stand in the
clk cycle before the edge that takes its address, so the clk domain's fields
may already read their reset values (a counter read whose address is taken
after the third clk edge at which rst_n is asserted reads 0). An address or data beat that the port has not
taken by the second edge waits until the readies return. On releases 1.0.1
to 1.5 no transfer is taken from the moment rst_n is asserted, but see the
first fault below.

A synchronizer releases its domain at the second edge of its own clock at
which the reset port is high. The readies fall and the ports take their
first transfers after a reset as follows, with R the first clk edge at which
rst_n is high. The timed synchronizers release two edges of their clock
later than their domain; a SCORING, INPUT or CONTROL write that the port
takes in between wins over the reset, and no counted event comes that soon
after rst_n, so the later release cannot be seen at the ports.

.. list-table::
   :header-rows: 1

   * - Reset
     - Ports
     - Readies low from
     - Readies high from
     - First transfer taken at
   * - rst_n alone
     - subread stream
     - the moment rst_n is asserted
     - R+1, the second clk edge at which rst_n is high
     - R+2
   * - rst_n alone
     - AXI4-Lite
     - the second clk_csr edge at which rst_n is asserted, a transfer still
       being taken at the first and the second (revision 4, brayer_poa_l40); the moment
       rst_n is asserted (releases 1.0.1 to 1.5)
     - the third clk_csr edge at which rst_n is high: R+4 when R is a clk_csr
       edge, R+5 when R lies between two
     - the fourth clk_csr edge at which rst_n is high (R+6 or R+7)
   * - rst_csr_n alone
     - AXI4-Lite
     - the moment rst_csr_n is asserted
     - the second clk_csr edge at which rst_csr_n is high
     - the third clk_csr edge at which rst_csr_n is high
   * - both
     - AXI4-Lite
     - the moment rst_csr_n is asserted
     - the later of the two AXI4-Lite rows above
     - the clk_csr edge after that

The AXI4-Lite readies wait longer after rst_n because the clk domain's
release passes through a second synchronizer on clk_csr, so that they leave
from a clk_csr register. A write that the port held across rst_n keeps
awready and wready low until it takes effect. rst_n alone keeps HOLD, so if
HOLD is 1 when rst_n ends, the input is at a boundary and takes no header
until HOLD is written 0. HELD then reads 1, since no window has begun.

rst_csr_n alone clears HOLD synchronously: at the third clk_csr edge at which
it is asserted on revision 4 and brayer_poa_l40, and at the first on releases 1.0.1 to 1.5.
HELD falls in the clk cycle that begins at that edge, and from then on
sr_tready follows the read buffers, so a held input resumes. With both resets
asserted together, HOLD and the count of windows are both cleared, and after
both end the input takes a header at R+2. Released together, the AXI4-Lite
port takes its first transfer at the fourth clk_csr edge at which both are
high, one clk_csr cycle after the time of rst_csr_n alone.

An INPUT write that the AXI4-Lite port already holds when rst_n is asserted
takes effect as usual, since the port runs on clk_csr.

Faults of releases 1.0.1 to 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every design of releases 1.0.1 to 1.5 (1.0.1, the compact outline of 1.1, the
900 MHz grade of 1.2, revision 2, the spare-cell base, revision 3 and
stepping B0) has the two faults below. Revision 4 and brayer_poa_l40 of
release 1.6 have neither.

1. rst_n alone can split an AXI4-Lite handshake. The readies fall within
   about 100 ps of rst_n, between two clk_csr edges, through the
   asynchronous clear of the clk domain's reset synchronizer and of its
   copy on clk_csr. A master that samples a ready as high at a clk_csr edge
   that the port already sees low counts a transfer that the port did not
   take: a read then never gets its R beat and the master waits forever, or
   a write never gets its B beat. With the delays the other way round, or a
   register at that edge going metastable, the port takes a request that the
   master did not see taken, so a write is done twice or an R beat comes that
   no read is owed, and the captured address and read data can mix old and
   new bits. In the same way SCORING, INPUT.HOLD and the command levels can
   load a mix of old and reset bits at the first clk_csr edge of rst_csr_n
   alone, and a window whose first header is taken in the next two clk cycles
   can capture that mix; HOLD can then change sr_tready between clk edges. A
   counter read whose address is taken at the clk_csr edge after rst_n is
   asserted can return a mix of its old value and 0. Integration rule for
   these designs: assert rst_n alone only while the AXI4-Lite master offers
   no request and has none outstanding, or assert rst_csr_n with it, and
   assert rst_csr_n alone only while the subread source offers no header.
2. STATUS.BUSY reads 0 while a window that has begun is still receiving its
   first packet: it rises only when that packet's last beat has been taken.
   With HOLD set, HELD still tells whether every window begun has been
   sent.
