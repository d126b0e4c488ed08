Brayer-POA release 1.5, stepping B0: integration notes
======================================================

Stepping B0 is revision 3 built again from synthesis as a new full-layer
database. Its function, RTL, register map and ID (0x504f4103) are revision
3's, and so are its die (287.55 x 191.70 um), supply straps, layers,
keep-out, port budgets, resets, clocking of clk_csr and test protocol. Only
the implementation is new: a two-run synthesis that gates the clocks of
registers with an enable and lets the logic read the flip-flops' inverted
outputs, the pins in release 1.2's order, scan chains ordered by clock leaf,
and the spare-cell plan of release 1.4 placed again. The views keep the
block's name, brayer_poa, so B0 drops into revision 3's instance; its text
views are in views_b0/, and ``make STEPPING=b0 handoff`` builds the whole
set into build/b0/handoff/. Everything the integration notes of release
1.0.1, revision 2 and revision 3 say holds for B0 unless this page says
otherwise. Figures are from B0's sign-off run 026 and the project's own checks on
its database, and revision 3's from run 023.

Telling B0 from revision 3
--------------------------

Software cannot: the ID register reads 0x504f4103 on both, and no register
or cycle differs. A chip team tells them apart by the database:

- the hand-off files' sha256 in the release notes (release 1.5 for B0,
  release 1.4.1 for revision 3); the first line of every text view names the
  database it was written from (clock_vt.odb for B0, metal_5_v1.odb for
  revision 3);
- the pin order (below): on B0 every bus runs in index order along its edge;
- the netlist: B0 holds 249 integrated clock gates (ICGx2) where revision 3
  holds 52, the new ones named ``*clockgate$_N``, 26 SLVT clock buffers,
  and no ``eco_rev3_*`` or ``remap_*`` cells, since revision 3's logic is
  synthesized in place and not mapped onto spares;
- on silicon, only the chip's own stepping or mask identification can tell,
  so a chip that carries either should record which database it took.

A chip made from revision 3's masks cannot become B0 by a metal change: B0
is a full mask set, with its own spare cells for later metal fixes.

Pins
----

The pins keep their edges (streams and AXI4-Lite on the west and east
edges, test ports on the north edge, clk at the southwest corner) and their
layers (M4 on the west and east edges, M5 on the north edge). Every bus now
runs in index order along its edge, as on release 1.2's speed grade, which
closes release 1.0.1's bus-order item for this database. The pin placer
spreads the pins over the same regions as release 1.2's from the same
script, so the buses run in the same order as release 1.2's, but the placer
puts a few single-bit AXI4-Lite pins of the west edge (csr_awvalid,
csr_awready, csr_bready, csr_wvalid, csr_rvalid, csr_rready, csr_rresp)
elsewhere among the buses, and the offsets differ from release 1.2's by up
to 9.6 um on the west edge, 21.0 um on the north edge and 4.8 um on the east
edge. Against revision 3, 176 of the 177 west pins, 33 of the 34 north pins
and 64 of the 67 east pins move, by up to 15.2, 285.4 and 66.1 um.
views_b0/pins.txt gives each pin's edge, layer and offset; a top level that
carries both databases needs a pin map for each.

Liberty, SDC and LEF
--------------------

The Liberty models keep 278 pins and 758 timing tables at each corner.
Taking the largest value of each table of each arc, as the revision 3 notes
do, and comparing it with revision 3's:

