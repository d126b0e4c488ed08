Brayer-POA release 1.4: integration notes
=========================================

Release 1.4 holds two databases of the block, both named brayer_poa and
both on release 1.0.1's die, pins and power grid. The spare-cell base is
revision 2 (ID 0x504f4102) with 2,071 spare cells in free sites. Revision 3
(ID 0x504f4103) adds the output stall flag as a metal-only ECO on that base.
It uses 29 of the spares (four scan flops and 25 gates, eight of them
buffers), so 2,042 remain for later fixes. The base's text views are in
views_spare/ and revision 3's in views_rev3/. ``make ECO=spare handoff``
and ``make ECO=rev3 handoff`` build the whole sets into
build/spare/handoff/ and build/rev3/handoff/. Release 1.3's views
(revision 2) stay in views_rev2/.

Revision 3 was built again for release 1.4.1, with a routing stage that
keeps every wire of the base. Every revision 3 figure on this page is for
release 1.4.1's revision 3, the database of run 023, and for its views in
views_rev3/. It uses the same spares and scan chains as release 1.4's
revision 3 (run 022), and one spare NAND2 (spare_c085_nand2xp5_0), which
sits next to the start of the buffer chain that carries STALLED, now reads
the chain's first repeater rather than its far end. Release 1.4's revision
3 differed in its masks and views as the release 1.4 notes give.

Everything the integration notes of release 1.0.1 and of revision 2 say
still holds unless this page says otherwise. That covers the clocking of
clk_csr, how the port budgets count, the test protocol, the keep-out and
the estimates behind the SRAM views. The view deltas below come from
comparing the committed views in views_rev2/, views_spare/ and views_rev3/.
The mask list comes from the GDS comparison of ``make ECO=rev3 eco-layout``
(masks.txt) and the wire list from its comparison of the routed nets
(eco_wires.txt). The scan facts come from its scan stage (metal_2_scan.log,
scan_chains.txt) and from the chains traced in the three final netlists.
These notes quote no sign-off figure for release 1.4 or 1.4.1.

Register map
------------

Revision 3 keeps every register of revision 2 and adds one command bit and
one status bit. The spare-cell base has revision 2's register map.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Revision 2 and the spare-cell base
     - Revision 3
   * - 0x000
     - ID
     - 0x504f4102
     - 0x504f4103 (bits 7:0 give the revision)
   * - 0x004
     - CONTROL
     - bit 0 clears the counters, bit 1 clears PHASE_FAULT, bit 2 is ignored
     - bit 2 CLEAR_STALLED clears STATUS.STALLED, a one-cycle clk command
       like bits 0 and 1
   * - 0x008
     - STATUS
     - bits 0 to 2 (PHASE_FAULT, BUSY, HELD), bit 3 reads 0
     - bit 3 STALLED, set at every clk edge with cn_tvalid 1 and cn_tready 0
       at the ports; bits 31:4 read 0

STALLED is cleared by rst_n and by CLEAR_STALLED, and rst_csr_n keeps it.
The resets' minimum lengths and the cycles at which the ports open after
each reset are revision 2's. The interface description (Output stall flag,
Resets) gives the cycle of every event.

Software must test STATUS bits by mask and ignore STATUS bits 31:4. It
must write 0 to CONTROL bits 31:3, which are reserved. A stall is ordinary
backpressure from the collector, so STALLED will often read 1 in service.

For bring-up the processor uses the flag as follows:

1. Write CONTROL = 0x4 with csr_wstrb[0] high. W is the clk_csr edge at
   which csr_bvalid of that write rises.
2. Run traffic.
3. Read STATUS and test bit 3. A 1 means that the collector held back at
   least one consensus beat since the clear.

The clear acts at clk edge W+2. A STATUS read whose address is taken at
W+2, which is the soonest a master can issue one after seeing csr_bvalid,
still returns the value from before the clear. Reads taken from W+4 on show
the cleared flag, unless the stream stalls again at W+2 or W+3.

Compatibility with revision 2 software is given in the interface description
(Registers). In functional mode revision 3 behaves exactly as revision 2 but
for the ID, as long as the consensus stream has not stalled since the last
rst_n or CLEAR_STALLED. Three kinds of revision 2 software need a change:

- code that compares STATUS as a whole, for example waiting for 0x4 to see
  HELD, since the value it waits for never comes once STALLED is 1;
- code that accepts only ID 0x504f4102 rather than a revision of 2 or more;
- code that writes ones to reserved CONTROL bits, since a 1 in bit 2 now
  clears STALLED (this changes nothing else).

Software written for revision 3 runs on revisions 1 and 2 too, since they
read STATUS bit 3 as 0 and ignore CONTROL bit 2.

Masks
-----

