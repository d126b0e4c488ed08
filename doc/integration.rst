Brayer-POA integration notes
============================

The processor places 64 copies of Brayer-POA on its clock spine. Each copy is
a flat hard block with the pins, clocks and resets below. Figures that come
from a layout name the run that measured them in runs/.

Hand-off views
--------------

``make handoff`` builds the views from the routed database into build/handoff/:
the GDS, the LEF abstract, Liberty views at the SS, TT and FF corners, the
netlist, SPEF at each corner, the SDC of each mode and the leakage record.
None of them is committed.

Clocks
------

clk enters at the pin in the southwest corner, where the spine ends. The
block's clock insertion delay is at most 350 ps for clk and 420 ps for
clk_csr, with at most 80 ps of skew in each, so that every copy lands on the
spine's balance point. The spine delivers clk_csr_en in phase with the
AXI4-Lite master's 400 MHz clock: high in the clk cycle that begins at each
rising edge of the master's clock. A copy that sees clk_csr_en stop
alternating sets STATUS.PHASE_FAULT.

Resets
------

rst_n and rst_csr_n are asynchronous inputs, each synchronized inside the
block. Each is the reset of its interface, so the subread source and the
consensus collector are reset with rst_n, and the AXI4-Lite master with
rst_csr_n. The minimum lengths are 4 clk cycles and 4 clk_csr cycles.

Power
-----

The block's supply straps run on M8 (horizontal) and M9 (vertical). The
processor's grid joins them from above. The static IR drop limit of 3% per
rail is the block's share. Drops add through the hierarchy, so the processor's
own grid has to be budgeted on top of the block's measured figure.

Test
----

Scan has sixteen chains between scan_in[i] and scan_out[i], balanced in
length, with scan_en and test_mode on the north edge. scan_out is held at 0
while scan_en is 0, so the outputs are quiet in functional mode. The shift
mode is timed at 10 ns with 40% of the period outside the block at every port.
