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

## Targets and results

Figures come from runs 006 and 007 on commit c0eb30a (RTL freeze), the whole
sign-off runs on the database at the final Vt mix, unless the last column names another
run. runs/ has the records. The SRAM views are typical only, so every figure
that rests on them (macro paths, power, leakage) is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup, every mode and corner | 1.25 ns, slack >= 0 | +8.3 ps (func SS); TT +242 ps, FF +366 ps; shift +1,406 ps | signoff slack |
| Hold, every mode and corner, FF included | slack >= 0 | +7.0 ps (func and shift FF); SS +22.6 ps, TT +14.9 ps | signoff slack |
| clk insertion delay, SS / TT / FF | <= 350 ps | 334.5 / 255.3 / 213.0 ps | make check-clocks, extracted |
| clk_csr insertion delay, SS / TT / FF | <= 420 ps | 310.7 / 235.0 / 193.2 ps | make check-clocks, extracted |
| Skew, each clock, every corner | <= 80 ps | clk 43.9 / 30.1 / 30.3 ps, clk_csr 1.2 to 1.4 ps | make check-clocks |
| Static IR drop | <= 3% per rail | 1.04% (7.3 mV) at 41.9 mW of workload power, fed over the 52 M9 straps | signoff ir |
| Vt mix | SLVT <= 25%, RVT >= 35% | SLVT 0.0%, RVT 95.9%, LVT 4.1% of 85,356 cells | make check-vt |
| TT leakage, closed design / final mix | recorded | 1,053.7 / 1,047.8 uW (cells 22.5 / 16.6 uW) | make check-vt |
| Throughput, sustained workload | >= 50 rows per 1,000 cycles | 68.68 | bench test=workload |
| Starting utilization | 52% | 52.06% | run 006 floorplan |
| Outline | 1.5:1 rectangle | core 281.07 x 187.38 um, die 287.55 x 191.70 um (55,123 um2) | run 006 floorplan |
| Cells | about 50,000 | 76,621 after synthesis, 85,356 placed | run 006 |
| Router violations, DRC, LVS | none | 0 router violations, 0 DRC markers beyond the stock blocks' 15 rules, LVS clean | signoff routing, drc, lvs |
| Coverage, lines and branches | >= 90% | 99.3% lines, 98.2% branches | signoff coverage |
| Mutants, all / control | >= 85% / 70% | 28 of 30 (93.3%) / 19 of 20 (95%) | signoff mutants |

## Status

Run 006 passed every check of the sign-off command that applies (28 of 29,
with frozen, antenna, rebuilt, levels and faults not applicable) and failed
only ``record``, because runs/signoff.csv did not exist yet. Run 007, the
same database run again with ``--record``, ends in **SIGNOFF PASS** (28
passed; frozen, antenna, rebuilt, levels, faults and record not applicable),
so the block is signed off at the final Vt mix. The
project's own checks pass on the same database: clock insertion and skew at
SS, TT and FF with the run's extracted parasitics, the Vt mix, the final
utilization (53.69%, 54.06% with taps), a scan shift through all 16 chains of
1,041 or 1,042 flops, and the reset X-check from four-state and eight random
two-state starts.

Open: the fakeram views are typical only, so macro timing, power and leakage
are estimates. IR drop is fed over every M9 strap of the block, which leaves
out the processor's own grid. Two mutants over all modules and one in control
logic survive (a reset value of a sequencer datapath register, the walker's
node-table request held high, the update's build-length load); the bars are
met.

The cell count is half again the plan's 50,000. The lane count stays at 32,
the only width that gives the eight macros the requirements fix; runs/001
gives the count by unit and the reasoning. The block is flat, so no flat
timing across a hierarchy is needed.

RTL freeze is declared at commit c0eb30a. The outline above is computed from
the frozen, scan-inserted netlist by the floorplan stage (flow/1_floorplan.tcl),
and every later RTL change has to cite the report, review finding or failing
test that calls for it.

## Use

The project needs the installed `signoff` command, which is the sign-off,
the team's synthesis, layout, simulation and equivalence tools (tools/README.rst
says which one runs each step), OpenROAD, KLayout with its Python module, and
Python 3 with pytest.

```
make ci          # the test command: model, flow and check tests, the flow through placement with its checks,
                 # signoff --early, equivalence, and the RTL sign-off with mutants and coverage
make layout      # synthesis through routing, fill and GDS
make signoff     # Vt recovery, hand-off views, the whole sign-off run and the project's own checks
make handoff     # GDS, LEF, Liberty at SS/TT/FF, netlist, SPEF, SDC and the leakage record in build/handoff/
```

build/ is best made a link to a folder outside the checkout. A stage is redone
when the content of its inputs changes.

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specification, interface, verification plan, design review, integration notes, layout picture |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, SRAM models, scan-shift and reset X-check benches |
| model/ | Python reference model and the case generator |
| tests/ | model, flow, check and equivalence tests; generated case files in tests/cases/ |
| constraints/ | SDC of the func and shift modes |
| flow/ | layout stages, their settings and the project's own checks |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | run table and records |
| tools/ | everything that names the team's tools |
