Brayer-POA release 1.0.1
========================

Release 1.0.1 is the design of commit e4bdc25: release 1.0's layout, RTL and
bench (commit 46472ed), with a hand-off that a chip team's timer reads as the
sign-off did. Its release run, run 013, is ``make signoff
SIGNOFF_FLAGS=--release THREADS=8`` in a fresh clone of that commit with an
empty build/ and an empty HOME: synthesis, the layout to GDS, the Vt
recovery, the V1 spacing ECO, the hand-off views, the whole sign-off run with
``--release``, then the project's own checks, the hand-off SDC check and the
worst paths.

What changed from 1.0, and why
------------------------------

- Hand-off parasitics (finding RV3-1). Release 1.0 handed off the layout
  tool's own extraction, with 8.5% more capacitance than the sign-off's
  extraction of the same wires (162.2 against 149.4 pF over all nets), so a
  chip team's timer found setup at SS 3.17 ps below the signed-off figure.
  The hand-off SPEF is now extracted as the sign-off extracts it: the open
  timer's extractor on the routed DEF, with the kit's rules and the cut
  resistances of the platform's RC settings (flow/handoff_parasitics.tcl). It
  equals the sign-off's parasitics line for line below its header (the date,
  and nothing else, differs), at each corner; the check holds it to that. The
  Liberty models are written from it.
- Registers unclocked in shift (RV3-2). With the kit's Liberty, the clk_csr
  clock gate has one CLK to GCLK arc with both edges, taken only while no
  constant decides the condition of its two conditional arcs, which carry
  the falling edge alone. Shift mode held test_mode at 1 on the port, the
  constant reached the gate's test enable SE, and the timer's report on the
  gate's pins showed the unconditional arc "disabled by constant" and only
  the falling arc left: 127 clk_csr registers had no rising clock edge and
  162 endpoints were unconstrained. The hand-off shift SDCs now hold
  test_mode at 1 on the pins it reaches ahead of logic (the six reset
  synchronizer bypass arms) and time the gate's SE as a data input from
  test_mode, in standard SDC and without a change to the design. In every
  mode and corner the timer then clocks every register and constrains every
  endpoint; the check counts both and fails on any, and it fails on the 1.0
  shift SDC (127 unclocked registers).
- Port budgets (RV3-3). The sign-off counts a budget from one reference
  register's clock arrival, late for -max and early for -min; release 1.0's
  hand-off counted from the mean, up to 26 ps apart on port paths. The
  hand-off now counts from the median late and early arrival of the
  registers within 0.5 ps of the mean, inputs and outputs alike, since which
  register the timers pick there turns on hundredths of a picosecond. The
  medians lie at most 1.6 ps from the sign-off register's arrivals. Two
  other choices were tried and dropped: the extreme arrivals of that window
  for every budget were 4.2 ps pessimistic on shift mode's input-to-output
  paths, and extremes chosen per side left outputs 3.3 ps optimistic. The
  integration notes say from which arrival each budget counts and how a
  timer takes it.
- The hand-off SDC check (flow/check_handoff_sdc.py) holds every port group
  and each of the sign-off's port paths to at most 2 ps more optimistic than
  the sign-off, the WNS to within 2 ps at SS setup and FF hold, the medians
  to within 2 ps of the sign-off's reference register, the SPEF to the
  sign-off's, and counts unclocked registers and unconstrained endpoints.
- The layout, the RTL, the bench and the constraints are release 1.0's: the
  GDS, netlist, LEF, leakage record and pin table are byte for byte those of
  release 1.0 (sha256 below).

Verdict
-------

The release run's verdict line::

    SIGNOFF PASS brayer_poa: 30 passed; not applicable: frozen, antenna, levels, faults

