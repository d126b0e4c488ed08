# Brayer-POA

Brayer-POA is the partial-order alignment (POA) consensus engine of the
sequencing stream processor, which carries 64 copies on its clock spine. Each
copy takes the subreads of one template window on a 64-bit AXI4-Stream,
aligns every subread against a graph of up to 256 nodes with a 32-lane banded
DP array, folds the alignment into the graph and sends the heaviest-path
consensus on a second stream. Scoring parameters come over AXI4-Lite. The
block is closed flat on ASAP7 at 800 MHz with eight SRAM macros and then
brought to the product's Vt mix; its 900 MHz speed grade, brayer_poa_900, is
the same RTL synthesized and laid out for a 1.111 ns clock on the same
outline. Revision 2 (release 1.3) adds an input hold, so that the processor
can take a copy out of service between windows; it is an ECO of release
1.0.1's signed-off database.

![Placed layout of release 1.0.1, cells coloured by unit](doc/layout.png)

The picture shows release 1.0.1's final database: the lane array (blue) over
the four score macros SM0 to SM3 and beside the traceback macros TB0 and TB1,
the node and edge tables in the north band, the sequencer (orange), walker
(red), update (teal) and consensus (green) around them, and the subread input
(yellow) and CSR block at the west edge.

![Placed layout of the compact derivative, release 1.1](doc/layout-compact.png)

The compact derivative of release 1.1 on 80% of the area: the same band of
macros, starting 32 um from the west edge, and the tables west of the middle,
so that the sequencer, walker, window and update gather between them and the
subread input at the west pins.

![Placed layout of the 900 MHz speed grade, release 1.2](doc/layout-900.png)

The 900 MHz speed grade of release 1.2 on release 1.0.1's outline and
floorplan, with every bus in index order along its edge.

