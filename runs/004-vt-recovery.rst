Run 004: Vt recovery
====================

Timing closed with 86.5% RVT and 13.5% LVT cells, no SLVT: synthesis used
RVT and LVT, and repair after the tree swapped 5,997 cells to LVT. The
recovery stage then swaps cells to the next higher Vt (SLVT to LVT to RVT,
same footprint, checked against the LEF) in order of slack, and keeps a swap
only while every scene (func and shift, SS for setup, FF for hold) keeps its
slack with 10 ps of setup and 5 ps of hold margin. Every 250 swaps it times
the design again and undoes a batch that breaks a limit. Registers and clock
cells stay as they are. Since the footprints do not change, nothing is routed
again and only the GDS is streamed anew.

On the routed database of run 003d, 8,057 of 9,928 candidates were swapped.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed design
     - Final mix
   * - RVT / LVT / SLVT (84,108 cells)
     - 86.5 / 13.5 / 0.0%
     - 96.1 / 3.9 / 0.0%
   * - TT leakage, standard cells
     - 21.1 uW
     - 16.0 uW
   * - TT leakage, macros (estimate)
     - 1,031.2 uW
     - 1,031.2 uW
   * - TT leakage, total (estimate)
     - 1,052.3 uW
     - 1,047.2 uW
   * - func SS setup WNS
     - 4.53 ps
     - 4.64 ps
   * - func FF hold
     - 7.98 ps
     - 7.98 ps

The mix meets SLVT at most 25% and RVT at least 35% before and after. The
standard cells lose 24% of their leakage, but the fakeram leakage, from a
typical-only view, is 98% of the total, so the block's figure falls by 0.5%.
The recovered netlist is proved equal to the RTL. The whole sign-off run
reads this database.
