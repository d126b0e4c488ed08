Brayer-POA release 1.6, revision 4: integration notes
=====================================================

Revision 4 is revision 3's function at 32 lanes with the two mends that the
interface description lists under Resets, Faults of releases 1.0.1 to 1.5:
the AXI4-Lite readies and every register read across the two resets change
only at edges of their clocks, and STATUS.BUSY covers a window from its
first header. It adds no register and no port, and its ID reads 0x504f4104.
It is laid out by stepping B0's synthesis and flow as a new full-layer
database, on B0's die and with B0's pins, shape for shape, so it takes B0's
place on the chip with no change at the top level. Its views keep the
block's name, brayer_poa; the text views are in views_rev4/, and ``make
ECO=rev4 handoff`` builds the whole set into build/rev4/handoff/. Everything
the integration notes of B0 say holds for revision 4 unless this page says
otherwise. Figures are from revision 4's sign-off run 032 and the project's
own checks on its database, and B0's from run 026.

Telling revision 4 from B0
--------------------------

- Software reads ID bits 7:0 as 4 (B0 and revision 3 read 3).
- The hand-off files' sha256 in run record 032; the first line of every
  text view names the database it was written from (clock_vt.odb, as for
  B0, but with other sums).
- The netlist holds three timed reset synchronizers in ``u_clocking``
  (``u_core_reset_csr``, ``u_core_timed_reset``, ``u_csr_timed_reset``), six
  plain DFFHQNx1 flip-flops outside the scan chains, where B0 has one
  synchronizer with an asynchronous clear (``u_core_reset_csr``, two
  DFFASRHQNx1).

A chip made from B0's masks cannot become revision 4 by a metal change:
revision 4 is a full mask set, with its own spare cells for later metal
fixes.

Resets and STATUS
-----------------

The integration rule that the interface description gives for releases
1.0.1 to 1.5 does not apply. Each reset can be asserted alone in mid-traffic:

- rst_n alone closes the AXI4-Lite readies at the second clk_csr edge at
  which it is asserted, so with rst_csr_n high csr_awready, csr_wready and
  csr_arready change only at clk_csr edges, and a transfer taken at the
  first or the second edge completes as any other.
- rst_csr_n alone resets SCORING, INPUT.HOLD and the command levels at the
  third clk_csr edge at which it is asserted, and a write that the port
  takes before they release wins over the reset.
- STATUS.BUSY reads 1 from the clk cycle that begins at the edge at which a
  window's first header is taken.

The interface description, Resets and Input hold, gives every edge. The
minimum reset lengths, the readies' release and the first transfer after
each reset are B0's.

Pins, LEF and constraints
-------------------------

views_rev4/pins.txt and views_rev4/brayer_poa.lef equal B0's byte for byte:
the layout reads B0's signal pins from B0's final DEF (flow/rev4/2_pins.tcl),
and the sign-off's frozen check holds the ports, pin shapes, pin order, die
and core to B0's. The SDCs keep B0's budgets; only the clock arrivals in
their header, and the port delays taken from them, follow revision 4's tree
(clk late median 351.4 ps at SS, B0 348.7 ps). The Liberty models have the
same pins and arcs as B0's, with revision 4's own values: re-read them
rather than reuse B0's.

Clocks and scan
---------------

- Clock tree: by the project's clock check on run 032, clk reaches its
  sinks at SS from 305.9 to 344.6 ps (skew 38.7 ps; registers alone 315.8
  to 344.6 ps) and clk_csr from 336.8 to 338.9 ps; B0: 300.3 to 347.0 ps
  and 327.7 to 329.4 ps. The clock insertion ECO after the spare cells puts
  160 clock cells on the latest paths at SLVT (B0: 26), since the tree on
  revision 4's placement put its latest register 10 ps later than B0's in
  the ECO's terms, and 10 data cells of paths that the earlier capture
  clocks left short take their LVT twins.
- Port buffers: every input meets a buffer of its own, as in B0 (153 input
  and 124 output buffers).

Scan: sixteen chains of 1,042 flops (16,672 in all), with one lockup latch
where chain 15 passes from clk to clk_csr registers, as in B0. The six
flops of the timed synchronizers stay out of the chains, as every reset
synchronizer does. Shift and reset capture are checked on the final netlist
by ``make ECO=rev4 check-scan check-scan-reset``. In a capture with
rst_csr_n low, SCORING, INPUT.HOLD and the command levels load their reset
values only where the scan-loaded port state holds no write to fire, since
a write wins over the timed reset; the reset capture check leaves those 36
flops out.

Spare cells
-----------

The spare-cell plan of release 1.4 runs again on revision 4's routed
database, with the same grid, mix and bounds: 123 clusters (B0 130), of them
65 on the grid, 37 in control tiles and 21 in gaps; 2,005 cells of 241.2 um2,
2.00% of the standard-cell area; the largest distance from a standard cell
to a cluster centre 15.75 um, within the 16 um bound (stage spare_1_place).
The V1 stage moved three spare flops off markers. A timer reads the 406
spare flops' clock pins, which tie cells hold, as unclocked (B0: 427); the
project's hand-off check accepts exactly those.

Power, leakage and timing
-------------------------

From run 032 against run 026 (B0); power on the workload at TT, where
macro figures rest on the fakeram's typical-only views and are estimates:

.. list-table::
   :header-rows: 1

   * - Figure
     - B0
     - Revision 4
   * - placed standard cells (spares included)
     - 87,129
     - 85,554
   * - standard-cell area
     - 12,401.9 um2
     - 12,308.9 um2
   * - power on the workload, total (estimate)
     - 39.93 mW
     - 39.94 mW
   * - of it standard cells (total less macros)
     - 5.545 mW
     - 5.545 mW
   * - TT leakage of the standard cells, leakage record (final database)
     - 16.45 uW
     - 21.40 uW
   * - setup, func SS / hold, FF
     - +6.3 / +11.3 ps
     - +16.2 / +11.2 ps
   * - static IR drop
     - 1.00%
     - 1.06%
   * - Vt mix (SLVT / RVT)
     - 0.03% (26 clock buffers) / 96.1%
     - 0.2% (160 clock cells) / 96.3%

The standard cells leak 4.95 uW more than B0's, from the SLVT clock cells of
the insertion ECO; the leakage record shows the final database 2.02 uW
above the closed design before the Vt recovery.

Estimates
---------

The SRAM macros' views are typical only, so every path to or from a macro
pin, the macro power and leakage, the totals that include them and the IR
drop are estimates, as for the earlier releases.