![Release 1.3, revision 2, with the ECO's cells in magenta](doc/layout-rev2.png)

Revision 2 of release 1.3 is release 1.0.1's database with 103 cells added
in free sites (magenta, drawn enlarged) and 29 removed: the CSR block and
the subread input at the west edge, the subread handshake's loads along the
north side of the lane array, and the count of open windows near the
consensus stage.

## Releases

Three designs of the same frozen RTL and one ECO, each with its own sign-off configuration:

| Release | Design | Commit | Release run | Notes |
|---|---|---|---|---|
| 1.0.1 | brayer_poa, 800 MHz, the outline fixed at the RTL freeze (`make ...`) | e4bdc25 | run 013 | doc/release-1.0.1.rst |
| 1.1 | brayer_poa_compact, 800 MHz, the compact outline at 65% (`make OUTLINE=compact ...`) | 3f24e35 | run 014 | doc/release-1.1.rst |
| 1.2 | brayer_poa_900, the 900 MHz speed grade on the frozen outline (`make GRADE=900 ...`) | d3e3619 | run 016 | doc/release-1.2.rst |
| 1.3 | brayer_poa revision 2, the input hold as an ECO of release 1.0.1 (`make ECO=rev2 ...`; `make signoff` does both) | c287bf5 | run 020 | doc/release-1.3.rst |

Release 1.0.1 keeps release 1.0's layout (commit 46472ed, run 010) and
changes its hand-off: the SPEF is now the sign-off's own extraction, the
shift SDCs clock every register in a standard timer, and the port budgets
agree with the sign-off's within 2 ps. Release 1.1 is the compact derivative,
and release 1.2 the 900 MHz speed grade; releases 1.0.1 and 1.1 stay
buildable and signed off beside them. Each release run is `make signoff
SIGNOFF_FLAGS=--release` (with `OUTLINE=compact` for 1.1, `GRADE=900` for
1.2) in a fresh clone of its commit with an empty build/ and an empty HOME;
for 1.3 it is plain `make signoff`, which signs off release 1.0.1 and then
its ECO. The inputs of releases 1.1 and 1.2 are as at d3e3619 (`git diff
d3e3619` of every file their builds read is empty, and `make -n` of their
targets prints the same commands but for make's own line numbers). The
hand-off text views are committed in views/ (1.0.1), views_compact/ (1.1),
views_900/ (1.2) and views_rev2/ (1.3). CI (`bash .ci/run`, `make ci`: the
floorplans of all three designs and the equivalence of both netlists among
its checks, and for revision 2 the patched model's tests, its bench,
coverage and mutants, release 1.0.1's layout with the ECO on it and the ECO
netlist's equivalence with the patched RTL) passed in a fresh clone of
c287bf5 with an empty HOME in 26 minutes; later commits change only
documents.

## Targets and results

Figures of release 1.0.1 come from its release run 013 (commit e4bdc25), and
equal those of run 010 on the same layout; figures of release 1.1 come from
the compact design's sign-off run 012 (commit 0a92910) and its release run
014; figures of release 1.2 come from the speed grade's sign-off run 015
(the inputs of commit cd25d69) and its release run 016 (commit d3e3619),
whose 90 figures equal run 015's but a simulation time; figures of release
1.3 come from the ECO's sign-off run 019 (commit 89a2140) and its release run
020. Each run is the
whole sign-off of the database at the final Vt mix after the V1 spacing ECO
(13_drc_eco), with the project's own checks on that database. runs/ has the records. The SRAM views are typical only, so every
figure that rests on them (macro paths, power, leakage) is an estimate.

| Target | Limit (800 MHz; 900 MHz where it differs) | Release 1.0.1 | Release 1.1 (compact) | Release 1.2 (900 MHz) | Release 1.3 (revision 2, ECO of 1.0.1) | Source |
|---|---|---|---|---|---|---|
| Core clock, setup, every mode and corner | 1.25 ns; 1.111 ns; slack >= 0 | +12.3 ps (func SS); TT +247.9, FF +367.3 ps; shift +1,008.6 ps | +15.9 ps (func SS); TT +253.4, FF +349.8 ps; shift +1,356.0 ps | +8.6 ps (func SS); TT +193.5, FF +288.5 ps; shift +1,230.5 ps | +12.2 ps (func SS); TT +250.0, FF +371.7 ps; shift +999.0 ps | signoff slack |
| Hold, every mode and corner | slack >= 0 | +6.6 ps (FF, func and shift) | +7.3 ps (shift FF; func FF +7.9 ps) | +8.1 ps (FF, func and shift) | +5.9 ps (FF, func and shift; the new count flop's scan input) | signoff slack |
| clk insertion delay, SS / TT / FF | <= 350 ps | 331.5 / 251.6 / 208.0 ps | 347.7 / 265.7 / 221.0 ps | 336.5 / 256.9 / 213.1 ps | 331.6 / 251.7 / 208.1 ps | make check-clocks, extracted |
| clk_csr insertion delay, SS / TT / FF | <= 420 ps | 322.6 / 245.3 / 202.5 ps | 338.4 / 257.1 / 212.1 ps | 321.1 / 247.8 / 207.2 ps | 335.7 / 255.2 / 210.2 ps | make check-clocks, extracted |
| Skew, each clock, every corner | <= 80 ps | clk 51.6 / 37.7 / 30.9 ps, clk_csr 7.9 / 5.7 / 4.7 ps | clk 51.1 / 42.9 / 39.2 ps, clk_csr 8.3 / 8.0 / 8.1 ps | clk 62.8 / 44.5 / 35.3 ps (registers alone 31.8 / 27.2 / 25.2), clk_csr 2.1 / 2.1 / 2.3 ps | clk 51.7 / 37.7 / 30.9 ps, clk_csr 14.9 / 11.8 / 10.0 ps | make check-clocks |
| Static IR drop | <= 3% per rail | 1.03% (7.2 mV), fed over the M9 straps | 0.91% (6.4 mV), fed over the M9 straps | 1.18% (8.3 mV) at the grade's macro power, fed over the M9 straps | 1.03% (7.2 mV), fed over the M9 straps | signoff ir |
| Vt mix | SLVT <= 25%, RVT >= 35% | SLVT 0.0%, RVT 96.4%, LVT 3.6% of 84,954 cells | SLVT 0.0%, RVT 95.2%, LVT 4.8% of 85,045 cells | SLVT 0.0%, RVT 94.8%, LVT 5.2% of 82,971 cells | SLVT 0.0%, RVT 96.4%, LVT 3.6% of 85,028 cells | make check-vt |
| TT leakage, closed design / final mix | recorded | 1,051.7 / 1,047.0 uW (standard cells 20.5 / 15.8 uW) | 1,057.1 / 1,049.8 uW (standard cells 25.9 / 18.6 uW) | 1,056.2 / 1,049.2 uW (standard cells 25.0 / 18.0 uW); 64 copies 67.60 / 67.15 mW | 1,047.0 / 1,047.0 uW (standard cells 15.8 / 15.8 uW; closed is the ECO before its Vt choice) | views*/leakage.txt |
| Power on the workload | recorded | 42.0 mW, 34.4 mW of it in the macros | 42.0 mW, 34.4 mW of it in the macros | 47.1 mW, 38.6 mW of it in the macros | 42.0 mW, 34.4 mW of it in the macros | signoff power |
| Throughput, sustained workload | >= 50 rows per 1,000 cycles | 68.68 (54.9 million rows per second) | 68.68 (54.9 million rows per second) | 68.68 (61.8 million rows per second) | 68.68 with HOLD at 0 (54.9 million rows per second) | bench test=workload |
| Endpoints within 25 / 50 ps of setup, func SS | recorded | 81 / 559 | 88 / 715 | 239 / 1,105 | 81 / 557 | make worst-paths |
| Die area | goal <= 55,124 um2 (1.0.1, 1.2), <= 44,400 um2 (1.1) | 55,123 um2: 287.55 x 191.70 um | 44,366 um2: 257.96 x 171.99 um | 55,123 um2: 287.55 x 191.70 um | 55,123 um2: 287.55 x 191.70 um | signoff goals |
| Utilization | 52% (1.0.1, 1.2), 65% (1.1) at the floorplan | 51.96% at the floorplan, 53.64% final | 64.90% at the floorplan, 67.05% final | 52.11% at the floorplan, 53.64% final | 53.65% final | floorplan stage, make check-utilization |
| Cells | about 50,000 | 76,334 after synthesis, 84,954 placed | 76,334 after synthesis, 85,045 placed | 75,399 after synthesis (at 1.111 ns, high effort), 82,971 placed | 85,028 placed: release 1.0.1's less 29, with 103 added (76,286 after synthesis of the patched RTL, used only for the patch) | signoff size, placement |
| Router violations, DRC, LVS | none | 0, 0 markers in the sampled die, LVS clean | 0, 0 markers in the sampled die, LVS clean | 0, 0 markers in the sampled die, LVS clean | 0, 0 markers in the sampled die, LVS clean | signoff routing, drc, lvs |
| Hand-off SDCs in a fresh timer | within 2 ps of the sign-off | WNS equal at SS setup and FF hold; port groups within 0.8 ps; 0 unclocked, 0 unconstrained | WNS within 0.1 ps; port groups within 2.0 ps (0.4 ps at most optimistic); 0 unclocked, 0 unconstrained | WNS equal at SS setup and FF hold; port groups within 0.5 ps at SS setup and FF hold; 0 unclocked, 0 unconstrained | check passes (within 2 ps); 0 unclocked, 0 unconstrained | make check-handoff-sdc |
| Coverage, lines and branches | >= 90% | 99.3% lines, 98.2% branches | the same RTL and bench | 99.3% lines, 98.2% branches | 99.3% lines, 98.2% branches, with the hold tests | signoff coverage |
| Mutants, all / control | >= 85% / 70% | 28 of 30 / 18 of 20 | the same | 28 of 30 / 18 of 20 (93.3% / 90.0%) | 28 of 30 / 19 of 20 | signoff mutants |
| Scan | full scan, 16 chains | 16,666 flops in chains of 1,041 or 1,042; reset capture of all 648 registers with a reset value | the same, on its own netlist | the same, on its own netlist | 16 chains of 1,041 or 1,042 with the three new flops; reset capture of 651 registers | make check-scan, check-scan-reset |

## Status

Signed off: release 1.0.1 (run 013, commit e4bdc25), the compact design of
release 1.1 (run 012 with `--record`, commit 0a92910; run 014 with
`--release`, commit 3f24e35) and the 900 MHz speed grade of release 1.2 (run
015 with `--record`, the inputs of commit cd25d69; release run 016 with
`--release`, commit d3e3619) end in **SIGNOFF PASS**, and so does revision 2
of release 1.3 (run 019 with `--record`, commit 89a2140; release run 020).

Release run 020: `make signoff SIGNOFF_FLAGS=--release THREADS=8` in a fresh
clone (commit c287bf5, layouts built at 89a2140 with the same inputs), empty
build/ and HOME: SIGNOFF PASS brayer_poa (30 passed, record 17 of 17), then
SIGNOFF PASS brayer_poa_rev2 (31 passed, record 17 of 17), all own checks
pass, make exit 0 after 90 minutes; release 1.0.1's 17 views byte for byte as
released, and the ECO's equal to run 019's.

Release runs on commit d3e3619, each in a fresh clone with an empty build/
and an empty HOME at THREADS=8, started together at 00:10 UTC on 2026-12-24,
with one whole sign-off at a time:

| Run | Command | Verdict | Own checks | make exit | Time |
|---|---|---|---|---|---|
| 016 | `make GRADE=900 signoff SIGNOFF_FLAGS=--release` (release 1.2) | SIGNOFF PASS brayer_poa_900: 30 passed; record 17 of 17 | all pass | 0 | 70.5 min |
| 017 | `make handoff`, then `make signoff` once run 016's sign-off had ended (release 1.0.1) | SIGNOFF PASS brayer_poa: 30 passed; record 17 of 17 | all pass | 0 and 0 | 10.8 min and 58.7 min |
| 018 | `make OUTLINE=compact handoff`, then `make OUTLINE=compact signoff` after run 017 (release 1.1) | SIGNOFF PASS brayer_poa_compact: 30 passed; record 17 of 17 | all pass | 0 and 0 | 10.8 min and 43.6 min |

Run 017 is the fresh-clone `make signoff` of release 1.0.1 that ends with
make exiting 0 (in run 013 the worst-paths excerpt had stopped it), and it
rebuilt all 17 hand-off views of release 1.0.1 byte for byte; run 018 did the
same for release 1.1's 17 views. `make signoff` reports any failing own check
with make's exit status 2 (a failed recipe).

Open:

- Release 1.3's worst hold path is the ECO's own: the scan input of the
  count's first flop, +5.9 ps at FF (release 1.0.1: +6.6 ps), and its clk_csr
  skew rose to 14.9 ps at SS with HOLD at the far end of that tree. The ECO's
  plan finds changed endpoints by random values and proves the restructured
  ones of the changed units; the equivalence checks prove the whole netlist
  (runs/019-eco-rev2.rst). A SCORING write held across rst_n is not tested.
- Release 1.0.1 keeps release 1.0's pins: the bits of a bus are not in index
  order along the edge, so a spine that routes 64 copies has to cross them.
  The compact design of release 1.1 and the speed grade of release 1.2, on
  the same outline as 1.0.1, place every bus in index order.
- The speed grade's margin is thinner: +8.6 ps of setup at SS with 1,105
  endpoints within 50 ps (release 1.0.1: +12.3 ps, 559), led by the prefix
  maximum and the lanes' compare-and-select; its clk insertion at SS is
  5.0 ps later than release 1.0.1's (336.5 against 331.5 ps).
- The compact design's clk insertion at SS is 347.7 ps, 2.3 ps inside the
  350 ps limit; on a 70% outline (trial T70) global routing ran out before
  timing did (runs/011-compact-outline.rst).
- The kit's own layout of DFFASRHQNx1, its only flop with an asynchronous
  reset, breaks V1.S.4 twice in each instance (12 markers on the six
  synchronizer stages, in every design). The sign-off's DRC samples a fifth of
  the die and did not draw them; the project's full-die V1 check lists them
  apart.
- The fakeram views are typical only: macro timing, power and leakage are
  estimates.
- IR drop is fed over every M9 strap of the block, which leaves out the
  processor's own grid.
- The hand-off budgets count from the median arrival of the registers near
  the mean clock arrival, not from the sign-off's own reference register,
  which the timers pick differently: one end of a port path may be up to
  1.6 ps (1.0.1) or 2.0 ps (1.1) from the sign-off's figure, at most 0.8,
  0.4 and 0.5 ps (1.2) on the optimistic side at the gated corners, which the
  check holds to 2 ps.
- Two mutants over all modules and two in control logic survive: a reset
  value of a sequencer datapath register, the walker's node-table request
  held high, the consensus length's trace-begin condition held high, and the
  update's build-length load condition; the bars are met.
- The straight band cannot serve subreads much longer or shorter at one end;
  they end as BAND_MISS (specification, band limitations).

The cell count is half again the plan's 50,000: the lane count stays at 32,
the only width that gives the eight macros the requirements fix, and about
20,000 cells are inverters behind the QN-only scan flops (runs/001). The
locked limits plan 100,000 cells, which the size check uses.

RTL freeze was declared at commit c0eb30a. The only later RTL change is the
reset synchronizers' test bypass (fde54be), for the finding that ATPG could
not force or observe the registers' reset terms; the speed grade changes no
RTL. Both outlines are fixed in the flow settings (flow/config.mk,
flow/compact/config.mk), and the floorplan stage fails on a netlist that
would need more than 55% or 66% of them; the speed grade uses the frozen
outline (flow/900/config.mk).

## Use

The project needs the installed `signoff` command, which is the sign-off,
the team's synthesis, layout, simulation and equivalence tools (tools/README.rst
says which one runs each step), OpenROAD, KLayout with its Python module, and
Python 3 with pytest, and the SMT solver z3 for the ECO's plan.

```
make ci          # the test command: model, flow and check tests, the flow through placement with its checks,
                 # signoff --early, equivalence, and the RTL sign-off with mutants and coverage
make layout      # synthesis through routing, fill and GDS
make signoff     # Vt recovery, V1 spacing ECO, hand-off views, the whole sign-off run, then the project's
                 # own checks, the hand-off SDC check and the worst paths; SIGNOFF_FLAGS=--record or --release
make handoff     # GDS, LEF, Liberty at SS/TT/FF, netlist, SPEF, SDC of each mode and corner, leakage record
                 # and pin table in build/handoff/, held to each other by flow/check_views.py
make views       # the hand-off text views into views/, which is committed
make OUTLINE=compact signoff   # the same targets for the compact design, in build/compact/, views in views_compact/
make GRADE=900 signoff         # the same targets for the 900 MHz speed grade, in build/900/, views in views_900/
make ECO=rev2 signoff          # revision 2 (release 1.3): the patches of eco/ on copies of the sources, the ECO
                               # stages of flow/rev2/ on release 1.0.1's database, in build/rev2/, views in views_rev2/;
                               # make signoff runs it after release 1.0.1's sign-off
make ECO=rev2 equiv            # the ECO's final netlist proved equal to the patched RTL
```

build/ is best made a link to a folder outside the checkout. A stage is redone
when the content of its inputs changes.

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specification, interface, verification plan, design review, integration notes, release notes, layout picture |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, SRAM models, scan-shift, reset-capture and reset X-check benches |
| model/ | Python reference model and the case generator |
| tests/ | model, flow, check and equivalence tests; generated case files in tests/cases/ |
| constraints/ | SDC of the func and shift modes; func_900.sdc for the speed grade |
| flow/ | layout stages, their settings and the project's own checks; flow/compact/ the compact outline's settings and scripts; flow/900/ the speed grade's settings; flow/rev2/ the ECO's stages and settings, flow/eco_cones.py its patch plan |
| signoff/ | sign-off configuration of each design and the locked limits |
| eco/ | revision 2's changes to the RTL, the model and the benches, as patches of release 1.0.1's files |
| views/, views_compact/, views_900/, views_rev2/ | committed hand-off text views of each design, generated by make views |
| runs/ | run table and records |
| tools/ | everything that names the team's tools |
