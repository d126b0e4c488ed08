Run 002: first placement
========================

The first layout run took the netlist through the floorplan, pins, taps, power
grid, scan swap, global placement, scan stitching and detailed placement,
timed at SS in func with scan flops, clock gates, 5% OCV and 40 ps of
uncertainty, ideal clocks.

Failing paths
-------------

Three endpoints missed setup, by 52.8, 52.5 and 52.4 ps::

    u_clocking.u_core_reset.stage_2 -> OA222 -> BUF -> NOR3 -> csr_arready
    (launched by clk at 1,250 ps, captured at the clk_csr port edge at 2,500 ps,
    1,100 ps outside the block)

The AXI4-Lite readies were gated by the clk domain's reset synchronizer, which
is clocked by clk. A clk register can change at the odd clk edge, half a
clk_csr period before the port edge, which leaves 110 ps for a path of 163 ps.
A multicycle path would not be true, since the synchronizer releases on any clk
edge.

Fix: a third synchronizer on clk_csr, cleared by the clk domain's reset, now
gates the readies. They still fall in the cycle rst_n is asserted, and rise on
a clk_csr edge after the clk logic is out of reset (commit 5b5387b).

The next run then stopped in the power grid: with 1.6 um M9 straps every 20 um
the new netlist moved the outline so that no strap crossed the 16.72 um
traceback macro, and the grid check found its VDD pin cut off. Straps of
0.48 um every 5.4 um cross every macro three times or more and every channel
row at least once (commit ab2e763).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - func WNS at SS
     - TNS
     - Core
     - Utilization
   * - before
     - b744b34 with the old csr gate
     - -52.8 ps
     - -157.8 ps
     - 281.07 x 187.38 um
     - 51.97%
   * - after
     - ab2e763
     - 0 ps
     - 0 ps
     - 281.50 x 187.65 um
     - 51.93%

signoff --early on the first placed DEF passed lock, placement, exceptions,
constrained and sdc in both modes (SIGNOFF PARTIAL, the best verdict of an
early run). The clock tree, routing and hold were not run yet.
