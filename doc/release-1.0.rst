Brayer-POA release 1.0
======================

Release 1.0 is the design of commit 46472ed. Its release run, run 010, is
``make signoff SIGNOFF_FLAGS=--release THREADS=8`` in a fresh clone of that
commit with an empty build/ and an empty HOME: synthesis, the layout to GDS,
the Vt recovery, the V1 spacing ECO, the hand-off views, the whole sign-off
run with ``--release``, then the project's own checks, the hand-off SDC check
and the worst paths.

Verdict
-------

The release run's verdict line::

    SIGNOFF PASS brayer_poa: 30 passed; not applicable: frozen, antenna, levels, faults

The record check passed 17 of 17 items: the fresh clone's figures lie within
2% of runs/signoff.csv, which run 009 wrote; in fact all 90 figures of the two
runs are equal but a simulation run time. Main figures of the release run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func SS / TT / FF; shift SS
     - +12.3 / +247.9 / +367.3 ps; +1,008.6 ps
   * - hold slack, func and shift FF / SS / TT
     - +6.6 / +20.5 / +16.8 ps
   * - clk insertion, SS / TT / FF, and skew
     - 331.5 / 251.6 / 208.0 ps; 51.6 / 37.7 / 30.9 ps (registers alone 31.8 / 28.4 / 27.5 ps)
   * - clk_csr insertion and skew
     - 322.6 / 245.3 / 202.5 ps; 7.9 / 5.7 / 4.7 ps
   * - power on the workload, macros apart (estimate)
     - 42.0 mW, 34.4 mW of it in the macros
   * - static IR drop
     - 1.03% (7.2 mV)
   * - TT leakage, closed design / final mix (estimate)
     - 1,051.7 / 1,047.0 uW; standard cells 20.5 / 15.8 uW, memories 1,031.2 uW
   * - Vt mix
     - RVT 96.4%, LVT 3.6%, SLVT 0.0% of 84,954 cells
   * - die, core
     - 287.55 x 191.70 um (55,123 um2), 281.07 x 187.38 um
   * - throughput
     - 68.68 rows per 1,000 cycles
   * - coverage; mutants all and control
     - 99.3% lines, 98.2% branches; 28 of 30, 18 of 20

