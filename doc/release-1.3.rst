Brayer-POA release 1.3
======================

Release 1.3 is revision 2 of the block (ID 0x504f4102): release 1.0.1 with
the input hold, so that the processor can take one of its 64 copies out of
service between windows without cutting a window short. INPUT.HOLD (0x00c)
stops the input at the next window boundary, and STATUS.HELD says when every
window the copy has begun has sent its consensus packet, so that rst_n then
loses nothing. With HOLD at 0 the block behaves as release 1.0.1 but for the
ID and address 0x00c. It keeps the block name brayer_poa.

The change is an ECO of release 1.0.1's signed-off database. Release 1.0.1's
RTL, constraints and layout scripts are unchanged, so ``make signoff`` still
rebuilds its database and its 17 views byte for byte, and then applies and
signs off the ECO (``make ECO=rev2 ...`` alone does the ECO). The RTL, model
and bench changes are patches in eco/, applied to copies; the ECO stages are
in flow/rev2/, the plan of the patch in flow/eco_cones.py, and the sign-off
configuration in signoff/brayer_poa_rev2.toml, which includes release
1.0.1's locked limits and keeps ports, pins, pin order, outline, placement
and clock tree frozen. The inputs of releases 1.1 and 1.2 are unchanged (see
Verdict).

Design
------

- Function: doc/interface.rst (Registers, Input hold, Where requests meet,
  Resets) and the specification's section on revision 2; review findings
  ER-1 to ER-11 and EB-1 to EB-2 in doc/design_review.rst.
- ECO plan and method: doc/eco-rev2.rst; run record runs/019-eco-rev2.rst.
- An all-layer ECO that keeps the base placement: 103 cells added (the three
  new registers, 85 gates of the patch, 15 repair and hold buffers), 29
  removed, 0 resized, 0 moved, 277 nets routed again; 12 patch points, the
  subread input's accept term and sr_tready's driver among them.
- Integration notes: doc/integration-rev2.rst.

Verdict
-------

The release run, run 020, is ``make signoff SIGNOFF_FLAGS=--release
THREADS=8`` in a fresh clone with an empty build/ (a link to an empty folder)
and an empty HOME, on commit c287bf5; the clone was made at 89a2140, whose
build inputs are the same, and its layouts and views were built there with
``make handoff`` and ``make ECO=rev2 handoff`` before the pull. It signed off
release 1.0.1 and then the ECO, one whole sign-off at a time, with the
project's own checks after each, and make exited 0 after 90 minutes (5,412
s). Its verdict lines::

    SIGNOFF PASS brayer_poa: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS brayer_poa_rev2: 31 passed; not applicable: antenna, levels, faults

Both record checks passed 17 of 17 items. Release 1.0.1's 17 views came out
byte for byte as in its release notes, and the ECO's 17 views equal run
019's. The inputs of releases 1.1 and 1.2 are those of d3e3619: ``git diff``
of every file their builds read is empty, and ``make -n`` of their signoff,
ci, views and picture targets prints the same commands as at d3e3619 but for
make's own line numbers. CI passed on c287bf5 in a fresh clone with an empty
HOME in 26 minutes.

Targets, from run 019 beside release 1.0.1's run 013:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.0.1
     - Release 1.3
   * - SIGNOFF PASS, func and shift, every corner
     - required
     - PASS
     - PASS
   * - setup, func SS / TT / FF; shift SS
     - slack >= 0
     - +12.3 / +247.9 / +367.3; +1,008.6 ps
     - +12.2 / +250.0 / +371.7; +999.0 ps
   * - hold, FF (func and shift); SS; TT
     - slack >= 0
     - +6.6; +20.5; +16.8 ps
     - +5.9; +20.6; +16.8 ps
   * - sr_tready output setup, SS / TT / FF
     - 0.5 ns budget, slack >= 0
     - +44.8 / +252.9 / +367.3 ps
     - +306.1 / +437.1 / +507.0 ps
   * - clk insertion / skew, SS / TT / FF
     - <= 350 ps / <= 80 ps
     - 331.5 / 51.6, 251.6 / 37.7, 208.0 / 30.9 ps
     - 331.6 / 51.7, 251.7 / 37.7, 208.1 / 30.9 ps
   * - clk_csr insertion / skew, SS / TT / FF
     - <= 420 ps / <= 80 ps
     - 322.6 / 7.9, 245.3 / 5.7, 202.5 / 4.7 ps
     - 335.7 / 14.9, 255.2 / 11.8, 210.2 / 10.0 ps
   * - static IR drop
     - <= 3% per rail
     - 1.03% (7.2 mV)
     - 1.03% (7.2 mV)
   * - Vt mix
     - SLVT <= 25%, RVT >= 35%
     - RVT 96.4%, LVT 3.6%, SLVT 0 of 84,954
     - RVT 96.4%, LVT 3.6%, SLVT 0 of 85,028
   * - TT leakage, final mix (standard cells; with memories, estimate)
     - recorded
     - 15.8 uW; 1,047.0 uW
     - 15.8 uW; 1,047.0 uW
   * - power on the workload, TT (macros, estimate)
     - recorded
     - 42.0 mW (34.4 mW)
     - 42.0 mW (34.4 mW)
   * - frozen figures
     - ports, pins, pin order, outline, placement, clock tree kept
     - -
     - 103 added, 29 removed, 0 resized, 0 moved, 277 nets routed again
   * - throughput with HOLD at 0
     - >= 50 rows per 1,000 cycles
     - 68.68
     - 68.68
   * - bench, coverage, mutants
     - as locked
     - 12 runs; 99.3% / 98.2%; 28 of 30, 18 of 20
     - 12 runs with the hold tests; 99.3% / 98.2%; 28 of 30, 19 of 20
   * - equivalence
     - proved
     - placed netlist = RTL
     - ECO netlist = patched RTL (the equivalence checker, 28 s); sign-off equiv and rtl
       pass
   * - scan
     - full scan, chains balanced
     - 16 chains of 1,041 or 1,042
     - 16 chains of 1,041 or 1,042; shift, reset capture (651 registers) and
       reset X-check pass

