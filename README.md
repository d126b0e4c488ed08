# Brayer-POA

Brayer-POA is the partial-order alignment (POA) consensus engine of the
sequencing stream processor, which carries 64 copies on its clock spine. Each
copy takes the subreads of one template window on a 64-bit AXI4-Stream,
aligns every subread against a graph of up to 256 nodes with a 32-lane banded
DP array, folds the alignment into the graph and sends the heaviest-path
consensus on a second stream. Scoring parameters come over AXI4-Lite. The
block is closed flat on ASAP7 at 800 MHz with eight SRAM macros and then
brought to the product's Vt mix.

![Placed layout, cells coloured by unit](doc/layout.png)

The picture shows the final database: the lane array (blue) over the four
score macros SM0 to SM3 and beside the traceback macros TB0 and TB1, the node
and edge tables in the north band, the sequencer (orange), walker (red),
update (teal) and consensus (green) around them, and the subread input
(yellow) and CSR block at the west edge.

## Release 1.0

Release 1.0 is the design of commit 46472ed, signed off by the release run
010 (`make signoff SIGNOFF_FLAGS=--release` from a fresh clone with an empty
build/): SIGNOFF PASS, 30 passed. Later commits change documents, run records
and the CI's floorplan check script only. doc/release-1.0.rst gives its verdict, the hand-off views with their
checksums, and what is open. The hand-off text views are committed in views/.

## Targets and results

Figures come from the release run 010 on commit 46472ed, the whole sign-off
of the database at the final Vt mix after the V1 spacing ECO (13_drc_eco),
and from the project's own checks on that database; they equal those of run
009 on commit 3b48c0b, the same layout. runs/ has the records. The SRAM views
are typical only, so every figure that rests on them (macro paths, power,
leakage) is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup, every mode and corner | 1.25 ns, slack >= 0 | +12.3 ps (func SS); TT +247.9 ps, FF +367.3 ps; shift +1,008.6 ps | signoff slack |
| Hold, every mode and corner | slack >= 0 | +6.6 ps (func and shift FF); SS +20.5 ps, TT +16.8 ps | signoff slack |
| clk insertion delay, SS / TT / FF | <= 350 ps | 331.5 / 251.6 / 208.0 ps | make check-clocks, extracted |
| clk_csr insertion delay, SS / TT / FF | <= 420 ps | 322.6 / 245.3 / 202.5 ps | make check-clocks, extracted |
| Skew, each clock, every corner | <= 80 ps | clk 51.6 / 37.7 / 30.9 ps (registers alone 31.8 / 28.4 / 27.5), clk_csr 7.9 / 5.7 / 4.7 ps | make check-clocks |
| Static IR drop | <= 3% per rail | 1.03% (7.2 mV) at 42.0 mW of workload power, fed over the 52 M9 straps | signoff ir |
| Vt mix | SLVT <= 25%, RVT >= 35% | SLVT 0.0%, RVT 96.4%, LVT 3.6% of 84,954 cells | make check-vt |
| TT leakage, closed design / final mix | recorded | 1,051.7 / 1,047.0 uW (standard cells 20.5 / 15.8 uW, memories 1,031.2 uW) | views/leakage.txt |
| Throughput, sustained workload | >= 50 rows per 1,000 cycles | 68.68 | bench test=workload |
| Die area | <= 55,124 um2 (goal) | 55,123 um2: die 287.55 x 191.70 um, core 281.07 x 187.38 um, fixed at the RTL freeze | signoff goals |
| Utilization | 52% at the freeze | 51.96% at the floorplan, 54.02% final with taps | floorplan stage, signoff placement |
| Cells | about 50,000 | 76,334 after synthesis, 84,954 placed | signoff size, placement |
| Router violations, DRC, LVS | none | 0 router violations, 0 DRC markers in the sampled fifth of the die beyond the stock blocks' 15 rules, LVS clean | signoff routing, drc, lvs |
| Coverage, lines and branches | >= 90% | 99.3% lines, 98.2% branches | signoff coverage |
| Mutants, all / control | >= 85% / 70% | 28 of 30 (93.3%) / 18 of 20 (90%) | signoff mutants |
| Scan | full scan, 16 chains | 16,666 flops in chains of 1,041 or 1,042, flushed; reset capture of all 648 registers with a reset value | make check-scan, check-scan-reset |

## Status

Signed off: run 009 (`make signoff SIGNOFF_FLAGS=--record`, commit 3b48c0b)
and the release run 010 (commit 46472ed) end in **SIGNOFF PASS**. The
project's own checks pass on the same database, but for the hand-off SDC
check below, which makes `make signoff` end with exit status 1: clock insertion and skew, the Vt mix, the final
utilization, scan shift, reset capture through the chains in test mode, the
reset X-check, the V1 spacing of the whole die and the agreement of the
hand-off views.

Open:

- The hand-off SDCs read in a fresh timer give setup at SS 3.17 ps below the
  sign-off's (9.13 against 12.31 ps, func and shift), against the 2 ps
  allowed: the hand-off SPEF comes from the flow's extraction, which gives
  8.8% more wire capacitance than the sign-off's own. Hold at FF agrees. With
  the kit's Liberty that timer passes no clock through the clk_csr gate in
  shift mode, so 127 registers are untimed there (the sign-off times them).
- The kit's own layout of DFFASRHQNx1, its only flop with an asynchronous
  reset, breaks V1.S.4 twice in each instance (12 markers on the six
  synchronizer stages, shown on a GDS holding the cell alone). The sign-off's
  DRC samples a fifth of the die and did not draw them; the project's full-die
  V1 check lists them apart.
- The fakeram views are typical only: macro timing, power and leakage are
  estimates.
- IR drop is fed over every M9 strap of the block, which leaves out the
  processor's own grid.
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
not force or observe the registers' reset terms. The outline is fixed in
flow/config.mk at the freeze's figures, and the floorplan stage fails on a
netlist that would need more than 55% of it.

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
| flow/ | layout stages, their settings and the project's own checks |
| signoff/ | sign-off configuration and the locked limits |
| views/ | committed hand-off text views, generated by make views |
| runs/ | run table and records |
| tools/ | everything that names the team's tools |