.. list-table:: Largest table value of each arc, change from revision 3 to B0, in ps
   :header-rows: 1

   * - Pins
     - Arc
     - SS
     - TT
     - FF
   * - clk
     - clock to output
     - +11.2 to +22.4
     - +9.5 to +14.9
     - +10.1 to +11.7
   * - clk
     - min pulse width
     - -0.1 to +12.8
     - -0.6 to +24.6
     - +18.6 to +27.9
   * - clk
     - minimum period
     - -6.8
     - -11.0
     - -23.7
   * - clk_csr_en
     - hold
     - +21.4 to +25.0
     - +17.4 to +18.6
     - +15.1 to +15.3
   * - clk_csr_en
     - setup
     - -21.6 to -17.3
     - -16.1 to -14.9
     - -13.7 to -13.3
   * - cn_tdata
     - clock to output
     - +132.3 to +320.4
     - +95.2 to +211.8
     - +68.6 to +152.2
   * - cn_tlast
     - clock to output
     - +229.5 to +231.3
     - +156.5 to +158.1
     - +113.3 to +116.0
   * - cn_tready
     - hold
     - -44.0 to -40.4
     - -32.9 to -28.6
     - -23.8 to -19.2
   * - cn_tready
     - setup
     - +21.3 to +51.7
     - +21.0 to +33.0
     - +19.7 to +21.9
   * - cn_tvalid
     - clock to output
     - +32.4 to +44.3
     - +28.9 to +30.4
     - +19.0 to +25.0
   * - csr_araddr
     - hold
     - -23.2 to +113.0
     - -9.7 to +75.3
     - -3.8 to +54.2
   * - csr_araddr
     - setup
     - -182.8 to -67.7
     - -122.2 to -45.7
     - -88.9 to -33.9
   * - csr_arready
     - clock to output
     - +28.1 to +35.6
     - +18.8 to +23.1
     - +13.8 to +15.5
   * - csr_arvalid
     - hold
     - +4.8 to +54.1
     - +2.2 to +39.5
     - +1.5 to +30.3
   * - csr_arvalid
     - setup
     - +19.5 to +61.2
     - +8.9 to +38.3
     - +4.1 to +25.8
   * - csr_awaddr
     - hold
     - +21.8 to +60.7
     - +16.0 to +43.0
     - +13.1 to +32.6
   * - csr_awaddr
     - setup
     - -63.4 to -18.9
     - -41.9 to -17.6
     - -30.7 to -13.8
   * - csr_awready
     - clock to output
     - +25.0 to +32.2
     - +16.7 to +20.9
     - +12.0 to +14.0
   * - csr_awvalid
     - hold
     - +14.7 to +19.3
     - +10.1 to +12.2
     - +7.9 to +10.4
   * - csr_awvalid
     - setup
     - -122.3 to -120.0
     - -84.7 to -82.1
     - -64.4 to -59.7
   * - csr_bready
     - hold
     - +39.4 to +62.2
     - +30.8 to +45.1
     - +25.1 to +35.4
   * - csr_bready
     - setup
     - -53.9 to -46.2
     - -39.2 to -34.6
     - -33.5 to -26.1
   * - csr_bresp
     - clock to output
     - +5.0 to +20.7
     - +4.3 to +14.4
     - +3.8 to +10.6
   * - csr_bvalid
     - clock to output
     - +24.4 to +26.8
     - +17.4 to +18.2
     - +12.9 to +13.3
   * - csr_rdata
     - clock to output
     - -120.1 to +30.4
     - -76.8 to +20.0
     - -51.4 to +14.4
   * - csr_rready
     - hold
     - +33.1 to +33.2
     - +21.1 to +21.7
     - +16.2 to +17.5
   * - csr_rready
     - setup
     - -19.5 to +0.3
     - -15.6 to -2.1
     - -14.0 to -3.0
   * - csr_rresp
     - clock to output
     - +4.4 to +6.6
     - +4.2 to +4.8
     - +3.6 to +4.2
   * - csr_rvalid
     - clock to output
     - +21.8 to +24.0
     - +15.4 to +16.4
     - +11.8 to +12.1
   * - csr_wdata
     - hold
     - +4.7 to +59.8
     - +6.2 to +42.3
     - +7.5 to +32.8
   * - csr_wdata
     - setup
     - -66.3 to -9.2
     - -45.2 to -10.9
     - -34.9 to -9.6
   * - csr_wready
     - clock to output
     - +27.4 to +34.6
     - +18.0 to +22.2
     - +12.8 to +14.7
   * - csr_wstrb
     - hold
     - +18.8 to +49.2
     - +13.7 to +35.6
     - +10.5 to +28.2
   * - csr_wstrb
     - setup
     - -55.2 to -19.2
     - -37.1 to -14.3
     - -28.8 to -11.0
   * - csr_wvalid
     - hold
     - +46.6 to +56.5
     - +33.5 to +40.7
     - +23.9 to +30.7
   * - csr_wvalid
     - setup
     - -13.7 to -3.0
     - -10.6 to -3.2
     - -8.5 to -3.6
   * - rst_csr_n
     - setup
     - -51.3
     - -41.0
     - -31.3
   * - rst_n
     - setup
     - +4.3
     - +4.8
     - +3.8
   * - sr_tdata
     - hold
     - -27.8 to +47.7
     - -8.5 to +34.0
     - -3.9 to +25.4
   * - sr_tdata
     - setup
     - -120.4 to +132.8
     - -66.4 to +85.0
     - -46.6 to +60.0
   * - sr_tlast
     - hold
     - -4.7 to +17.0
     - -0.6 to +14.7
     - +0.9 to +13.2
   * - sr_tlast
     - setup
     - -5.6 to +16.5
     - -5.3 to +9.3
     - -6.7 to +8.5
   * - sr_tready
     - clock to output
     - +51.5 to +84.4
     - +42.3 to +50.2
     - +33.3 to +34.8
   * - sr_tvalid
     - hold
     - -24.5 to -5.1
     - -14.9 to +2.3
     - -9.0 to +3.5
   * - sr_tvalid
     - setup
     - +31.1 to +41.2
     - +13.1 to +16.3
     - +1.8 to +18.1

The largest moves are the consensus stream's outputs: B0's cn_tdata and
cn_tlast registers read their QN through the second synthesis run's small
gates, and the port lies farther from them, so clock to output at SS grows
by up to 320 ps. The sign-off times every output against its 560 ps budget
outside the block: the worst consensus output keeps 146.6 ps at SS
(cn_tdata[36]; revision 3 393.9 ps), and cn_tvalid 98.3 ps (126.5 ps). The
AXI4-Lite inputs gain setup room (csr_araddr up to 183 ps less setup at
SS). Pin capacitances move by at most 3.26 fF (sr_tvalid, down).

