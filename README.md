# Brayer-POA

Brayer-POA is the partial-order alignment (POA) consensus engine of the
sequencing stream processor, which carries 64 copies on its clock spine. Each
copy takes the subreads of one template window on a 64-bit AXI4-Stream,
aligns every subread against a graph of up to 256 nodes with a 32-lane banded
DP array, folds the alignment into the graph and sends the heaviest-path
consensus on a second stream. Scoring parameters come over AXI4-Lite. The
block is closed flat on ASAP7 at 800 MHz with eight SRAM macros and then
brought to the product's Vt mix.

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

## Releases

Two designs of the same frozen RTL, each with its own sign-off configuration:

| Release | Design | Commit | Release run | Notes |
|---|---|---|---|---|
| 1.0.1 | brayer_poa, the outline fixed at the RTL freeze (`make ...`) | e4bdc25 | run 013 | doc/release-1.0.1.rst |
| 1.1 | brayer_poa_compact, the compact outline at 65% (`make OUTLINE=compact ...`) | 3f24e35 | run 014 | doc/release-1.1.rst |

Release 1.0.1 keeps release 1.0's layout (commit 46472ed, run 010) and
changes its hand-off: the SPEF is now the sign-off's own extraction, the
shift SDCs clock every register in a standard timer, and the port budgets
agree with the sign-off's within 2 ps. Release 1.1 is the compact derivative;
release 1.0.1 stays buildable and signed off beside it. Each release run is
`make signoff SIGNOFF_FLAGS=--release` (with `OUTLINE=compact` for 1.1) in a
fresh clone of its commit with an empty build/ and an empty HOME.
The hand-off text views are committed in views/ (1.0.1) and views_compact/
(1.1). CI (`bash .ci/run`, `make ci`: both outlines' floorplans among its
checks) passed in a fresh clone of e7a8180 with an empty HOME in 13 minutes.

## Targets and results

Figures of release 1.0.1 come from its release run 013 (commit e4bdc25), and
equal those of run 010 on the same layout; figures of release 1.1 come from
the compact design's sign-off run 012 (commit 0a92910) and its release run
014. Each run is the whole sign-off of the database at the final Vt mix after
the V1 spacing ECO (13_drc_eco), with the project's own checks on that
database. runs/ has the records. The SRAM views are typical only, so every
figure that rests on them (macro paths, power, leakage) is an estimate.

| Target | Limit | Release 1.0.1 | Release 1.1 (compact) | Source |
|---|---|---|---|---|
| Core clock, setup, every mode and corner | 1.25 ns, slack >= 0 | +12.3 ps (func SS); TT +247.9, FF +367.3 ps; shift +1,008.6 ps | +15.9 ps (func SS); TT +253.4, FF +349.8 ps; shift +1,356.0 ps | signoff slack |
| Hold, every mode and corner | slack >= 0 | +6.6 ps (FF, func and shift) | +7.3 ps (shift FF; func FF +7.9 ps) | signoff slack |
| clk insertion delay, SS / TT / FF | <= 350 ps | 331.5 / 251.6 / 208.0 ps | 347.7 / 265.7 / 221.0 ps | make check-clocks, extracted |
| clk_csr insertion delay, SS / TT / FF | <= 420 ps | 322.6 / 245.3 / 202.5 ps | 338.4 / 257.1 / 212.1 ps | make check-clocks, extracted |
| Skew, each clock, every corner | <= 80 ps | clk 51.6 / 37.7 / 30.9 ps, clk_csr 7.9 / 5.7 / 4.7 ps | clk 51.1 / 42.9 / 39.2 ps, clk_csr 8.3 / 8.0 / 8.1 ps | make check-clocks |
| Static IR drop | <= 3% per rail | 1.03% (7.2 mV), fed over the M9 straps | 0.91% (6.4 mV), fed over the M9 straps | signoff ir |
| Vt mix | SLVT <= 25%, RVT >= 35% | SLVT 0.0%, RVT 96.4%, LVT 3.6% of 84,954 cells | SLVT 0.0%, RVT 95.2%, LVT 4.8% of 85,045 cells | make check-vt |
| TT leakage, closed design / final mix | recorded | 1,051.7 / 1,047.0 uW (standard cells 20.5 / 15.8 uW) | 1,057.1 / 1,049.8 uW (standard cells 25.9 / 18.6 uW) | views/leakage.txt, views_compact/leakage.txt |
| Power on the workload | recorded | 42.0 mW, 34.4 mW of it in the macros | 42.0 mW, 34.4 mW of it in the macros | signoff power |
| Throughput, sustained workload | >= 50 rows per 1,000 cycles | 68.68 | 68.68 | bench test=workload |
| Die area | goal <= 55,124 um2 (1.0.1), <= 44,400 um2 (1.1) | 55,123 um2: 287.55 x 191.70 um | 44,366 um2: 257.96 x 171.99 um | signoff goals |
| Utilization | 52% (1.0.1), 65% (1.1) at the floorplan | 51.96% at the floorplan, 53.64% final | 64.90% at the floorplan, 67.05% final | floorplan stage, make check-utilization |
| Cells | about 50,000 | 76,334 after synthesis, 84,954 placed | 76,334 after synthesis, 85,045 placed | signoff size, placement |
| Router violations, DRC, LVS | none | 0, 0 markers in the sampled die, LVS clean | 0, 0 markers in the sampled die, LVS clean | signoff routing, drc, lvs |
| Hand-off SDCs in a fresh timer | within 2 ps of the sign-off | WNS equal at SS setup and FF hold; port groups within 0.8 ps; 0 unclocked, 0 unconstrained | WNS within 0.1 ps; port groups within 2.0 ps (0.4 ps at most optimistic); 0 unclocked, 0 unconstrained | make check-handoff-sdc |
| Coverage, lines and branches | >= 90% | 99.3% lines, 98.2% branches | the same RTL and bench | signoff coverage |
| Mutants, all / control | >= 85% / 70% | 28 of 30 / 18 of 20 | the same | signoff mutants |
| Scan | full scan, 16 chains | 16,666 flops in chains of 1,041 or 1,042; reset capture of all 648 registers with a reset value | the same, on its own netlist | make check-scan, check-scan-reset |