The record check passed 17 of 17 items against runs/signoff.csv, and all 90
figures of the run equal those of the sign-off of the same layout in the
working tree (run 010's), but a simulation run time.
The run took 61 minutes at THREADS=8. After it, in the same run, the
project's checks passed: reset X-check, scan shift, reset capture (648 and
593 registers, 0 mismatches), clock insertion and skew, Vt mix,
utilization, the full-die V1 check (0 markers apart from the kit cell's 12),
the views' agreement (24 items) and the hand-off SDC check (table below).
The worst-paths excerpt stopped: its own timing session listed the
memories' derates in another order than the run's constraints, which its
comparison then took for a difference, and ``make signoff`` ended with
make's exit status 2. The comparison now leaves the order of the lines out
(commit cdb4ad4); run on the release run's database, the excerpt then
reproduces the run (func SS +12.3 ps, FF hold +6.6 ps; shift SS +1,008.6 ps,
FF +6.6 ps). So ``make signoff`` exiting 0 was not seen in one fresh run of
a single commit: the sign-off and every check passed in run 013 on
e4bdc25, and the worst paths with the fixed comparison on its database.

Later, run 017 on commit d3e3619 (release 1.2's commit) rebuilt release 1.0.1
in a fresh clone with an empty build/ and HOME: ``make handoff``, then ``make
signoff``, ended in SIGNOFF PASS (30 passed, record 17 of 17), every own
check and the worst paths passed (func SS +12.3 ps, 81 and 559 endpoints
within 25 and 50 ps), make exited 0, and all 17 hand-off views equal the
sums below byte for byte. That closes the item above.

Hand-off SDC check on the release run's database (worst slack in ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Group
     - SS setup, sign-off / hand-off (diff)
     - FF hold, sign-off / hand-off (diff)
   * - func
     - sr (sr_* inputs, sr_tready)
     - 18.82 / 19.58 (+0.76)
     - 18.88 / 18.31 (-0.57)
   * - func
     - cn (cn_tready, cn_* outputs)
     - 150.34 / 149.59 (-0.75)
     - 25.33 / 24.76 (-0.57)
   * - func
     - csr (csr_* inputs and outputs)
     - 668.07 / 667.87 (-0.20)
     - 50.23 / 50.30 (+0.08)
   * - func
     - clk_csr_en
     - 467.48 / 468.24 (+0.75)
     - 24.88 / 24.31 (-0.57)
   * - func
     - reset (rst_n, rst_csr_n)
     - 1,024.99 / 1,024.99 (+0.00)
     - no path
   * - shift
     - sr (sr_* inputs, sr_tready)
     - 1,150.91 / 1,150.91 (-0.00)
     - 18.89 / 18.41 (-0.48)
   * - shift
     - cn (cn_tready, cn_* outputs)
     - 1,316.48 / 1,316.48 (-0.00)
     - 25.35 / 24.86 (-0.48)
   * - shift
     - csr (csr_* inputs and outputs)
     - 1,008.58 / 1,008.58 (-0.00)
     - 21.50 / 21.02 (-0.48)
   * - shift
     - clk_csr_en
     - 5,719.81 / 5,718.24 (-1.57)
     - 24.89 / 24.41 (-0.48)
   * - shift
     - reset (rst_n, rst_csr_n)
     - 1,008.58 / 1,008.58 (-0.00)
     - 26.62 / 26.14 (-0.48)
   * - shift
     - shift (scan_*, test_mode)
     - 1,351.82 / 1,351.82 (-0.00)
     - 16.63 / 16.14 (-0.49)

The sign-off column is the worst over the sign-off's endpoint table, whose
rows hold each endpoint's worst path; the hand-off column is the worst over
every path of the group in the fresh timer. WNS: func SS setup 12.31 ps and
FF hold 6.61 ps in both; shift SS setup 1,008.58 ps and FF hold 6.61 ps in
both.

Hand-off views
--------------

Built by ``make handoff`` in the release run from the final database
13_drc_eco. The text views are committed in views/, and the sign-off's
``rebuilt`` check proved them equal to the release run's build (12 of 12).
The sha256 of every view of the release run, with the views that changed
from release 1.0 marked; the build in the working tree (THREADS=8) gave the
same bytes for all 17. The GDS, netlist, LEF, leakage record and pin table
are release 1.0's, so the layout is unchanged; the three SPEF files are one
extraction, and so have one sum:

::

    7571d68e08c7261e15b82dc61ec5db4011ecdecbaa24c3a25ef66c4f50ef444c  brayer_poa.gds
    572909ecd824121980a4b803ac0bafeff602bc9e374569614ffb7b7e6b4d4123  brayer_poa.lef
    5a90d13b0ac7e0c84f0dcd70fcc2aa89e903dfeb19e33c45c7109c285f37d4bf  brayer_poa.v
    1ccc44de1ded9a4ff3464a9e4c402e939eaf6b1c736404818ada93a7da38bc50  brayer_poa_ff.lib   (changed)
    b0ddfd9010dead5e30f974e3c9110d0822d7ed12702fede16f6bc48c853c8e97  brayer_poa_ff.spef   (changed)
    38047a2e6f94af9f92fef87db2f73baa8a7538653af154cfffc68df2e382f8f5  brayer_poa_func_ff.sdc   (changed)
    5ec3a97e32ea12b0093d0f02e97749fed6ca0506acce9895cde06436e48eee52  brayer_poa_func_ss.sdc   (changed)
    5d7c3cbfaa61757fa3ddb5c31a376a2bfec01cc0953b07fc654da7421fe19f11  brayer_poa_func_tt.sdc   (changed)
    cafc318ab7b8b249c5afd3cfa620fb619eb4b518f209759505222c6e60ecefaf  brayer_poa_shift_ff.sdc   (changed)
    45e737cd301f157b5afbbad1ff114c4798c8217d12a3f117f9cd891a9750d9bb  brayer_poa_shift_ss.sdc   (changed)
    8b29ac957c48d03b3abc4dd82197a76dd217738a24008eb076b7727e2b7953a8  brayer_poa_shift_tt.sdc   (changed)
    06d984a9ff588cf2da61e30ae1ba9aec31e4d548137de61e629c669e6d1ad7a8  brayer_poa_ss.lib   (changed)
    b0ddfd9010dead5e30f974e3c9110d0822d7ed12702fede16f6bc48c853c8e97  brayer_poa_ss.spef   (changed)
    5509d39e344c2a466de4d9cb13070b332f489853aaef6c064a31ff82e37f4671  brayer_poa_tt.lib   (changed)
    b0ddfd9010dead5e30f974e3c9110d0822d7ed12702fede16f6bc48c853c8e97  brayer_poa_tt.spef   (changed)
    576498b3c7fd6be7355598337822cd57d8431c39242ec7f412e2529ef86097f7  leakage.txt
    da87a05b1c6f5351d355fbf9e5b24c74acf1a905bccf98649561a7d7fcef16a2  pins.txt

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
- Bus order (RV3-4): the bits of a bus are not in index order along the
  edge; the pin placer ordered them by the logic they meet. A spine that
  routes 64 copies has to cross them. Release 1.0.1 keeps the layout, and
  with it the pins; the compact derivative of release 1.1 places every bus in
  index order.
- The hand-off budgets count from the median arrival near the mean, not from
  the sign-off's own reference register: up to 1.6 ps apart, at most 0.8 ps on
  the optimistic side for a port group, within the 2 ps that the check
  allows.
- As in release 1.0: the kit cell DFFASRHQNx1's own V1.S.4 markers (12, on
  the six synchronizer stages), typical-only SRAM views (macro paths, power,
  leakage and IR are estimates), IR drop fed over all M9 straps, four
  surviving mutants with the bars met, band misses, and the cell count of 1.5
  times the plan.

No pending row stands in signoff/pending; tb/pending holds the locked row
``*`` of the bench lock, under which nothing fails.
