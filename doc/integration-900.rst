Brayer-POA 900 MHz speed grade: integration notes
=================================================

The speed grade of release 1.2 is the same design as release 1.0.1 (the same
RTL, bench, architecture and cycle counts) synthesized and laid out for a
1.111 ns core clock, on the same outline. It is handed off as the block
brayer_poa_900: every view names it so (LEF macro, Liberty cell, netlist
module, GDS top cell, SPEF design), so that neither grade's abstract can be
taken for the other's. Its text views are in views_900/; ``make GRADE=900
handoff`` builds the whole set into build/900/handoff/. Everything the
integration notes of release 1.0.1 say holds for it unless this page says
otherwise: resets, the clocking of clk_csr, how the port budgets count, the
test protocol, the keep-out and the estimates behind the SRAM views. Figures
come from the sign-off run 015 and the project's checks on its database.

What differs from release 1.0.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0.1 (brayer_poa)
     - Release 1.2 (brayer_poa_900)
   * - clk / clk_csr period
     - 1.25 / 2.5 ns (800 / 400 MHz)
     - 1.111 / 2.222 ns (900 / 450 MHz)
   * - reset release bound (rst_n / rst_csr_n to their synchronizers)
     - 1.25 / 2.5 ns
     - 1.111 / 2.222 ns
   * - netlist
     - synthesized at 1.25 ns, 84,954 placed cells
     - its own, synthesized at 1.111 ns, 82,971 placed cells
   * - Liberty (views_900/brayer_poa_900_{ss,tt,ff}.lib)
     - arcs of release 1.0.1's layout
     - arcs of this layout: its own input setup and hold and output
       delays, the same pins
   * - pins
     - release 1.0's order, buses not in index order
     - every bus in index order along its edge (below)
   * - power on the workload, TT
     - 42.0 mW (34.4 mW macros, estimate)
     - 47.1 mW (38.6 mW macros, estimate; clock 2.7 mW)
   * - static IR drop, all M9 straps fed
     - 1.03% (7.2 mV)
     - 1.18% (8.3 mV), with the macros at 3.375 / 1.125 mW
   * - TT leakage, closed / final mix
     - 1,051.7 / 1,047.0 uW
     - 1,056.2 / 1,049.2 uW
   * - Vt mix
     - RVT 96.4%, LVT 3.6%, SLVT 0
     - RVT 94.8%, LVT 5.2%, SLVT 0

The die (287.55 x 191.70 um), the supply straps, the layers, the keep-out and
the scan chains (16 chains of 1,041 or 1,042 flops, scan ports on the north
edge) are release 1.0.1's.

Pins
----

Each bus is in index order along its edge: on the west and east edges bit 0
lies furthest south, on the north edge furthest west. views_900/pins.txt
gives every offset.

.. list-table::
   :header-rows: 1

   * - Edge, layer
     - Pins, offsets from the south (west, east) or the west (north)
   * - West, M4
     - clk at 3.18 um (southwest corner); csr_awaddr[0:11] 145.64 to
       146.70, the AXI4-Lite write handshakes 148.6 to 150.4,
       csr_wstrb[0:3] 152.36 to 152.65, csr_wdata[0:31] 152.75 to 155.72,
       csr_rdata[0:31] 155.82 to 158.80, csr_araddr[0:11] 158.89 to 159.95,
       sr_tready, sr_tvalid, sr_tlast 160.04 to 160.24, the read handshakes
       and csr_rresp 160.8 to 161.9, rst_csr_n, rst_n and clk_csr_en 162.73
       to 163.31, sr_tdata[0:63] 168.68 to 174.73 um
   * - East, M4
     - cn_tdata[0:63] 146.41 to 152.46 um, then cn_tlast, cn_tready,
       cn_tvalid at 154.76 to 158.22 um
   * - North, M5
     - test_mode at 27.28 um, scan_out[0:15] 109.84 to 111.28, scan_en at
       133.93, scan_in[0:15] 285.32 to 286.76 um

Clocks
------

