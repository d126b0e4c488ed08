Brayer-POA release 1.1
======================

Release 1.1 is the compact derivative brayer_poa_compact of commit 3f24e35:
the frozen RTL, the same synthesized netlist, constraints and bench as
release 1.0.1, laid out on a 1.5:1 outline at 65% starting utilization for
area across the 64 copies. Release 1.0.1 stays buildable and signed off
beside it (``make signoff``); this design is ``make OUTLINE=compact ...``,
with its own sign-off configuration (signoff/brayer_poa_compact.toml, which
includes the locked compact limits: release 1.0's with the die-area goal at
most 44,400 um2), its own build folder (build/compact/) and its own flow
settings where they differ (flow/compact/).

Its release run, run 014, started in a fresh clone of that commit with an
empty build/ and an empty HOME: ``make OUTLINE=compact handoff THREADS=8``
(synthesis, the layout to GDS, the Vt recovery, the V1 spacing ECO and the
hand-off views), then ``make OUTLINE=compact signoff SIGNOFF_FLAGS=--release
THREADS=8`` in the same build (the whole sign-off with ``--release``, the
project's own checks, the hand-off SDC check and the worst paths). The two
steps ran apart so that the layout could run while release 1.0.1's sign-off
did; no stage was redone between them.

Design
------

- Outline: 621 rows by 4,657 sites, a core of 251.48 x 167.67 um and a die of
  257.96 x 171.99 um (44,366 um2), from 65% of the frozen netlist's 12,034.6
  um2 of cells and 15,385.4 um2 of macros with release 1.0's margins; the
  floorplan stage reports 64.90% and fails above 66%.
- Floorplan designed for this outline (runs/011-compact-outline.rst): the
  score macros under the lane array, the traceback macros at the band's east
  end beside the consensus output, the band 32 um from the west edge, the
  tables centred 85 um from the west edge beside the sequencer, walker,
  window and update, which then sit near the subread input; each bus in
  index order along its edge; the M8 and M9 straps on the processor's
  pattern.
- Closure: six trials at placement and global route; global routing
  overflowed by a track in the gcell columns of the M9 straps, whose via
  stacks take most vertical tracks, until the vertical layers M5 and M7 kept
  no reserve and the placement target fell from 0.62 to 0.58.

Verdict
-------

The release run's verdict line::

    SIGNOFF PASS brayer_poa_compact: 30 passed; not applicable: frozen, antenna, levels, faults

The record check passed 17 of 17 items against the compact design's rows of
runs/signoff.csv, which run 012 wrote; all 90 figures equal run 012's but a
simulation run time. The two steps took 55 minutes of sign-off and checks
after the layout, at THREADS=8. The project's checks after it passed, and
``make OUTLINE=compact signoff`` exited 0: reset X-check, scan shift, reset
capture (648 and 593 registers, 0 mismatches), clock insertion and skew, Vt
mix, utilization (67.05%), the full-die V1 check (0 markers apart from the
kit cell's 12), the views' agreement (24 items), the hand-off SDC check and
the worst paths (func SS +15.9 ps, 88 of 715 endpoints within 25 and 50 ps).

Targets, from run 012 and the release run (equal figures):

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Compact design
   * - setup, func SS / TT / FF; shift SS
     - slack >= 0
     - +15.9 / +253.4 / +349.8 ps; +1,356.0 ps
   * - hold, FF, func; shift
     - slack >= 0
     - +7.9 ps; +7.3 ps
   * - clk insertion / skew, SS / TT / FF
     - <= 350 ps / <= 80 ps
     - 347.7 / 51.1, 265.7 / 42.9, 221.0 / 39.2 ps
   * - clk_csr insertion / skew, SS / TT / FF
     - <= 420 ps / <= 80 ps
     - 338.4 / 8.3, 257.1 / 8.0, 212.1 / 8.1 ps
   * - static IR drop
     - <= 3% per rail
     - 0.91% (6.4 mV)
   * - Vt mix, final
     - SLVT <= 25%, RVT >= 35%
     - SLVT 0.0%, RVT 95.2%, LVT 4.8% of 85,045 cells
   * - TT leakage, closed / final (standard cells; with memories, estimate)
     - recorded
     - 25.9 / 18.6 uW; 1,057.1 / 1,049.8 uW
   * - power on the workload (macros, estimate)
     - recorded
     - 42.0 mW (34.4 mW)
   * - throughput
     - >= 50 rows per 1,000 cycles
     - 68.68
   * - die area
     - goal <= 44,400 um2
     - 44,366 um2
   * - router, DRC, LVS
     - clean
     - 0 router violations; 0 DRC markers in the sampled die, and the
       full-die V1 check finds none apart from the kit cell's 12; LVS clean
   * - scan
     - full scan
     - 16 chains of 1,041 or 1,042 flops, shift, reset capture (648 and 593
       registers, 0 mismatches) and reset X-check pass
   * - hand-off
     - as release 1.0.1
     - SPEF equal to the sign-off's; WNS within 0.1 ps; port groups within
       2.0 ps, 0.4 ps at most optimistic; 0 unclocked, 0 unconstrained

Hand-off views
--------------

Every view names the block brayer_poa_compact: LEF macro, Liberty cells
(brayer_poa_compact_ss, _tt, _ff), netlist module, GDS top cell and SPEF
design. The text views are committed in views_compact/, with five
``[[rebuilt]]`` entries in the compact configuration; the compact integration
notes give pins, clocks per corner, straps, IR share, power and
leakage. The sha256 of every view of the release run:

::

    427aa4ee73b64f56a20bf98eeeee45f35078badddac3b3bf619a78ef60192b42  brayer_poa_compact.gds
    0f58792742abec5f3edc25eecae782aa0166867c0407a007b64f6b4332d2bd1d  brayer_poa_compact.lef
    86eea7ebeada519e3a7de6dae1d46a515b148c4c463669d44761100fe3777483  brayer_poa_compact.v
    6452b66015a6fe568e375aa3291a4ff9d04828ac2610a3bffe62ad48f76a5c4d  brayer_poa_compact_ff.lib
    06d800f7846d89c62fefc8ee2366048145ee05d9f43cb8d15f530c03744c4654  brayer_poa_compact_ff.spef
    b29ea060b57c81de96823919a02bb2571c3daa549ea41fce20f7e723926ea5b8  brayer_poa_compact_func_ff.sdc
    54457dcabc5efda2b5f0306f9110ee1568632061944ce664cbbd6c5a6288742f  brayer_poa_compact_func_ss.sdc
    21ca93e9288a617235aa9b25f7b65aab43e4d7ed202e3073bab739bd865b3064  brayer_poa_compact_func_tt.sdc
    899754f2cac929a79167d2d5af1bc2c05f51f26d02d2ba0524de763e81e8b55c  brayer_poa_compact_shift_ff.sdc
    2ba90c69465391dd27a4312946e54d0428eff2c882eebc576c16c128d8046c83  brayer_poa_compact_shift_ss.sdc
    fd2adaab05c7786e2a1fb56a9052accdd0e4772bc87234439c342861dbf3917b  brayer_poa_compact_shift_tt.sdc
    1363ec8f0eb35547375536fd1ba7eadf12e094af95730e6be5ba8a5f8fbd78f7  brayer_poa_compact_ss.lib
    06d800f7846d89c62fefc8ee2366048145ee05d9f43cb8d15f530c03744c4654  brayer_poa_compact_ss.spef
    a778734113913ce92aa94d2b5f8cab4048ff6439d7021585860f7f1f48d353e8  brayer_poa_compact_tt.lib
    06d800f7846d89c62fefc8ee2366048145ee05d9f43cb8d15f530c03744c4654  brayer_poa_compact_tt.spef
    0ce8dce0cb862f423a1f4bff2c8d382666671e3c7d83971a9389aa04dea70b87  leakage.txt
    0fa03fce051e142226a8cb14b7f2d5d2c71557297d2bfdfe186805b1f7d5ea8a  pins.txt

The build in the working tree (THREADS=8) gave the same bytes for all 17; the
three SPEF files are one extraction and have one sum.

Open
----

- Two faults found after this release stay in its design (the interface
  description, Resets, Faults of releases 1.0.1 to 1.5): rst_n alone can
  split an AXI4-Lite handshake, and rst_csr_n alone can leave a mix of old
  and reset bits in SCORING for a clk_csr cycle; STATUS.BUSY
  reads 0 while a window's first packet is coming in. The interface
  description gives the integration rule that avoids the first. Release 1.6
  carries the mends in revision 4, the 32-lane design that ``make ECO=rev4``
  builds (see its integration notes), and in the derivative brayer_poa_l40.
- clk insertion at SS is 347.7 ps, 2.3 ps inside the limit, and 16.2 ps later
  than release 1.0.1's; a spine balanced for one outline has to allow the
  difference for the other.
- A still smaller outline: at 70% (trial T70, 598 rows by 4,488 sites, die
  41,251 um2) global routing left one edge over capacity with setup at +50.8
  ps, so routing, in the strap columns, runs out first.
- As for release 1.0.1: the kit cell DFFASRHQNx1's own V1.S.4 markers,
  typical-only SRAM views, IR drop fed over all M9 straps, surviving
  mutants, band misses, the cell count, and hand-off budgets from the median
  reference arrival (up to 2.0 ps from the sign-off register's).

No pending row stands in signoff/pending.