## Status

Signed off: release 1.0.1 (run 013, commit e4bdc25) and the compact design
(run 012 with `--record`, commit 0a92910; run 014 with `--release`, commit
3f24e35) end in
**SIGNOFF PASS**. In run 013 every own check after the sign-off passed (reset
X-check, scan shift, reset capture, clocks, Vt mix, utilization, full-die V1,
views' agreement, hand-off SDC check) but the worst-paths excerpt, whose
comparison of constraint listings took the timer's varying line order for a
difference, so `make signoff` exited with make's status 2; with that fixed
(commit cdb4ad4) the excerpt reproduces run 013. In run 014 (3f24e35) every
own check passed and `make OUTLINE=compact signoff` exited 0. `make signoff` reports any
failing own check with make's exit status 2 (a failed recipe). On record
before these releases: a whole `make signoff` in a fresh clone of 3b2a35a
(release 1.0 with later documents) at THREADS=8 ended in SIGNOFF PASS, 30
passed, after 62 minutes, and make then exited with status 2, because the
hand-off SDC check failed (the items that release 1.0.1 fixes).

Open:

- Release 1.0.1 keeps release 1.0's pins: the bits of a bus are not in index
  order along the edge, so a spine that routes 64 copies has to cross them.
  The compact design of release 1.1 places every bus in index order.
- The compact design's clk insertion at SS is 347.7 ps, 2.3 ps inside the
  350 ps limit; on a 70% outline (trial T70) global routing ran out before
  timing did (runs/011-compact-outline.rst).
- The kit's own layout of DFFASRHQNx1, its only flop with an asynchronous
  reset, breaks V1.S.4 twice in each instance (12 markers on the six
  synchronizer stages, in both designs). The sign-off's DRC samples a fifth of
  the die and did not draw them; the project's full-die V1 check lists them
  apart.
- The fakeram views are typical only: macro timing, power and leakage are
  estimates.
- IR drop is fed over every M9 strap of the block, which leaves out the
  processor's own grid.
- The hand-off budgets count from the median arrival of the registers near
  the mean clock arrival, not from the sign-off's own reference register,
  which the timers pick differently: one end of a port path may be up to
  1.6 ps (1.0.1) or 2.0 ps (1.1) from the sign-off's figure, at most 0.8 and
  0.4 ps on the optimistic side, which the check holds to 2 ps.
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
not force or observe the registers' reset terms. Both outlines are fixed in
the flow settings (flow/config.mk, flow/compact/config.mk), and the floorplan
stage fails on a netlist that would need more than 55% or 66% of them.

## Use

The project needs the installed `signoff` command, which is the sign-off,
the team's synthesis, layout, simulation and equivalence tools (tools/README.rst
says which one runs each step), OpenROAD, KLayout with its Python module, and
Python 3 with pytest.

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
| constraints/ | SDC of the func and shift modes |
| flow/ | layout stages, their settings and the project's own checks; flow/compact/ the compact outline's settings and scripts |
| signoff/ | sign-off configuration and the locked limits |
| views/, views_compact/ | committed hand-off text views of each design, generated by make views |
| runs/ | run table and records |
| tools/ | everything that names the team's tools |