No cell is added, removed, resized or moved between the spare-cell base and
revision 3. The router keeps every wire of the base and routes only the new
nets and the branches that the ECO adds to or takes from nets of the base,
on M2 to M4 with V1 to V4. It touches 70 nets, adds 105, 211 and 621 um of
wire on M2, M3 and M4, and removes 43, 28 and 25 um there. The GDS
comparison counts the shapes that differ on each layer, and then decides
each mask by what is drawn on it, merged over the die. Seven masks change.

.. list-table:: Shapes and drawn masks from the base to revision 3
   :header-rows: 1

   * - Mask
     - Wires, only in the base / only in revision 3
     - Via shapes, only in the base / only in revision 3
     - Drawn mask
   * - M1
     - none
     - 65 / 92
     - equal
   * - M2
     - 162 / 216
     - 189 / 294
     - changed over 2.078 um2
   * - M3
     - 111 / 271
     - 135 / 441
     - changed over 3.993 um2
   * - M4
     - 10 / 133
     - 11 / 240
     - changed over 14.528 um2
   * - M5
     - 1 / 2
     - 0 / 1
     - equal
   * - V1
     - none
     - 65 / 92
     - changed over 0.051 um2
   * - V2
     - none
     - 124 / 202
     - changed over 0.106 um2
   * - V3
     - none
     - 11 / 239
     - changed over 0.108 um2
   * - V4
     - none
     - 0 / 1
     - changed over 0.0006 um2

The V1 vias that the ECO adds or takes away have their M1 metal inside the
cell pins, so the drawn M1 mask is the base's and M1 carries no new wire.
One new branch joins its net's M5 wire of the base through a V4 via. The
router writes that M5 wire as two segments of the same total length where
the via lands, so M5 shows shapes that differ but its drawn mask is the
base's. M6, M7, V5 and V6 do not differ at all, and neither do V7, M8, V8,
M9 or any layer below M1.