Hand-off views
--------------

The views keep the block name brayer_poa and are committed in views_rev2/,
with five ``[[rebuilt]]`` entries in the ECO's configuration and the views'
agreement check (24 items). The sha256 of every view of release run 020::

    8ad80d8292160a3bc74ecd6c98027a3176ba8f45d248d120e2abf8c4adea584a  brayer_poa.gds
    1af1ccc0ae895778f49ceca799732160dfb5189bc9197bbe09b8be0b22cef7d2  brayer_poa.lef
    ba4451a5397b3c89793bcf0897f9924a7655d3bf1e832af2fcfa694663bc03c8  brayer_poa.v
    5f6bfea58784289a0a46c6bfe141c53131b5a6a04aace6d8bc09f9858c5ac481  brayer_poa_ff.lib
    55cd7d8f141b1b0b87f6fa0e47afcd86f00dac19f39720a1fbe67d7b0996699f  brayer_poa_ff.spef
    fa8c33e476c22a90b36a9b80d1e7d3602620a9f6e93840c92987b48da943e547  brayer_poa_func_ff.sdc
    8696fd784a4e04a8af66c851d1ff76a48ad628c465bea8ac9a85b68b432c978f  brayer_poa_func_ss.sdc
    6693660755f8fb8f94850b3d8ce1b7c310fc7c8d8ffcd4986e0f3e8fb8d8c6c7  brayer_poa_func_tt.sdc
    0cc344d652e3952d9f08a5ded9b0d542ec3a3dd2c6e241e81a3b5eb686215902  brayer_poa_shift_ff.sdc
    a11cba0004963ae11597ca02f355675c3053335b87d3de9c230f1619af6a61dc  brayer_poa_shift_ss.sdc
    f67a0097c4b5bb2d31207a2d1bb836786406c2002a850bf318576a07244f1e6b  brayer_poa_shift_tt.sdc
    65a6d4df39f93488dde09123abd5af492a336cd1b356734268db7a8ee8a726bf  brayer_poa_ss.lib
    55cd7d8f141b1b0b87f6fa0e47afcd86f00dac19f39720a1fbe67d7b0996699f  brayer_poa_ss.spef
    f6b62b9cd1caad74205537a7f00edded7eb2618406779aaebc8e9ed19df0a900  brayer_poa_tt.lib
    55cd7d8f141b1b0b87f6fa0e47afcd86f00dac19f39720a1fbe67d7b0996699f  brayer_poa_tt.spef
    b082184686163da4d6bb8ee0733cd63f844ab20450d6c715cc2be2f2b7e166df  leakage.txt
    da87a05b1c6f5351d355fbf9e5b24c74acf1a905bccf98649561a7d7fcef16a2  pins.txt

Open
----

- Two faults found after this release stay in its design (the interface
  description, Resets, Faults of releases 1.0.1 to 1.5): rst_n alone can
  split an AXI4-Lite handshake, and rst_csr_n alone can leave a mix of old
  and reset bits in SCORING and INPUT.HOLD for a clk_csr cycle; STATUS.BUSY
  reads 0 while a window's first packet is coming in. The interface
  description gives the integration rule that avoids the first. Release 1.6
  carries the mends in revision 4, the 32-lane design that ``make ECO=rev4``
  builds (see its integration notes), and in the derivative brayer_poa_l40.
- The worst hold path is now the ECO's: the scan input of the count's first
  flop, +5.9 ps at FF in both modes, against release 1.0.1's +6.6 ps.
- clk_csr skew rose to 14.9 ps at SS, with HOLD at the far end of the
  clk_csr tree; well inside 80 ps.
- The plan finds the changed endpoints by random values and proves only the
  restructured endpoints of the changed units; the sign-off's equivalence
  and rtl checks and the project's equivalence check prove the whole netlist.
- A SCORING write held across rst_n is not tested.
- As for release 1.0.1: its bus order along the edges, the kit cell
  DFFASRHQNx1's own V1.S.4 markers, typical-only SRAM views (memory paths,
  power and leakage are estimates), IR drop fed over all M9 straps,
  surviving mutants, band misses, the cell count, and hand-off budgets from
  the median reference arrival.

No pending row stands in signoff/pending.
