# Brayer-POA

Brayer-POA is the partial-order alignment (POA) consensus engine of the
sequencing stream processor, which carries 64 copies on its clock spine. Each
copy takes the subreads of one template window on a 64-bit AXI4-Stream,
aligns every subread against a graph of up to 256 nodes with a 32-lane banded
DP array, folds the alignment into the graph and sends the heaviest-path
consensus on a second stream. Scoring parameters come over AXI4-Lite. The
block is closed flat on ASAP7 at 800 MHz with eight SRAM macros.

![Placed layout](doc/layout.png)

## Targets and results

Figures come from the runs named in the last column, on the commit given
there; runs/ has the records. The SRAM views are typical only, so every figure
that rests on them is an estimate.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, func setup | 1.25 ns, WNS >= 0 | WNS 0 ps after placement, ideal clocks | run 002b, ab2e763 |
| Throughput, sustained workload | >= 50 rows per 1,000 cycles | 68.68 | bench `test=workload`, 29204f7 |
| Cells | about 50,000 | 76,755 after synthesis | run 001, ab2e763 |
| Starting utilization | 52% | 51.93% | run 002b, ab2e763 |
| Outline | 1.5:1 | 281.50 x 187.65 um core | run 002b, ab2e763 |

## Status

Closed: the RTL and its bench (12 runs pass in `signoff run --only
lock,design,bench`), coverage above 90% of lines and branches, and the flow
through placement with func timing met at SS before the clock tree.

Open: the clock tree, routing, GDS and the whole sign-off run have not been
done, so the block is not signed off. Mutants: 23 of 30 caught over all
modules against the bar of 85%. signoff/pending lists every open item with its
figure.

## Use

The project needs the installed `signoff` command (the sign-off), the team's
synthesis, layout, simulation and equivalence tools (tools/README.rst says
which runs each step), OpenROAD, KLayout and Python 3 with pytest.

```
make ci          # the test command: model tests, sign-off of the RTL and bench, flow through placement with its checks
make place       # synthesis through placement
make early       # signoff --early on the placed design
```

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specification, interface, verification plan, design review, integration notes |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench and the SRAM models |
| model/ | Python reference model and the case generator |
| tests/ | model tests, flow and check tests, generated case files |
| constraints/ | SDC of the func and shift modes |
| flow/ | layout stages and their settings |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table and records |
| tools/ | everything that names the team's tools |