The SDCs keep revision 3's budgets (1,100 ps on the AXI4-Lite port, 500 ps
on the subread stream and clk_csr_en, 560 ps on the consensus stream); the
port delays that count from the registers' median arrival near the mean
follow B0's tree (at SS: clk early 297.0 to 300.4 ps, late 347.5 to 350.6
ps near a mean of 323.8 ps in the hand-off header). The LEF keeps the size, the 280 pins' layers and the
one obstruction a layer over the whole die; only the pin rectangles move.

Clocks and scan
---------------

- Clock tree: by the project's clock check on run 026, clk reaches its
  sinks at SS from 300.3 to 347.0 ps (skew 46.7 ps; registers alone 314.6
  to 347.0 ps) and clk_csr from 327.7 to 329.4 ps; revision 3: 279.9 to
  331.6 ps and 320.8 to 335.8 ps. After the spare cells a clock insertion
  ECO puts 26 clock buffers on the latest paths at SLVT (flow/b0/clock_vt.tcl),
  since the first layout reached 351.4 ps.
- Clock gates: the first synthesis run turns the enables of 2,099 register
  bits into 197 clock gates besides the RTL's 52. The layout joins
  each gate's test enable to scan_en, so shift reaches every flop; in
  functional mode the gates are proved equal to the enables they replace
  (the sign-off's equiv and rtl checks, and ``make STEPPING=b0 equiv``).
- Scan: sixteen chains of 1,042 flops (16,672 in all; the spare flops join
  none), with one lockup latch where chain 15 passes from clk to
  clk_csr registers, as before. Each chain holds the same flops as placement
  stitched into it by location, but the clock stage then orders them by
  clock leaf (flow/scan_leaf_order.tcl), so the chain order differs from
  revision 3's; the netlist gives it, and build/b0/flow/9_clock_scan_chains.txt
  names each chain's head and tail. Shift and reset capture are checked on
  the final netlist by ``make STEPPING=b0 check-scan check-scan-reset``.

Spare cells
-----------

The spare-cell plan of release 1.4 (spare-cell plan) runs again on B0's
routed database, with the same grid, mix and bounds. Measured on B0 (stage
spare_1_place; the base of release 1.4 in brackets): 130 clusters (127), of
them 69 on the grid (64), 37 in control tiles (39) and 24 in gaps (24);
2,117 cells (2,071) of 254.2 um2 (249.4), 2.09% of the standard-cell area
(1.94%); TT leakage 212.9 nW (208.8, estimates from the kit's Liberty); the
largest distance from a standard cell to a cluster centre 15.01 um (15.62),
within the 16 um bound. No start cell moved. A timer reads the 427 spare
flops' clock pins, which tie cells hold, as unclocked (420 on the base);
the project's hand-off check accepts exactly those.

Power, leakage and timing
-------------------------

From run 026 against run 023 (revision 3); power on the workload at TT,
where macro figures rest on the fakeram's typical-only views and are
estimates:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 3
     - B0
   * - placed standard cells (spares included)
     - 87,099
     - 87,129
   * - standard-cell area
     - 13,122.1 um2
     - 12,401.9 um2
   * - power on the workload, total (estimate)
     - 41.98 mW
     - 39.93 mW
   * - of it standard cells (total less macros)
     - 7.556 mW
     - 5.545 mW
   * - of it clock network / registers / logic
     - 2.403 / 4.488 / 0.665 mW
     - 2.345 / 2.649 / 0.551 mW
   * - over 64 copies, standard cells
     - 483.6 mW
     - 354.9 mW
   * - TT leakage of the standard cells, leakage record (final database)
     - 16.03 uW
     - 16.45 uW
   * - setup, func SS / hold, FF
     - +11.7 / +5.9 ps
     - +6.3 / +11.3 ps
   * - static IR drop
     - 1.04%
     - 1.00%
   * - Vt mix (SLVT / RVT)
     - 0 / 96.5%
     - 0.03% (26 clock buffers) / 96.1%

The standard cells' leakage in the leakage record is 0.42 uW higher than
revision 3's: the 26 SLVT clock buffers of the insertion ECO outweigh the
smaller cells. Run record 026 gives the cells by cause and the full
comparison.

Estimates
---------

The SRAM macros' views are typical only, so every path to or from a macro
pin, the macro power and leakage, the totals that include them and the IR
drop are estimates, as for the earlier releases.

Known faults
------------

Stepping B0 has the two faults that the interface description lists under
Resets, Faults of releases 1.0.1 to 1.5, and the integration rule given there
for rst_n alone and rst_csr_n alone applies to it. Release 1.6 carries the
mends in revision 4, the 32-lane design that ``make ECO=rev4`` builds (see its
integration notes), and in the derivative brayer_poa_l40.
