Run 015: the 900 MHz speed grade
================================

The speed grade brayer_poa_900 of release 1.2 runs the same RTL at
1.111 ns (clk) and 2.222 ns (clk_csr) on the outline fixed at the RTL freeze
(die 287.55 x 191.70 um). ``make GRADE=900`` builds it into build/900/ with
its own synthesis at the grade's clock (constraints/func_900.sdc), the
settings of flow/900/config.mk over flow/config.mk, the compact design's
floorplan and pin scripts (flow/compact/, with the frozen outline's band and
the tables centred on the core, as release 1.0.1 places them), and every
bus in index order along its edge. All trials ran at THREADS=8.

Closure plan
------------

Release 1.0.1's database was timed at 1.111 ns before the first layout of
the grade. The session (``flow/closure_classes.py``) reads the database with
the sign-off's own extraction of it (``flow/handoff_parasitics.tcl``), the
kit's SS Liberty of all three Vts, and constraints/func_900.sdc, with
propagated clocks and 5% OCV, and sorts every endpoint that falls short by
the worst path into it, first match wins: port paths, macro access, across
units (start and end in different units), the counters, then by endpoint
inside the lane array (the realignment's minimum, product and output; the
lanes' compare-and-select; the prefix maximum; the lane constants), the
products of the sequencer, update and walker, and the rest by unit. A path
that starts at a register's QN output through an inverter is counted in its
class and in the last column.

.. list-table:: Endpoints short of 1.111 ns, counts and worst slack in ps
   :header-rows: 1

   * - Class
     - Release 1.0.1, final mix (run 013's database)
     - Release 1.0.1 closed, before its Vt recovery
     - Release 1.0.1, clock tree stage, placement estimates
     - Lever, in the order tried
   * - lane compare-and-select (key, candidates)
     - 1,062, -122.5
     - 165, -90.8
     - 265, -103.4
     - synthesis at the grade's clock; repair with sizing and LVT
   * - prefix maximum
     - 627, -124.2
     - 29, -31.7
     - 93, -80.3
     - synthesis at the grade's clock; repair
   * - realignment minimum
     - 33, -123.9
     - 14, -81.3
     - 9, -76.8
     - synthesis; repair; SLVT within the cap if short
   * - realignment output and product
     - 116, -116.8
     - 11, -28.9
     - 16, -51.6
     - repair
   * - lane constants
     - 86, -120.8
     - 8, -20.3
     - 32, -73.3
     - repair
   * - other paths inside the lane array
     - 185, -111.0
     - 0
     - 4, -32.3
     - repair
   * - sequencer's product
     - 16, -122.9
     - 4, -27.2
     - 4, -25.9
     - synthesis; repair
   * - update's and walker's products
     - 20, -120.2
     - 7, -64.5
     - 14, -91.5
     - synthesis; repair
   * - counters
     - 24, -122.1
     - 0
     - 0
     - repair
   * - macro access (into the memories' chip enables)
     - 57, -130.2
     - 0
     - 0
     - repair; the macros' clock lead
   * - across units: update to subread input (run 009's first)
     - 2, -129.2
     - 2, -23.9
     - 2, -49.5
     - repair; tables moved west as on the compact outline if short
   * - across units: window to walker (run 009's third)
     - 0 (open_match's worst path now starts in the walker)
     - 1, -56.5
     - 0
     - repair; tables moved west if short
   * - across units: sequencer to subread input
     - 64, -103.7
     - 0
     - 0
     - repair; placement
   * - across units: lanes to window
     - 22, -41.1
     - 0
     - 0
     - repair
   * - port paths (subread stream)
     - 33, -121.7
     - 13, -36.8
     - 34, -57.0
     - repair; useful skew at the input registers if short
   * - port paths (consensus stream)
     - 1, -16.2
     - 0
     - 0
     - repair
   * - in unit: walker, sequencer, consensus, subread input
     - 247, -126.5
     - 0
     - 9, -29.0
     - repair
   * - all
     - 2,595 of 51,629, -130.2 (TNS -158.3 ns)
     - 254, -90.8 (TNS -8.2 ns)
     - 482, -103.4 (TNS -15.7 ns)
     -
   * - of them starting at a QN inverter
     - 1,994
     - 192
     - 345
     - sizing and synthesis (the kit's scan flops have QN only)

Reading: release 1.0.1's closed design had about 48 ps to spare at 1.25 ns
(its worst endpoint is 90.8 ps short of 1.111 ns, which is 139 ps shorter),
and its Vt recovery spent that margin down to 12.3 ps, so at 1.111 ns the
final mix falls short almost everywhere by up to about the 139 ps that the
period lost, while the closed design (RVT 87.9% before the recovery) misses
on 254 endpoints. No class stands apart: the deepest are the single-cycle
compare-and-select and the prefix maximum in the lanes, which the
architecture keeps in one cycle, and the realignment's minimum. Three in
four short paths start at a QN inverter. The plan was therefore to
synthesize at the grade's clock first (the estimate of the synthesis, note
FLOW-040, missed 1.111 ns by 120 ps at medium effort and by 38 ps at high
effort), to let the flow's repair size and swap to LVT at 1.111 ns, and to
keep SLVT, a floorplan with the tables moved west, and useful skew for
whatever class that leaves short.

Trials
------

Each trial was judged at the clock tree stage (placement estimates) and at
global route; detailed routing ran only with no overflow and setup within
20 ps of met.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Clock tree stage at 1.111 ns
     - Global route
     - Reading
   * - G1
     - synthesis at 1.111 ns and high effort (75,399 cells against 76,334);
       pins in index order; release 1.0.1's settings (density 0.62, M5 and
       M7 reserve 0.1)
     - 0 endpoints short, 0 below 25 ps, worst +30.4 ps (482 short on
       release 1.0.1's tree at the same stage); hold +5.7 ps
     - 1 edge over, +36.2 ps
     - every class closed by synthesis and the repair; one vertical edge at
       (152.76, 110.01) um in the realignment's logic, in the column of a VDD
       via stack that leaves 4 vertical tracks
   * - G2
     - G1 with M5 and M7 reserve none (as on the compact outline)
     - the same placement
     - 0 edges before repair, 2 after it, +29.6 ps
     - the same column at y = 106 and 110 um: the repair's buffers on the
       realignment's wide nets (25 to 38 pins) fill it
   * - G3
     - G2 with placement density 0.58 (as on the compact outline)
     - 0 short, 0 below 25 ps; clk insertion 329.0 ps, skew 44.5 ps
     - 0 edges, +30.0 ps
     - routed: 0 router violations; kept

G3 after routing: setup +36.5 ps (the layout tool's extraction) and hold
+9.1 ps on the closed design, 82,971 cells at RVT 81.5% and LVT 18.5%; the
Vt recovery then swapped 11,011 LVT cells back to RVT, with setup +9.9 ps and
hold +9.0 ps (RVT 94.8%, LVT 4.3 thousand cells, 5.2%, SLVT 0); the V1
spacing ECO moved the cells under 3 markers and the full-die V1 check then
found none apart from the kit cell's own. No class needed SLVT, the tables'
move, useful skew or an RTL change, so none was tried; the architecture,
the RTL and releases 1.0.1's and 1.1's netlists are unchanged.

Sign-off (run 015)
------------------

Run 015 is ``signoff run signoff/brayer_poa_900.toml --record`` on the
database of G3 at the final mix after the V1 spacing ECO, with the inputs of
commit cd25d69: SIGNOFF PASS, 29 passed (not applicable: frozen, antenna,
levels, faults, and record, which had no row of the grade yet; the run wrote
them into runs/signoff.csv). The project's own checks on that database
passed: reset X-check, scan shift of 16 chains, reset capture of 648
registers, clocks, Vt mix, utilization.

At the final mix the sign-off's endpoint table has 239 endpoints within 25 ps
and 1,105 within 50 ps of setup at SS (``make GRADE=900 worst-paths``; release
1.0.1: 81 and 559). The closure session on the same database and the
sign-off's SS parasitics finds the same worst slack (+8.5 against +8.6 ps)
but counts more endpoints near it (1,254 within 50 ps: 1,231 register data
pins, 22 memory pins and one port); why its count is larger was not
analysed, so the class counts below are the session's, not the sign-off's.
By class, from that session (0 short):

.. list-table:: Endpoints with less than 50 ps of setup slack at SS, G3 final mix
   :header-rows: 1

   * - Class
     - Endpoints below 50 ps
     - Worst (ps)
   * - prefix maximum
     - 382
     - +8.5
   * - lane compare-and-select
     - 427
     - +11.9
   * - realignment minimum, output and product
     - 85
     - +13.3
   * - port paths (subread stream)
     - 10
     - +14.0
   * - across units: sequencer to subread input
     - 34
     - +14.9
   * - lane constants
     - 67
     - +17.2
   * - macro access
     - 22
     - +17.6
   * - across units: update to subread input
     - 2
     - +17.7
   * - products of sequencer, update and walker
     - 26
     - +18.5
   * - counters
     - 12
     - +19.4
   * - in unit: sequencer, lanes, consensus, walker, subread input, update
     - 173
     - +20.1
   * - across units: lanes to window
     - 14
     - +38.4
   * - all (922 of them starting at a QN inverter)
     - 1,254 of 51,629
     - +8.5

Release 1.0.1 and the grade side by side
----------------------------------------

Both at the final Vt mix after the V1 spacing ECO; release 1.0.1's figures
are those of its release run 013 (run 010 for the wire by layer, and run 017
for the clock power and the workload's energy, all on the same layout), the
grade's those of run 015. The cell rows come from
``flow/cell_summary.py`` on both final DEFs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (800 MHz)
     - brayer_poa_900 (900 MHz)
   * - synthesized cells (effort)
     - 76,334 (medium)
     - 75,399 (high)
   * - placed cells; cell area
     - 84,954; 12,865.9 um2
     - 82,971; 12,867.6 um2
   * - RVT / LVT / SLVT
     - 81,890 (96.4%) / 3,064 (3.6%) / 0
     - 78,628 (94.8%) / 4,343 (5.2%) / 0
   * - Vt of the closed design, before the Vt recovery
     - RVT 87.9%, LVT 12.1%, SLVT 0
     - RVT 81.5%, LVT 18.5% (15,354 cells), SLVT 0
   * - buffers (BUF); inverters
     - 8,833; 20,603
     - 7,751; 18,864
   * - hold buffers; timing repair; clock tree
     - 4,887; 5,289; 739
     - 3,851; 5,635; 755
   * - signal wire, M2 / M3 / M4 / M5 / M6 / M7
     - 879,825 um: 111,328 / 184,984 / 196,017 / 144,993 / 156,595 / 85,908
     - 902,906 um (+2.6%): 119,289 / 173,258 / 209,315 / 150,478 / 176,433 / 74,133
   * - vias
     - 982,152
     - 987,491
   * - setup at SS, func; TT; FF
     - +12.3 ps at 1.25 ns; +247.9; +367.3 ps
     - +8.6 ps at 1.111 ns; +193.5; +288.5 ps
   * - setup in shift (10 ns), SS
     - +1,008.6 ps
     - +1,230.5 ps
   * - hold at FF, func and shift
     - +6.6 ps
     - +8.1 ps
   * - clk insertion SS / TT / FF; skew with the macros at SS
     - 331.5 / 251.6 / 208.0 ps; 51.6 ps
     - 336.5 / 256.9 / 213.1 ps; 62.8 ps (registers alone 31.8 ps)
   * - clk_csr insertion SS / TT / FF; skew at SS
     - 322.6 / 245.3 / 202.5 ps; 7.9 ps
     - 321.1 / 247.8 / 207.2 ps; 2.1 ps
   * - static IR drop
     - 1.03% (7.2 mV), 3.0 / 1.0 mW a macro
     - 1.18% (8.3 mV), 3.375 / 1.125 mW a macro
   * - power on the workload (TT); clock
     - 42.0 mW, of it 34.4 mW in the macros (estimate); clock 2.4 mW
     - 47.1 mW, of it 38.6 mW in the macros (estimate); clock 2.7 mW
   * - the workload's time and energy (TT)
     - 98,878 ns, 4,149 nJ
     - 87,803 ns, 4,134 nJ
   * - TT leakage, closed / final mix
     - 1,051.7 / 1,047.0 uW (standard cells 20.5 / 15.8 uW)
     - 1,056.2 / 1,049.2 uW (standard cells 25.0 / 18.0 uW)
   * - TT leakage of 64 copies, closed / final mix
     - 67.31 / 67.01 mW (standard cells 1.31 / 1.01 mW)
     - 67.60 / 67.15 mW (standard cells 1.60 / 1.15 mW)
   * - worst setup path (see the worst-paths excerpt)
     - u_update.build_length[7] to u_subread_in.base_value[0], +12.3 ps
     - see doc/release-1.2.rst

What the extra 100 MHz cost: at the same outline the grade needs no more
cell area (+1.7 um2) and fewer cells, since synthesis at the grade's clock
and high effort built smaller logic than the medium-effort netlist with its
repairs; 1.6 points more LVT (1,279 cells) at the final mix, which is
2.2 uW (+14%) more standard-cell leakage, 0.14 mW over 64 copies, and 0.3% of
the block's leakage with the memories' estimate; 2.6% more signal wire; and
5.1 mW (+12%) more power on the workload, 4.2 mW of it in the memories,
whose power follows the rate (an estimate on their typical views), for the
same energy per workload (4,134 against 4,149 nJ), done in 11% less time. The
margin is smaller: the worst setup slack is +8.6 ps against +12.3 ps, and
1,105 endpoints lie within 50 ps of the limit in the sign-off's table against
559 in release 1.0.1. The grade has 1,036 fewer hold buffers; why was not
analysed.

The sign-off's comparison of the netlist with the RTL (its rtl check) passed
with 34 of 51,618 compare points, bits of the update's position product,
resting on 20,000 random cycles rather than a proof, as it does for release
1.0.1's netlist (run 017). The project's equivalence check proves the grade's
placed netlist equal to the RTL (``make GRADE=900 equiv``, exit 0, in CI).

Release run 016
---------------

``make GRADE=900 signoff SIGNOFF_FLAGS=--release THREADS=8`` in a fresh clone
of commit d3e3619 with an empty build/ and HOME: SIGNOFF PASS, 30 passed,
record 17 of 17; every own check, the hand-off SDC check and the worst paths
passed, and make exited 0 after 70.5 minutes. Its 90 figures equal run 015's
but a simulation time, and its 17 hand-off views equal the working build's
byte for byte (sums in doc/release-1.2.rst). The worst-paths excerpt of that
run is runs/016-worst-paths-900.rst.
