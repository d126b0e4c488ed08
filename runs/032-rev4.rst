Run 032: revision 4, the reset and BUSY mends at 32 lanes
=========================================================

Revision 4 is revision 3's function with the mends that the derivative L40
carries (design review DL-7 and DL-8; the interface description, Resets,
Faults of releases 1.0.1 to 1.5), at 32 lanes and with the ID 0x504f4104.
B0's synthesis and flow lay it out as a new full-layer database on B0's die,
with B0's pins. The run signed it off with --record and ended in
SIGNOFF PASS brayer_poa_rev4, with the project's own checks and both
equivalence proofs on the same database.

Sources
-------

The mends move from l40/ to eco/rev4/ (reset.patch, busy.patch and the
bench steps of reset_tb.patch), and the derivative applies the same files in
the same order, so its sources did not change. ``make ECO=rev4`` applies
them after revision 3's patches, with the ID in the RTL, the benches and
the model (eco/rev4/rtl.patch, tb.patch, model.patch). The bench passed its
15 runs on revision 4 before any layout. The reset checks, now in
tb/reset_checks.mk, run for revision 4 on revision 3's RTL as it stands
(compared file by file with build/rev3/src/rtl) and revision 4's bench
with revision 3's ID:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - make ECO=rev4 reset-reach
     - PASS: rst_n reaches 193 registers and 2 outputs, rst_csr_n 14
       registers and 5 outputs, none outside its rule
   * - make ECO=rev4 reset-reach-fault
     - the check fails on revision 3: rst_n reaches the counters (enable),
       the port's registers and csr_arready, csr_awready and csr_wready;
       rst_csr_n reaches SCORING, INPUT.HOLD and the three command levels
   * - make ECO=rev4 reset-fault
     - on revision 3 the readies' edge monitor (readies low in cycle 18,
       rst_n 0, between clk_csr edges), the handshake step (a write and a
       read that the master saw taken at clk edge 19 got no response) and
       the BUSY step (STATUS 0x0 with a window's first header and two base
       beats taken) each fail with their own message; on a copy whose
       readies stay open through rst_n the readies rule fails
   * - make LANES=40 reset-fault reset-reach reset-reach-fault
     - unchanged for the derivative: each passes

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Pins
     - Result
     - Change for the next
   * - 032a
     - the pin placer's
     - global routing one track over at one horizontal gcell edge of the
       realignment shifter at (133, 122) um; detailed routing not started
     - trials of global routing alone on the clock stage: M2 at 0.05 left
       one edge over elsewhere, M2 at 0.05 with M3 at 0.0 (L40's reserves)
       none
   * - 032b
     - the pin placer's
     - routed clean; the clock insertion ECO took the latest clk register
       from 368.9 to 354.9 ps in its terms with 141 SLVT swaps, and left a
       path from a lane key into the prefix maximum at -7.8 ps, its capture
       clock 16 ps earlier; the stage stopped
     - data cells of failing paths take LVT twins in that ECO
       (CLOCK_VT_SETUP_REPAIR; one AOI211 gave +0.9 ps); but the pins
       differed from B0's, which the frozen table keeps
   * - 032c
     - B0's, read from its final DEF (flow/rev4/2_pins.tcl)
     - SIGNOFF FAIL on electrical alone: rst_n met logic with no buffer
       (port_buffers). Placement's repair had buffered rst_n, buffer_ports
       passed over it, and the clock stage's repair then took that buffer
       out
     - the clock stage takes such buffers off their ports before
       buffer_ports (PORT_BUFFERS_OWN); 153 port buffers as in B0
   * - 032
     - B0's
     - SIGNOFF PASS (below)
     -

In the first make of layout 032 the V1 check of the spare stage's GDS hung:
KLayout slept on a lock for 21 minutes at no load and was stopped; the same
check then passed in under a minute. The comment change in flow/rev4/config.mk that followed
made make lay revision 4 out again from the floorplan; the final DEF and
netlist came out equal to the layout before it, byte for byte.

What was built
--------------

Layout inputs of commit c260da5 (the RTL and bench of 10c986d), made with::

    make ECO=rev4 eco-layout THREADS=8
    make ECO=rev4 views THREADS=8
    make ECO=rev4 signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record

The final database is build/rev4/flow/clock_vt.{def,v,odb}, the sign-off
folder build/rev4/signoff/brayer_poa_rev4.

.. list-table::
   :header-rows: 1

   * - Figure
     - B0 (run 026)
     - Revision 4 (run 032)
   * - synthesized cells (synthesis log)
     - 74,910
     - 73,960
   * - registers; scan chains
     - 16,678; 16 of 1,042 flops
     - 16,682 (the four new flops of the timed synchronizers); 16 of 1,042
   * - global route, worst setup after repair
     - (B0-6) no edge over, +45.4 ps
     - no edge over, +58.4 ps
   * - clock insertion ECO, latest clk register in its terms
     - 362.8 to 354.9 ps, 26 SLVT cells
     - 373.0 to 355.0 ps, 160 SLVT cells and 10 data cells to LVT
   * - placed cells with spares
     - 87,129 (130 clusters)
     - 85,554 (123 clusters, 2,005 spares)
   * - Vt mix, final
     - RVT 96.1%, SLVT 0.03%
     - RVT 96.3%, LVT 3.5%, SLVT 0.2%
   * - standard-cell TT leakage, final (leakage record)
     - 16.45 uW
     - 21.40 uW
   * - final utilization (check-utilization)
     - 52.76% (53.13% with the taps)
     - 52.58% (52.96% with the taps)

Sign-off
--------

``make ECO=rev4 signoff SIGNOFF_FLAGS=--record`` ended::

    SIGNOFF PASS brayer_poa_rev4: 30 passed; not applicable: antenna, levels,
      faults, record
    PASS  frozen       4 of 4 items passed
    PASS  goals        4 of 4 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared

The frozen check held the ports, pin shapes, pin order, die and core to B0's
final DEF; the goals are the locked workload and die area and revision 4's
own targets, at most 88,000 placed cells (85,554) and 40.3 mW on the
workload (39.94 mW).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 032c
     - Run 032
     - Limit
   * - verdict
     - FAIL on electrical (port_buffers: rst_n)
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup slack, func SS (TT, FF)
     - +11.8 ps
     - +16.2 ps (+250.8, +373.3)
     - >= 0
   * - hold slack, worst
     - +7.0 ps
     - +11.2 ps (func and shift FF)
     - >= 0
   * - clk insertion at SS and skew (check-clocks, sign-off parasitics)
     - not run
     - 344.6 ps; 38.7 ps, 28.8 ps over the registers alone
     - <= 350 ps, <= 80 ps
   * - clk_csr insertion and skew at SS
     - not run
     - 338.9 ps, 2.1 ps
     - <= 420 ps, <= 80 ps
   * - static IR drop
     - 1.04%
     - 1.06%
     - <= 3%
   * - power on the workload (macros)
     - 39.95 mW
     - 39.94 mW (34.39 mW)
     - <= 40.3 mW (own target)
   * - placed cells
     - 85,317
     - 85,554
     - <= 88,000 (own target)
   * - router violations, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
     - none
   * - coverage, lines and branches
     - 99.3%, 98.4%
     - 99.3%, 98.4%
     - >= 90%
   * - mutants, all and control
     - 93.3%, 95.0%
     - 93.3%, 95.0%
     - >= 85%, >= 70%

The worst setup paths at SS run inside the lane array, a lane's key into
its group's end value (+16.2 ps, 29 cells) and a lane constant into the
realignment (+16.3 ps); the worst hold path is a scan shift between two
lane registers at FF (+11.2 ps) (build/rev4/reports/worst_paths.rst).

Own checks on the same database: X-check (from all X and 8 random starts),
scan shift on 16 chains, reset capture (618 registers with a reset value,
0 mismatches; B0 654, less the 36 flops of SCORING, INPUT.HOLD and the
command levels, whose write wins over the timed reset in a capture), the
clock check, Vt and utilization pass. The hand-off SDC check finds only the
406 spare flops whose clock pins tie cells hold, which the spare hand-off
check accepts exactly. Both proofs of ``make ECO=rev4 equiv`` end
equivalent: the RTL against the first synthesis run in 23 s, and that run
against the final netlist in 15 s. The worst-path excerpt reproduces the
sign-off's figures.

Hand-off views
--------------

The sha256 of each hand-off file of revision 4, from the hand-off that the
sign-off run read (``make ECO=rev4 handoff``; the text views are committed
in views_rev4/, and the LEF and pin table equal B0's)::

    afbff702eba143a486844d6da156bf87d6051f8744b9cbf37af3959b4e5dc96a  brayer_poa.gds
    38f5a6e037d6709d91be8da4d9d04c79a909a9e0f1977163ede7fea9f12bc0cc  brayer_poa.lef
    8ef17686d1fcdaae21311af9d2e5803a993d14aca34913490d1be3f6d835b966  brayer_poa.v
    4bf58c370b2692392e54da4d8c474d7bb96846561f070e528f48a5ecff99af52  brayer_poa_ff.lib
    5c7a649633bf9aee784947fa5379b128dfd59e566d3c7794c718427c648d8927  brayer_poa_ff.spef
    28b52c2c4bd1faccdeedf285ae64abbf24004120e614981b83f2ea118bc24980  brayer_poa_func_ff.sdc
    d1a873f5f23ee7eecab5906dd256d6596828182e1eb4d5b919375a2b0f9f2fc7  brayer_poa_func_ss.sdc
    190f2cc98d50648a7a964a848a7b01596bf15febc1df629bc570e572233118ef  brayer_poa_func_tt.sdc
    a72ec15d8b21ace2cf46545fd9b152dc7f367546b54793ae7acab9ab56c7515c  brayer_poa_shift_ff.sdc
    da5cb87fd7c6b7c0bbe3314ce1c1947b7f20982aaee802ece50345304ef264f6  brayer_poa_shift_ss.sdc
    a355c413f75fe06027b5a58c40b5426145ed7160e11f5186509f10c9c93791c4  brayer_poa_shift_tt.sdc
    026f86b8fc2ebb2a24617ed1704b28e6eeef4d47d7e945b18419033e86731a08  brayer_poa_ss.lib
    5c7a649633bf9aee784947fa5379b128dfd59e566d3c7794c718427c648d8927  brayer_poa_ss.spef
    b9e3bb5576e414478d0f7aa55947294ccfc53d6848513e65fa155e8b91448fba  brayer_poa_tt.lib
    5c7a649633bf9aee784947fa5379b128dfd59e566d3c7794c718427c648d8927  brayer_poa_tt.spef
    d972c651c3e94f9ad325bb2edf173bc89cb3d0b063ccec20d229372964bef2da  leakage.txt
    1a41434c197ea45e7a0cd02d971b73c38e2d7321afc83120e2450d84824eeb84  pins.txt

The three SPEF files are one extraction written three times, as for the
earlier designs.

Released designs beside it
--------------------------

The run changed two scripts that the released designs share, each only
where revision 4's settings ask: flow/b0/clock_vt.tcl (CLOCK_VT_SETUP_REPAIR)
and flow/9_clock.tcl (PORT_BUFFERS_OWN). B0's clock stage and its clock
insertion ECO ran again from them in the working build (8 threads): the
clock stage's database came out unchanged, so no later stage ran, and the
ECO's DEF, netlist and swap list equal the ones before, byte for byte.
Release 1.0.1's clock stage (``make eco``, 8 threads) ran again as well and
its database came out unchanged, so revision 2, the spare-cell base and
revision 3, which start from it, are unchanged too. The leakage record's
generator words a rise differently and leaves every other design's record
as it was. The compact outline and the speed grade, which share the clock
stage, were not built again.

Continuous integration
----------------------

``bash .ci/run`` in a fresh clone of commit c260da5 with an empty HOME
passed in 26.8 minutes (1,609 s), beside this run's whole sign-off; its
revision 4 part ran the model tests, both synthesis runs with both proofs,
the bench, coverage and mutants (28 of 30, 19 of 20), the reset reach check
with its fault run and the reset and BUSY fault runs. After the document
commits, a fresh clone of cd70161 with an empty HOME passed in 27.6 minutes
(1,658 s) with the machine otherwise idle.

Open
----

- The clock insertion ECO swaps 160 clock cells to SLVT where B0 took 26,
  and the standard cells leak 21.4 uW at TT against B0's 16.5 uW. The tree
  on this placement put its latest register 10 ps later than B0's; no
  other tree was tried.
- Not covered by a test: an INPUT write whose W is the first clk_csr edge
  of rst_csr_n. In a scan capture with rst_csr_n low, SCORING, INPUT.HOLD
  and the command levels load their reset values only where no write is
  pending in the scan-loaded port state.
- The compact outline and the speed grade were not built again after the
  clock stage's script changed; it takes the new path only with revision
  4's setting.
- Revision 4's release run and release notes belong to release 1.6's
  second part.
