Brayer-POA release 1.2
======================

Release 1.2 is the 900 MHz speed grade brayer_poa_900 of commit d3e3619:
the frozen RTL, bench and architecture of release 1.0.1,
synthesized at the grade's clock (1.111 ns, clk_csr 2.222 ns) and laid out
on the outline fixed at the RTL freeze. It raises the stream rate of the
processor's 64 copies by an eighth at the same cycle counts: 61.8 million
rows per second a copy on the sustained workload, against 54.9 million at
800 MHz. Releases 1.0.1 and 1.1 stay buildable and signed off beside it
(``make signoff``, ``make OUTLINE=compact signoff``); this design is ``make
GRADE=900 ...``, with its own sign-off configuration
(signoff/brayer_poa_900.toml, which includes the locked limits of the grade),
its own synthesis and build folder (build/900/), its own constraints
(constraints/func_900.sdc) and its own flow settings where they differ
(flow/900/config.mk).

Design
------

- Synthesis at 1.111 ns and high effort: 75,399 cells against release
  1.0.1's 76,334 at medium effort. Release 1.0.1's and 1.1's netlists are
  unchanged (the 800 MHz synthesis stays at medium effort, and its inputs are
  as released).
- Floorplan and outline of release 1.0.1 (die 287.55 x 191.70 um, the macro
  band 20 um from the west edge, the tables centred on the core), with every
  bus in index order along its edge and clk at the southwest corner: release
  1.2 closes, for the frozen outline, the pin order that release 1.0.1 left
  open.
- Closure (runs/015-speed-grade-900.rst): release 1.0.1 timed at 1.111 ns
  falls short on 2,595 endpoints by up to 130.2 ps at its final mix (254 by
  up to 90.8 ps before its Vt recovery), in every class; synthesis at the
  grade's clock and the flow's repair with sizing and LVT closed every class
  at the clock tree stage with 30 ps to spare, so SLVT, a floorplan change,
  useful skew and RTL changes were not needed. Global routing needed the
  vertical layers without reserve and a placement density of 0.58, as on the
  compact outline. The Vt recovery then took the mix from 18.5% to 5.2% LVT.

Verdict
-------

The release run, run 016, is ``make GRADE=900 signoff SIGNOFF_FLAGS=--release
THREADS=8`` in a fresh clone of commit d3e3619 with an empty build/ (a link
to an empty folder) and an empty HOME: synthesis, the layout to GDS, the Vt
recovery, the V1 spacing ECO, the hand-off views, the whole sign-off with
``--release``, the project's own checks, the hand-off SDC check and the worst
paths, in 70.5 minutes (4,231 s) while the layouts of releases 1.0.1 and 1.1
ran beside it. Its verdict line::

    SIGNOFF PASS brayer_poa_900: 30 passed; not applicable: frozen, antenna, levels, faults

