Run 001: first synthesis and the lane count
===========================================

The whole RTL at 32 lanes was synthesized at the SS corner with RVT and LVT
cells, registers kept by name and polarity. The count by unit (commit
ab2e763, build/synth/cells_by_unit.txt):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
     - Area (um2)
   * - u_lanes
     - 57,696
     - 36,000
     - 8,096
   * - u_sequencer, u_window
     - 5,112
     - 4,000
     - 797
   * - u_walker, u_update
     - 3,175
     - 6,000
     - 468
   * - u_consensus
     - 2,183
     - 3,000
     - 332
   * - u_subread_in
     - 3,969
     - 4,000
     - 679
   * - u_csr, u_counters, u_clocking, top
     - 2,841
     - 2,000
     - 186
   * - memory wrappers (cells beside the macros)
     - 1,779
     -
     - 15,385 of macros
   * - total
     - 76,755
     - 55,000
     - 10,577 of cells

Of the 76,755 cells, 16,672 are registers and 20,096 are INVx1. The kit's
scan flop SDFHx1 has only an inverted output, so synthesis maps every
register to DFFHQNx1 and, since registers keep their polarity for the
register-by-register comparison with the RTL, adds an inverter behind most of
them. The lane array holds 12,459 of the registers: its ten pipeline stages
carry the 1,024-bit row, the 33-lane realigned row, the candidates, the
running maxima and the prefix network's partial results.

Synthesis of the lane array alone gave 42,487 cells at 24 lanes, 56,798 at 32
and 73,982 at 40. With the rest of the block at about 19,000 cells, 24 lanes
come to about 61,500 cells and 32 lanes to 76,800, so by cell count alone 24
lanes would come nearer 50,000. We keep 32 lanes. The requirements fix the
block at eight SRAM macros, and only 32 lanes give eight: 24 lanes give three
score and two traceback macros, seven in all, and 40 lanes give ten. A 24-lane
band is also 16 columns narrower, which the band-miss cases of the model
already show to be tight for subreads that differ in length from the first.
The outline follows the measured area, so the larger cell count costs area,
not utilization.

Lines from build/synth/synth.log::

    cells 76755
    registers 16672
    area 25962.639