The project's checks after it, in the same run: reset X-check, scan shift,
reset capture (648 and 593 registers, 0 mismatches), clock insertion and
skew, Vt mix, utilization, the V1 spacing of the whole die (0 markers apart
from the kit cell's 12) and the agreement of the views pass, and the worst
paths reproduce the run. The hand-off SDC check fails (next sections), so
``make signoff`` ended with exit status 1 after the SIGNOFF PASS line.

The commits after 46472ed change documents, run records and the CI's
floorplan check script (which counted row segments as rows and failed in CI
on the release commit), none of which the sign-off reads; the design, flow,
constraints, views and runs/signoff.csv are those of the release run.

Hand-off views
--------------

Built by ``make handoff`` from the final database 13_drc_eco. The text views
are committed in views/, and the sign-off's ``rebuilt`` check proved them
equal to the release run's build. The sha256 of every view of the release
run:

::

    7571d68e08c7261e15b82dc61ec5db4011ecdecbaa24c3a25ef66c4f50ef444c  brayer_poa.gds
    572909ecd824121980a4b803ac0bafeff602bc9e374569614ffb7b7e6b4d4123  brayer_poa.lef
    5a90d13b0ac7e0c84f0dcd70fcc2aa89e903dfeb19e33c45c7109c285f37d4bf  brayer_poa.v
    a8c6365821069d2436bf374b40f0f75aa7da814e294bfee4f1048732824f2d50  brayer_poa_ff.lib
    bce3edd219c6ee8e829f246cafd8d3c841828721f10204f8f580bd521591728e  brayer_poa_ff.spef
    eb4c4c249edde1da1058b1c4574465ec8f7d16f5e8e426863d9e6bc806d67b3c  brayer_poa_func_ff.sdc
    871e64900cc92c867f56a5a731e2b782564e81e2fcd4e2992ef7c8e8691bfcb2  brayer_poa_func_ss.sdc
    45499f61a4cf4ffe682e49e59cafa6025e9b0fc09e32298c3580fb05e9ccb046  brayer_poa_func_tt.sdc
    9b1fce89494b46f614bb4681cac0d46ff9f972f7504446e5420c07305be2733c  brayer_poa_shift_ff.sdc
    940153e382033ee6cad088a3393024fe6bfbcd081bb8ed6db40acfd07beb727d  brayer_poa_shift_ss.sdc
    2bbae49bc746051fb6eb8d826538843c5e9b16c6d6e1eb1c24f37cc8750b5a1f  brayer_poa_shift_tt.sdc
    463f48830e8bc86e53ca0c55708ef3c80aa02748765a7dc83f44c03775e3bda7  brayer_poa_ss.lib
    f7dde9426a8d957f9a37f3a1e9c079d38de354541a21eb0dc57d0e8ff849ea8b  brayer_poa_ss.spef
    b6a4885a969f1648d645e7109e776ff5f6ab17a878301155caf5dd87035429f3  brayer_poa_tt.lib
    800bc64b784ffc367b261a65bb6ef2e49093196fc6a8b97b98d01164f30097b7  brayer_poa_tt.spef
    576498b3c7fd6be7355598337822cd57d8431c39242ec7f412e2529ef86097f7  leakage.txt
    da87a05b1c6f5351d355fbf9e5b24c74acf1a905bccf98649561a7d7fcef16a2  pins.txt

Reproducibility: the release clone's build (THREADS=8, from an empty build/)
and the build of run 009 in the working tree (THREADS=8) gave the same bytes
for all 17 views, GDS, netlist and SPEF included. The GDS merge writes no time
stamps since this release; before, each merge of one layout gave other bytes.

Closed
------

- Sign-off of the block at the final Vt mix, with the die-area goal of the
  fixed outline: SIGNOFF PASS in runs 009 and 010.
- Full scan with testable resets: the reset synchronizers' bypass passes the
  reset ports to the logic in test mode, crossings passes with the reset
  entry in func, and a capture with the resets low loads all 648 registers
  with a reset value through every chain.
- The outline fixed at the RTL freeze's figures, the floorplan stage failing
  on a netlist that overfills it.
- Worst paths on record (runs/009-worst-paths.rst).
- Hand-off views that agree with each other (ports, directions, widths, die
  size, clock pin, setup and hold arcs on every budgeted input).
- Integration notes for placing 64 copies (doc/integration.rst).

Open, and estimates
-------------------

- Hand-off SDCs in a fresh timer: setup at SS 3.17 ps below the sign-off's
  (9.13 against 12.31 ps) in func and shift, against the 2 ps allowed; the
  hand-off SPEF is the flow's extraction, with 8.8% more wire capacitance than
  the sign-off's own. Hold at FF agrees within 2 ps. With the kit's Liberty
  that timer passes no clock edge through the clk_csr gate whose test enable
  shift mode holds at 1, so 127 clk_csr registers are untimed in shift there;
  the sign-off times them.
- The kit's own DFFASRHQNx1 layout breaks V1.S.4 twice in each instance: 12
  markers on the six synchronizer stages, found by the project's full-die V1
  check and shown on a GDS holding the cell alone. It is the kit's only flop
  with an asynchronous reset, which the synchronizers need. The sign-off's
  DRC samples 116 of the die's 580 windows and did not draw them.
- The SRAM macros have typical views only: every macro path, the macro power
  (34.4 of 42.0 mW), the macro leakage (1,031.2 uW) and the IR drop that this
  power feeds are estimates.
- IR drop is fed over all M9 straps of the block, without the processor's
  grid.
- Surviving mutants (bars met): a sequencer datapath reset value, the walker's
  node-table request held high, the consensus length's trace-begin condition
  held high, the update's build-length load condition.
- Band misses: the straight band cannot serve subreads that are much longer
  or shorter at one end, or that follow a very short fused subread; they end
  as BAND_MISS (specification, band limitations, with bench cases).
- The cell count is 1.5 times the plan's 50,000 (76,334 after synthesis);
  the locked limits plan 100,000.

No pending row stands in signoff/pending or tb/pending.
