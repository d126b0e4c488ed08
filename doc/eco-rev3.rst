Revision 3 ECO plan
===================

Revision 3 (release 1.4) adds the output stall flag to revision 2 as a
metal-only ECO. Its base is revision 2's final database with the spare cells
of release 1.4 in free sites (see Spare-cell base). The new logic is built
from those spare cells, and only the metal and via layers change.

Function
--------

The RTL change is a patch in eco/rev3 (rtl.patch), applied after revision 2's
patches to the copies of the sources. It touches the CSR unit and the top
level's wiring only.

- Four registers are added in the CSR unit: the CLEAR_STALLED command level
  on clk_csr (reset by rst_csr_n), its sampling register on clk (no reset),
  the command pulse on clk (reset by the clk domain's reset) and STALLED on clk
  (reset by the clk domain's reset).
- The write decode gains CONTROL bit 2 for the new level, beside bits 0 and
  1. The write response does not change, since CONTROL already answers OKAY.
- STALLED is set from the consensus stream's cn_tvalid and cn_tready at the
  ports and cleared by the pulse, with the set first.
- The read decode gains STATUS bit 3, which carries STALLED, and the ID's
  value rises from 0x504f4102 to 0x504f4103, which changes its bit 0 only.

The endpoints that change function are bits 0 and 3 of the read data
register and the D inputs of the four new registers. Every other endpoint
keeps its function.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Revision 2
     - Revision 3
   * - read data bit 0
     - ID reads 0 in bit 0
     - ID reads 1 in bit 0
   * - read data bit 3
     - 0 for STATUS
     - STALLED for STATUS
   * - clear_stalled_level
     - none
     - CONTROL write with csr_wstrb[0] high and bit 2 set
   * - clear_stalled_seen
     - none
     - clear_stalled_level
   * - cmd_clear_stalled
     - none
     - level and not seen
   * - stalled
     - none
     - set by a stalled beat, cleared by the pulse

Physical plan
-------------

``make ECO=rev3 eco-layout`` builds the ECO into build/rev3/flow/ from the
spare-cell base's final database, which make builds first. No cell is added,
removed, resized or moved; every step changes nets and wires only.

1. Plan. Revision 3's RTL is synthesized with release 1.0.1's script. The
   cone plan (``flow/eco_cones.py``) compares that netlist with the start
   database's own netlist, which holds revision 2's ECO cells, with scan_en
   held at 0 as in functional mode; the scan lockup latches and the spare
   cells are left out of the comparison of registers. Endpoints that change
   value on random vectors are patched, and every restructured endpoint of
   the CSR unit is proved equal by the SMT solver. A patch point whose new
   value only gains ones is rectified: it keeps its old cone, and one OR
   term (an existing net, ANDed with a new register's output or a second
   existing net) is added behind it, proved equal by the solver. The read
   data bits 0 and 3 are patched this way; the four new registers' cones
   come from revision 3's synthesis.
2. Map (``flow/spare_map.py``). The plan's gates form one combinational
   block, which synthesis maps onto the spare kinds of gate (INV, BUF, NAND2,
   NOR2, AOI21, OAI21, XOR2) for least area. Each new register takes a spare
   scan flop (SDFHx1) and each mapped gate a free spare of its kind. A new
   register and the gates of its data cone sit by the database pins of that
   cone, so that STALLED and its set logic lie by the consensus output stage
   next to cn_tvalid and cn_tready, and a path that crosses the die runs from
   register to register with a whole cycle. Other gates take, in rounds, the
   point of least wire to their pins (the median along each axis), without
   being drawn towards a register whose output they read. A net of the map
   whose pins span more than 60 um is driven through a spare BUFx2 next to
   its driver, and a spare reads the nearest buffered copy of a database net.
   A spare further than 40 um from its point stops the map and names the kind
   and the place: a fault of the spare plan.
3. Netlist (stage metal_1_map). Each used spare's pins leave their tie net
   for the mapped nets; the loads of each patched net move to the new net,
   and the old net then feeds only the rectifying gate. A spare reads an
   input port behind its first buffer and an output port ahead of its
   output buffer.
4. Clock and scan (stage metal_2_scan). Each used spare flop joins the
   nearest leaf net of its own clock root (clk, or clk_csr behind the CSR
   clock gate) and the scan enable of the flop beside it, and is stitched
   into the nearest of the shortest chains that carry its clock, by metal.
   The chains differ by at most one flop.
5. Routing (stage metal_3_route). The earlier stages move pins and keep
   every wire of the base; each lists its moves. This stage puts the base's
   connections back and makes the same moves inside one incremental session
   of the global router, so that the router keeps the wires of every touched
   net of the base, takes off the branches to pins that left a net (the tie
   nets of the used spares' inputs, the scan links that a spare flop now
   breaks, the loads that move to a rectifying gate), and routes only the
   new nets and the new branches. The global router routes the changed
   parts on M2 to M4, and the new nets keep to M2 to M4 in detailed routing.
   The nets of the base get no layer range, since the router routes a net
   again whole when its wires lie outside its range; they are routed first
   and without timing, so that each new branch keeps to the layers of its
   guide and joins the old tree there. Detailed routing must end with no
   violation and the wiring with no open, dead end or ring.
6. Timing (stage metal_4_timing). Setup and hold on extracted wires, in
   both modes at the slow and fast corners. A miss stops the stage: it could
   be mended only with further spares, not by resizing or adding a cell.
7. V1 and masks (stage metal_5_v1, then the mask comparison). The V1
   spacing rules run over the whole GDS, and a marker stops the stage, since
   no cell may move; only the markers that the kit's own layouts of
   DFFASRHQNx1 and DFFHQNx1 make are discounted, as in the spare-cell base.
   ``flow/mask_diff.py`` then compares the GDS with the base's: no cell
   placement or cell layout may differ, and only the listed masks may change.
   A mask changes when what is drawn on it, merged over the die, differs; a
   wire of the base that the router writes as two segments where a branch
   joins it, or a via whose metal lies inside an existing wire or pin, leaves
   its metal mask as it was. The list is M2 to M4 and V1 to V4.
   ``flow/eco_wires.py`` lists the touched nets and the wire and vias added
   and removed on each layer (build/rev3/flow/eco_wires.txt).

Sign-off: the revision 3 configuration keeps ports, pins, pin_order,
outline, base_layers and clock_tree against the spare-cell base's final
DEF. Its except list holds only the four used spare flops, which become new
sinks of the clock tree. Its layers name the layers that stay as they are:
V5 to V8 and M6 to M9. That check counts a via on both metal layers that it
touches, so M1 (the new V1 vias on cell pins) and M5 (one V4 via that lands
on an M5 wire of the base) count as changed there, although their drawn
masks are equal. The equiv check compares the final netlist with revision
3's synthesis; the project's own equivalence check compares it with
revision 3's RTL.

Known weak points of the plan: cn_tready enters on the east edge with 0.56
ns of input delay while the CSR unit lies at the north-west corner, so two
register-to-register paths cross the die (the clear pulse to STALLED, and
STALLED to the read data); and one new branch joins its net's old tree on M5
through a V4 via, so V4 changes with the lower masks (seven masks in all: M2
to M4 and V1 to V4). Release 1.4 routed each touched net again whole, on M1
to M7, and changed thirteen masks (run 022); release 1.4.1 keeps the base's
wires (run 023).