For a chip team this means the following. The spare-cell base is the
database from which release 1.4 is taped out, and its base layers stay for
revision 3 and for any later metal fix. A chip made from the spare-cell base
(revision 2's function) becomes revision 3 with a respin of the seven masks
M2, M3, M4 and V1 to V4. M1, M5 to M9 and V5 to V8 are reused with every
base layer. Release 1.4's revision 3 (run 022) routed every net of the base
that it touched again whole and changed thirteen masks, M1 to M7 and V1 to
V6. Its masks do not match this database (its M6, for one, differs from the
base's), so a respin to revision 3 uses the masks of release 1.4.1. Release
1.3's database has fill cells where the base has spares, so moving from
release 1.3 to any database of release 1.4 or 1.4.1 needs a full mask set
once.

LEF
---

The three LEF abstracts are equal but for their first line, which names the
database they were written from. A comparison by pin and by layer finds no
difference:

- size 287.55 by 191.7 um, class BLOCK;
- 280 pins (278 signal pins, VDD and VSS) with the same direction, use,
  layer and rectangles, that is 244 signal pins on M4, 34 on M5 and 52
  straps each of VDD and VSS on M9;
- obstructions on M1 to M9 and on the LVTN, LVTP, RVTN and RVTP layers, one
  rectangle over the whole die on each layer.

Because the abstract covers every routing layer with one obstruction, the
new wires of revision 3 do not show in it. pins.txt is the same in all
three folders.

Liberty
-------

The Liberty models keep their 278 pins and 488 arcs at each corner. For
each arc we take the largest value of each table (rise and fall apart),
which is its worst delay or constraint, and compare it between two views at
the same corner. The models carry no cell_leakage_power, so the leakage
record (below) is the only leakage view. The area attribute, which counts
the cells, rises from 28,008.111 um2 in revision 2 to 28,257.487 um2 in the
base (the spares) and stays there in revision 3.

From revision 2 to the spare-cell base, six constraint values of
sr_tdata[40] and sr_tdata[41] move by 0.52 to 0.64 ps at SS, and nothing
moves by more than 0.5 ps at TT or FF. No pin capacitance moves by more than
0.024 fF (scan_in[9]). The revision 3 figures below therefore also describe
the step from release 1.3 within 0.7 ps.

From the base to revision 3 the moves of more than 0.5 ps are 96 at SS, 83
at TT and 40 at FF, and no pin capacitance moves by more than 0.0062 fF
(cn_tdata[16]). Every move of more than 1.4 ps is at a port next to the
changed logic. cn_tvalid and cn_tready set STALLED, csr_araddr and
csr_arvalid reach the read data bits 0 and 3, and csr_bready takes part in
the write that raises the CLEAR_STALLED command level.

.. list-table:: Worst values from the base to revision 3, in ps
   :header-rows: 1

   * - Pin
     - Value
     - SS
     - TT
     - FF
   * - cn_tvalid
     - clock to output, late
     - 1,107.4 to 1,117.5 (+10.1)
     - 763.1 to 769.5 (+6.4)
     - 571.9 to 576.4 (+4.5)
   * - cn_tvalid
     - clock to output, early
     - 802.7 to 809.9 (+7.2)
     - 552.0 to 556.7 (+4.7)
     - 413.0 to 416.3 (+3.3)
   * - cn_tready
     - hold
     - 222.8 to 221.1 (-1.7)
     - 180.8 to 179.2 (-1.6)
     - 157.0 to 156.2 (-0.8)
   * - csr_arvalid
     - setup
     - 128.6 to 159.9 (+31.3)
     - 59.8 to 79.8 (+20.0)
     - 18.8 to 33.0 (+14.2)
   * - csr_arvalid
     - hold (fall)
     - 234.0 to 228.7 (-5.3)
     - 190.2 to 186.2 (-3.9)
     - 164.8 to 162.2 (-2.7)
   * - csr_araddr, bits 0 to 11
     - setup, every bit
     - +3.7 to +4.3 (bit 0 480.8 to 485.0)
     - +0.7 to +5.1
     - +2.2 to +5.5
   * - csr_araddr bits 4 and 5
     - hold
     - +25.5, +29.0 (bit 5 158.3 to 187.3)
     - +16.2, +16.2
     - +10.6, +10.6
   * - csr_araddr bits 6 to 11
     - hold
     - +1.5 to +2.9
     - +1.9 to +2.7
     - +0.9 to +1.1
   * - csr_bready
     - hold (fall)
     - 204.1 to 195.6 (-8.5)
     - 171.9 to 162.7 (-9.1)
     - 151.3 to 144.0 (-7.3)
   * - csr_wdata[1,3,4], csr_wstrb[1]
     - setup and hold
     - -0.6 to +0.7
     - -0.6 to +0.5
     - -0.3 to +0.5
   * - every other csr_* pin
     - all arcs
     - within 0.5
     - within 0.5
     - within 0.5

Setup of cn_tready moves by less than 0.1 ps, and so does the hold of
csr_araddr bits 0 to 3. No csr_* pin capacitance moves at all. The
remaining moves beyond 0.5 ps are small:

- sr_tlast hold, +1.2 ps at SS, +0.8 ps at TT, +1.0 ps at FF;
- sr_tdata bits 0 to 15 setup, -1.0 ps at SS and -0.9 ps at TT, and the
  hold of bits 0 and 24, +1.0 ps at SS, +0.6 ps at TT and +0.7 ps at FF;
- sr_tdata bits 23, 32 and 40, setup +0.9 to +1.3 ps and hold -0.8 to
  -0.9 ps at SS, and setup +0.6 to +0.9 ps at TT;
- cn_tlast clock to output, +1.0 ps at SS, +0.7 ps at TT and +0.5 ps at FF.

SDC
---

Of the six SDCs, only the functional TT one changes a delay. Its csr_* -min
port delays move by 0.1 ps (47.7 to 47.8 ps on the inputs, -47.7 to -47.8
ps on the outputs), because clk_csr gained one register (the CLEAR_STALLED
command level) and the clk_csr arrivals that the delays count from moved
with it by 0.1 ps or less. At SS and FF the rounded delays stay as they
were. The budgets themselves are unchanged (1,100 ps on the AXI4-Lite
port, 500 ps on the subread stream and clk_csr_en, 560 ps on the consensus
stream), and the delays of every clk port are the base's. The other five
SDCs differ only in their header, which gives the clock arrivals and counts
the registers.

.. list-table:: csr_* port delays in the functional SDCs, base to revision 3, in ps
   :header-rows: 1

   * - Corner
     - Input -max
     - Input -min
     - Output -max
     - Output -min
   * - SS
     - 1,175.8
     - 63.9
     - 1,024.2
     - -63.9
   * - TT
     - 1,156.2
     - 47.7 to 47.8
     - 1,043.8
     - -47.7 to -47.8
   * - FF
     - 1,145.2
     - 38.7
     - 1,054.8
     - -38.7

The headers count 16,551 clk and 129 clk_csr registers in functional mode
(16,548 and 128 in the base) and 16,680 registers in shift mode (16,676).
From revision 2 to the base only the functional TT SDC changes, by 0.1 ps
on the clk port delays (the median late arrival 249.5 to 249.6 ps).

Leakage
-------

.. list-table:: TT leakage record, in uW
   :header-rows: 1

   * - View folder
     - Database
     - Standard cells
     - Memories (estimate)
     - Total (estimate)
     - RVT / LVT / SLVT
   * - views_rev2/
     - eco_7_v1
     - 15.819
     - 1,031.2
     - 1,047.019
     - 96.4 / 3.6 / 0%
   * - views_spare/
     - spare_3_v1
     - 16.028
     - 1,031.2
     - 1,047.228
     - 96.5 / 3.5 / 0%
   * - views_rev3/
     - metal_5_v1
     - 16.028
     - 1,031.2
     - 1,047.228
     - 96.5 / 3.5 / 0%

The spares add 0.209 uW a copy (13.4 uW over 64 copies), which matches the
208.8 nW estimate of the Spare-cell base (Budget). Revision 3 rewires spares
that were already there, so its leakage is the base's. Neither database of
release 1.4 has a Vt recovery step of its own, so the closed and final rows
of each record give the same figure.

Test
----

The test protocol is release 1.0.1's. The spare-cell base keeps revision 2's
sixteen chains flop for flop, since its spares are on no chain. Revision 3
stitches its four new registers, each a spare SDFHx1 that joined the clock
leaf nearest to it, into the nearest of the shortest chains that carry its
clock. Only chain 15 carries clk_csr registers, so the clk_csr flop makes
chain 15 the longest.

.. list-table::
   :header-rows: 1

   * - Chain
     - Revision 2 and base
     - Revision 3
     - New flop (register, clock)
     - Position from scan_in
     - Between
   * - 11
     - 1,041
     - 1,042
     - spare_c059_sdfhx1_1 (u_csr.clear_stalled_seen, clk)
     - 170
     - u_window.window_tag[5] and u_window.window_tag[4]
   * - 12
     - 1,041
     - 1,042
     - spare_c059_sdfhx1_0 (u_csr.cmd_clear_stalled, clk)
     - 508
     - u_subread_in.buffer_word_valid[1][3] and buffer_word_valid[0][3]
   * - 13
     - 1,041
     - 1,042
     - spare_c073_sdfhx1_1 (u_csr.stalled, clk)
     - 140
     - u_sequencer.pred_queue_node[7][2] and u_sequencer.pred_queue_shift[1][9]
   * - 15
     - 1,042
     - 1,043
     - spare_c038_sdfhx1_1 (u_csr.clear_stalled_level, clk_csr)
     - 961
     - u_csr.scoring[19] and u_csr.scoring[13]

Chains 0 to 10 and 14 keep 1,042 flops and their order. The chains hold
16,673 flops in all (16,669 in revision 2), fifteen chains of 1,042 and one
of 1,043. A test program for revision 3 must change the following:

- the shift count of a load or unload, which rises from 1,042 to 1,043
  cycles with the longest chain;
- the expected scan_out streams of chains 11, 12, 13 and 15, in which every
  flop between scan_in and the new flop unloads one cycle later, while the
  flops between the new flop and scan_out keep their unload cycle;
- the polarity of those four chains, since each new flop drives the next
  scan input from its QN, as every scan flop of the block does, and so adds
  one inversion between scan_in and scan_out.

The chains traced in the netlist of release 1.4.1's revision 3 are those of
release 1.4's revision 3 flop for flop. The project's scan shift check
(run 023's own checks) shifted every chain of release 1.4.1's revision 3
netlist at these lengths and polarities and passed, and the reset-capture
check found the three new registers with a reset value holding it (run 022
found the same on release 1.4's netlist). The
ATPG patterns must come from the revision 3 netlist of release 1.4.1. On
the spare-cell base the chains and their order are revision 2's, and the
spares drive nothing.

What does not change
--------------------

Between revision 2, the spare-cell base and revision 3 the following stay
as they are:

- the ports and their directions;
- every pin's layer, rectangle and edge, and the pin order along each edge;
- the outline, 287.55 by 191.7 um;
- the VDD and VSS straps on M9, which the LEF gives as pins, and the power
  grid on M8 and M9, whose masks revision 3 leaves as the base has them;
- the clock port clk at the southwest corner and clk_csr_en among the
  subread pins on the west edge.

The clock tree keeps its buffers and nets. Revision 3 only connects its four
flops to existing leaves as new sinks. The sign-off configuration of
revision 3 holds ports, pins, pin order, outline, base layers and clock
tree against the base, with those four flops as its only exceptions, and
holds V5 to V8 and M6 to M9 as the base has them.

Known faults
------------

The spare-cell base and revision 3 have the two faults that the interface
description lists under Resets, Faults of releases 1.0.1 to 1.5, and the
integration rule given there for rst_n alone and rst_csr_n alone applies to
them. Release 1.6 carries the mends in revision 4, the 32-lane design that
``make ECO=rev4`` builds (see its integration notes), and in the derivative
brayer_poa_l40.