Measured with the sign-off run's extracted parasitics (``make GRADE=900
check-clocks``, run 015), from the clk pin to the register clock pins; the
limits are 350 ps for clk, 420 ps for clk_csr and 80 ps of skew:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS insertion / skew
     - TT insertion / skew
     - FF insertion / skew
   * - clk, registers and macros
     - 336.5 / 62.8 ps
     - 256.9 / 44.5 ps
     - 213.1 / 35.3 ps
   * - clk, registers alone
     - 336.5 / 31.8 ps
     - 256.9 / 27.2 ps
     - 213.1 / 25.2 ps
   * - clk_csr
     - 321.1 / 2.1 ps
     - 247.8 / 2.1 ps
     - 207.2 / 2.3 ps

clk's insertion at SS is 5.0 ps later than release 1.0.1's (331.5 ps): a
spine balanced for release 1.0.1 has to allow the difference when it carries
copies of the grade. The macros are clocked up to 62.8 ps ahead of the
latest register (51.6 ps in release 1.0.1), which eases their input hold.

Median clock arrivals that the hand-off SDCs count from (in ps from the clock
edge at the clk pin; the SDC headers):

.. list-table::
   :header-rows: 1

   * - Clock, mode
     - SS early / late
     - TT early / late
     - FF early / late
     - Mean SS / TT / FF
   * - clk, func (16,546 registers)
     - 285.5 / 335.2
     - 218.8 / 255.9
     - 181.4 / 211.2
     - 310.4 / 237.3 / 196.3
   * - clk_csr, func (127 registers)
     - 282.2 / 336.5
     - 219.2 / 259.5
     - 184.3 / 216.8
     - 309.2 / 239.2 / 200.4
   * - clk_csr source latency at the gate output
     - 236.1 / 280.5
     - 184.9 / 218.3
     - 156.3 / 183.7
     -
   * - clk, shift (16,673 registers)
     - 285.5 / 335.2
     - 218.8 / 255.9
     - 181.4 / 211.2
     - 310.4 / 237.3 / 196.3

Port budgets
------------

The budgets are the specification's, in ns, at both grades: 0.5 ns outside
the block for the subread stream and clk_csr_en, 0.56 ns for the consensus
stream, 1.1 ns for AXI4-Lite on clk_csr, 4.0 ns for every port in shift mode.
The block therefore keeps 0.611 ns of a subread or consensus port's period
where release 1.0.1 kept 0.75 ns, less the uncertainty; its tightest port
paths at SS are the subread input (+17.5 ps, sr_tdata[1] to the read
buffers' valid flags) and the consensus ready (+66.6 ps).

Power
-----

Static IR drop is 1.18% (8.3 mV, run 015) with every M9 strap fed and the
memories at the grade's full-rate power (3.375 mW a score macro, 1.125 mW a
smaller macro), against 3% per rail; the processor's grid above the straps
adds its own share. Power on the workload at 900 MHz, TT, is 47.1 mW per
copy, 3.01 W for 64 copies (release 1.0.1: 42.0 mW and 2.69 W); 38.6 mW of
it are the memories (estimate). The TT leakage record
(views_900/leakage.txt): 1,056.2 uW for the closed design and 1,049.2 uW at
the final mix, of which the standard cells 25.0 and 18.0 uW and the memories
1,031.2 uW (estimate); for 64 copies 67.60 and 67.15 mW (release 1.0.1:
67.31 and 67.01 mW).

Timing
------

Setup slack at SS +8.6 ps in func at 1.111 ns (+1,230.5 ps in shift), hold at
FF +8.1 ps in func and shift, at 5% OCV with 40 ps of setup and 8 ps of hold
uncertainty (run 015). The hand-off SDCs in a fresh timer give the same WNS
at SS setup and FF hold in both modes, 0 unclocked registers and 0
unconstrained endpoints in every mode and corner, and every port group within
0.5 ps of the sign-off at SS setup and FF hold (at most 1.0 ps at TT), against
the check's 2 ps (``make GRADE=900 check-handoff-sdc``). The hand-off SPEF of
each corner equals the sign-off's parasitics line for line.

Estimates
---------

As for release 1.0.1: the memories' views are typical only, so the memory
paths, the power and the leakage that rest on them are estimates; the
timing derates them by 10%.

Known faults
------------

The 900 MHz grade of release 1.2 has the two faults that the interface
description lists under Resets, Faults of releases 1.0.1 to 1.5, and the
integration rule given there for rst_n alone and rst_csr_n alone applies to
it. Release 1.6 carries the mends in revision 4, the 32-lane design that
``make ECO=rev4`` builds (see its integration notes), and in the derivative
brayer_poa_l40.