The record check passed 17 of 17 items against the grade's rows of
runs/signoff.csv, which run 015 wrote; all 90 figures equal run 015's but a
simulation run time. The project's checks after it passed and make exited
0: reset X-check, scan shift, reset capture (648 and 593 registers, 0
mismatches), clock insertion and skew, Vt mix, utilization (53.64%), the
full-die V1 check (0 markers apart from the kit cell's), the views'
agreement (24 items), the hand-off SDC check and the worst paths
(runs/016-worst-paths-900.rst: func SS +8.6 ps, 239 of 1,105 endpoints within
25 and 50 ps; func FF hold +8.1 ps).

The sign-off's comparison of the netlist with the RTL (its rtl check) passed
with 34 of 51,618 compare points, bits of the update's position product,
resting on 20,000 random cycles rather than a proof, as it does for release
1.0.1's netlist (run 017). The project's
equivalence check (``make GRADE=900 equiv``, in CI) proves the grade's placed
netlist equal to the RTL (exit 0).

Targets, from run 015:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - brayer_poa_900
   * - setup, func SS / TT / FF; shift SS
     - 1.111 ns, slack >= 0
     - +8.6 / +193.5 / +288.5 ps; +1,230.5 ps
   * - hold, FF, func and shift; SS; TT
     - slack >= 0
     - +8.1 ps; +21.3 ps; +16.7 ps
   * - clk insertion / skew, SS / TT / FF
     - <= 350 ps / <= 80 ps
     - 336.5 / 62.8, 256.9 / 44.5, 213.1 / 35.3 ps
   * - clk_csr insertion / skew, SS / TT / FF
     - <= 420 ps / <= 80 ps
     - 321.1 / 2.1, 247.8 / 2.1, 207.2 / 2.3 ps
   * - static IR drop at the grade's macro power
     - <= 3% per rail
     - 1.18% (8.3 mV)
   * - Vt mix, final
     - SLVT <= 25%, RVT >= 35%
     - SLVT 0.0%, RVT 94.8%, LVT 5.2% of 82,971 cells
   * - TT leakage, closed / final, per copy (standard cells; with memories,
       estimate)
     - recorded
     - 25.0 / 18.0 uW; 1,056.2 / 1,049.2 uW
   * - TT leakage, closed / final, 64 copies
     - recorded
     - 1.60 / 1.15 mW; 67.60 / 67.15 mW (release 1.0.1: 1.31 / 1.01 mW;
       67.31 / 67.01 mW)
   * - power on the workload (macros, estimate)
     - recorded
     - 47.1 mW (38.6 mW); 3.01 W for 64 copies
   * - throughput
     - >= 50 rows per 1,000 cycles
     - 68.68 (61.8 million rows per second a copy)
   * - endpoints within 25 / 50 ps of setup, func SS
     - recorded
     - 239 / 1,105 (release 1.0.1: 81 / 559)
   * - die area
     - goal <= 55,124 um2
     - 55,123 um2
   * - router, DRC, LVS
     - clean
     - 0 router violations; 0 DRC markers in the sampled die, and the
       full-die V1 check finds none apart from the kit cell's 12; LVS clean
   * - scan
     - full scan
     - 16 chains of 1,041 or 1,042 flops; shift, reset capture (648 and 593
       registers, 0 mismatches) and reset X-check pass
   * - bench, coverage, mutants
     - as locked
     - 12 runs pass at 1.111 ns; 99.3% lines, 98.2% branches; 28 of 30 and
       18 of 20 mutants caught
   * - hand-off
     - as release 1.0.1
     - SPEF equal to the sign-off's; WNS equal at SS setup and FF hold; port
       groups within 0.5 ps at SS setup and FF hold; 0 unclocked, 0
       unconstrained

Worst setup path at SS: u_lanes.u_prefix_max.g_group[0].g_prefix[8]
.g_whole.group_max_q[8] to u_lanes.u_prefix_max.g_lane[27].g_merge
.prefix_max_q[11], +8.6 ps; worst hold at FF: a lane's traceback register
into a traceback macro's write data, +8.1 ps (``make GRADE=900
worst-paths``).

Hand-off views
--------------

Every view names the block brayer_poa_900: LEF macro, Liberty cells
(brayer_poa_900_ss, _tt, _ff), netlist module, GDS top cell and SPEF design.
The text views are committed in views_900/, with five ``[[rebuilt]]`` entries
in the grade's configuration and the views' agreement check (24 items); the
grade's integration notes give what differs from release 1.0.1 (Liberty,
pins, clocks, power, IR share, leakage). The sha256 of every view follows
the release run below.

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
- The margin is thinner than release 1.0.1's: +8.6 ps of setup at SS with
  1,105 endpoints within 50 ps (559 at 800 MHz); the prefix maximum and the
  lanes' compare-and-select lead. The worst paths launch from prefix-network
  registers clocked late and capture at registers clocked early (339.1 and
  283.0 ps with the OCV derates, which make some 31 ps of the difference):
  useful skew on those registers is a lever left unused.
- clk insertion at SS is 336.5 ps, 5.0 ps later than release 1.0.1's; a
  spine balanced for one grade has to allow the difference for the other.
- As for release 1.0.1: the kit cell DFFASRHQNx1's own V1.S.4 markers,
  typical-only SRAM views (memory paths, power and leakage are estimates),
  IR drop fed over all M9 straps, surviving mutants, band misses, the cell
  count, and hand-off budgets from the median reference arrival.

No pending row stands in signoff/pending.
