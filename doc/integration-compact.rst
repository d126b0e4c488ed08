Brayer-POA compact derivative: integration notes
================================================

The compact derivative (release 1.1) is the same design as release 1.0 (the
same RTL, synthesized netlist, constraints and bench) on a smaller outline,
for area across the 64 copies. It is handed off as the block
brayer_poa_compact: every view names it so (LEF macro, Liberty cell, netlist
module, GDS top cell, SPEF design), so that neither outline's abstract can be
taken for the other's. Its text views are in views_compact/; ``make
OUTLINE=compact handoff`` builds the whole set into build/compact/handoff/.
Everything the integration notes of release 1.0 say holds for it unless this
page says otherwise: resets, clocking of clk_csr, port budgets and how they
count, the test protocol, the keep-out and the estimates behind the SRAM
views. Figures come from the sign-off run 012 (commit 0a92910) and the
project's checks on its database.

Outline
-------

Die 257.96 x 171.99 um (44,366 um2, against 55,123 um2 for release 1.0: 10,757
um2 less, 688,000 um2 over 64 copies), core 251.48 x 167.67 um in 621 rows of
4,657 sites, with the same margins (3.24 um west and east, 2.16 um south and
north). The frozen netlist fills 64.90% of the core at the floorplan and
67.05% after routing, with the taps.

Pins
----

All signal pins are on the same edges and layers as in release 1.0, and each
bus is in index order along its edge: on the west and east edges bit 0 lies
furthest south, on the north edge furthest west. views_compact/pins.txt gives
every offset.

.. list-table::
   :header-rows: 1

   * - Edge, layer
     - Pins, offsets from the south (west, east) or the west (north)
   * - West, M4
     - clk at 3.18 um (southwest corner); then csr_rdata[0:31] 90.25 to 93.23,
       csr_wdata[0:31] 93.32 to 96.30, csr_araddr[0:11] 96.40 to 97.45,
       csr_wstrb[0:3] 97.55 to 97.84, csr_rresp, csr_bresp, csr_awaddr[0:11]
       98.32 to 99.37, sr_tdata[0:63] 99.47 to 105.52, the single-bit AXI4-Lite
       pins, rst_n, rst_csr_n and clk_csr_en at 105.6 to 106.8, and sr_tvalid,
       sr_tready, sr_tlast at 120.6 to 121.0 um
   * - East, M4
     - cn_tdata[0:63] 118.57 to 124.62 um, then cn_tlast, cn_tready, cn_tvalid
       at 125.7 to 126.0 um
   * - North, M5
     - test_mode at 4.24 um, scan_en at 81.80, scan_out[0:15] 158.22 to 159.66,
       scan_in[0:15] 255.66 to 257.10 um

The buses are packed at the M4 pitch (0.096 um) in index order, which cost
588 um of port-net wire length at the pin stage (4.3%) against bits placed
freely, and no port path's slack (below).

Clocks
------

Measured with the sign-off run's extracted parasitics (``make
OUTLINE=compact check-clocks``, run 012), from the clk pin to the register
clock pins; the limits are 350 ps for clk, 420 ps for clk_csr and 80 ps of
skew:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS insertion / skew
     - TT insertion / skew
     - FF insertion / skew
   * - clk, registers and macros
     - 347.7 / 51.1 ps
     - 265.7 / 42.9 ps
     - 221.0 / 39.2 ps
   * - clk, registers alone
     - 347.7 / 38.4 ps
     - 265.7 / 34.6 ps
     - 221.0 / 33.3 ps
   * - clk_csr
     - 338.4 / 8.3 ps
     - 257.1 / 8.0 ps
     - 212.1 / 8.1 ps

clk's insertion at SS is 16.2 ps later than release 1.0's (331.5 ps) and
2.3 ps inside its limit: a spine balanced for release 1.0 has to allow the
difference when it carries copies of the derivative.

Median clock arrivals that the hand-off SDCs count from (in ps from the clock
edge at the clk pin):

.. list-table::
   :header-rows: 1

   * - Clock, mode
     - SS early / late
     - TT early / late
     - FF early / late
     - Mean SS / TT / FF
   * - clk, func (16,546 registers)
     - 296.1 / 346.6
     - 225.6 / 263.0
     - 186.5 / 216.4
     - 321.3 / 244.3 / 201.4
   * - clk_csr, func (127 registers)
     - 298.6 / 350.2
     - 227.3 / 265.2
     - 187.9 / 218.2
     - 324.7 / 246.5 / 203.1
   * - clk_csr source latency at the gate output
     - 246.4 / 287.2
     - 188.4 / 218.8
     - 156.2 / 180.8
     -
   * - clk, shift (16,673 registers)
     - 296.1 / 346.6
     - 225.6 / 263.0
     - 186.5 / 216.4
     - 321.3 / 244.3 / 201.4

Power
-----

The supply pins are the M9 straps on the processor's pattern, as for release
1.0: 0.48 um wide, north to south over the whole core, VDD at x = 7.29 +
5.4 k um and VSS at x = 4.59 + 5.4 k um from the die's west edge; M8 straps of
1.6 um at a 10 um pitch cross the macros only. Rails are on M1, signals on M2
to M7.

Static IR drop is 0.91% (6.4 mV, run 012) with every M9 strap fed, against 3%
per rail; the processor's grid above the straps adds its own share. Power on
the workload at 800 MHz, TT, is 42.0 mW, of which 34.4 mW are the macros
(estimate). The TT leakage record (views_compact/leakage.txt): 1,057.1 uW for
the closed design and 1,049.8 uW at the final mix, of which the standard
cells 25.9 and 18.6 uW and the memories 1,031.2 uW (estimate). The final mix
is RVT 95.2%, LVT 4.8%, SLVT 0 of 85,045 cells.

Timing
------

Setup slack at SS +15.9 ps in func (+1,356.0 ps in shift), hold at FF +7.9 ps
in func and +7.3 ps in shift, at 5% OCV with 40 ps of setup and 8 ps of hold
uncertainty (run 012). The hand-off SDCs in a fresh timer give the same WNS
(shift FF hold +7.38 against +7.29 ps), 0 unclocked registers and 0
unconstrained endpoints in every mode and corner, and every port group
within 2.0 ps of the sign-off (``make OUTLINE=compact check-handoff-sdc``).

Known faults
------------

The compact outline of release 1.1 has the two faults that the interface
description lists under Resets, Faults of releases 1.0.1 to 1.5, and the
integration rule given there for rst_n alone and rst_csr_n alone applies to
it. Release 1.6 carries the mends in revision 4, the 32-lane design that
``make ECO=rev4`` builds (see its integration notes), and in the derivative
brayer_poa_l40.
