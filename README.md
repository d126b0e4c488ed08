# Brayer-POA

Brayer-POA is the partial-order alignment (POA) consensus engine of the
sequencing stream processor, which carries 64 copies on its clock spine. Each
copy takes the subreads of one template window on a 64-bit AXI4-Stream,
aligns every subread against a graph of up to 256 nodes with a 32-lane banded
DP array, folds the alignment into the graph and sends the heaviest-path
consensus on a second stream; scoring parameters and status are on
AXI4-Lite. The block is closed flat on ASAP7 at 800 MHz with eight SRAM
macros and about 87,000 placed cells, at the product's Vt mix.

Release 1.4 is the tape-out database: revision 2 (release 1.3, the input
hold) with 127 clusters of spare cells, and revision 3 built on it as a
metal-only ECO that uses 29 of those spares for the output stall flag
(STATUS.STALLED, ID 0x504f4103). Release 1.4.1 builds revision 3 again on
the base's own wires: seven masks change from the spare-cell base to
revision 3 (M2 to M4 and V1 to V4), where release 1.4 changed twelve by
the same drawn-mask comparison (thirteen by shape).

![Revision 3: the spare clusters (navy) and the spares it uses (magenta)](doc/layout-rev3.png)

Revision 3's final database, cells coloured by unit: the lane array (blue)
over the score and traceback macros, the node and edge tables in the north
band, the subread input (yellow) and CSR unit at the west edge, and the
consensus stage (green) at the east edge, where the stall logic sits by the
output stream's ports. Other pictures are in the release history page.

## Targets and results

One column a release, each from its own sign-off run on its own database
(run records in runs/; the spare-cell base's from run 021 on commit 711703a,
release 1.4.1's revision 3 from run 023 on commit 8739de4; release 1.4's
revision 3, run 022, is in its release notes). The release run 024 on
commit 2d7d207 measured the same figures for release 1.0.1, revision 2, the
spare-cell base and revision 3 (its record check held each to its row).
SRAM views are typical only, so macro timing, power and leakage are
estimates.

| Target | Limit | 1.0.1 | 1.1 compact | 1.2 at 900 MHz | 1.3 revision 2 | 1.4 spare-cell base | 1.4.1 revision 3 |
|---|---|---|---|---|---|---|---|
| Setup slack, func SS (TT, FF) | >= 0 at 1.25 ns (1.111 ns for 1.2) | +12.3 ps | +15.9 ps | +8.6 ps | +12.2 ps | +11.7 ps (+249.7, +372.4) | +11.7 ps (+249.9, +371.5) |
| Hold slack, FF | >= 0 | +6.6 ps | +7.3 ps | +8.1 ps | +5.9 ps | +5.9 ps | +5.9 ps |
| clk / clk_csr insertion, SS | <= 350 / 420 ps | 331.5 / 322.6 ps | 347.7 / 338.4 ps | 336.5 / 321.1 ps | 331.6 / 335.7 ps | 331.6 / 335.7 ps | 331.6 / 335.8 ps |
| Skew at SS, clk / clk_csr | <= 80 ps | 51.6 / 7.9 ps | 51.1 / 8.3 ps | 62.8 / 2.1 ps | 51.7 / 14.9 ps | 51.7 / 14.9 ps | 51.7 / 15.0 ps |
| Static IR drop | <= 3% | 1.03% | 0.91% | 1.18% | 1.03% | 1.04% | 1.04% |
| Vt mix (SLVT / RVT) | <= 25% / >= 35% | 0 / 96.4% | 0 / 95.2% | 0 / 94.8% | 0 / 96.4% | 0 / 96.5% | 0 / 96.5% |
| TT leakage, standard cells | recorded | 15.8 uW | 18.6 uW | 18.0 uW | 15.8 uW | 16.0 uW | 16.0 uW |
| Power on the workload | recorded | 42.0 mW | 42.0 mW | 47.1 mW | 42.0 mW | 42.0 mW | 42.0 mW |
| Sustained workload | >= 50 rows / 1,000 cycles | 68.68 | 68.68 | 68.68 | 68.68 | 68.68 | 68.68 |
| Die area | <= 55,124 um2 (44,400 for 1.1) | 55,123 um2 | 44,366 um2 | 55,123 um2 | 55,123 um2 | 55,123 um2 | 55,123 um2 |
| Placed cells | about 50,000 (the locked limit says 100,000) | 84,954 | 85,045 | 82,971 | 85,028 | 87,099 | 87,099 |
| Router violations, DRC, LVS | none | 0, 0, clean | 0, 0, clean | 0, 0, clean | 0, 0, clean | 0, 0, clean | 0, 0, clean |
| Coverage, lines / branches | >= 90% | 99.3 / 98.2% | the same | 99.3 / 98.2% | 99.3 / 98.2% | the same as 1.3 | 99.3 / 98.4% (with the datapath cases) |
| Mutants, all / control | >= 85% / 70% | 28/30, 18/20 | the same | 28/30, 18/20 | 28/30, 19/20 | the same as 1.3 | 28/30, 19/20; seeds 1 to 8, 26 to 29 of 30 and 15 to 20 of 20 |
| Change against its start | | | | | 103 cells added, 29 removed, none moved | 2,071 spares added, none moved | 29 spares used; 7 masks; no cell added or moved |
| Verdict | SIGNOFF PASS | run 013, 017, 024 | runs 012, 014, 018 | runs 015, 016 | runs 019, 020, 024 | runs 021, 024 | runs 023, 024 |

## Status

Closed: every release above ends in SIGNOFF PASS in its own sign-off run.
Release 1.4.1's release run (run 024: `make signoff SIGNOFF_FLAGS=--release`
in a fresh clone of the release commit 2d7d207 with an empty build/ and
HOME) ended in SIGNOFF PASS for release 1.0.1, revision 2, the spare-cell
base and revision 3, with the record check 17 of 17 on each, the project's
own checks (clock, scan shift, reset capture, X-check, Vt, utilization,
hand-off SDCs, worst paths) and the revisions' netlist-to-RTL equivalence
passing, and make exited 0 after 152 minutes. All 68 hand-off files of the
run equal the sums in their release notes (release 1.0.1, 1.3, 1.4's
spare-cell base, and 1.4.1's revision 3). Revision 3 changes seven masks
from the spare-cell base (M2 to M4, V1 to V4). With the datapath cases,
every draw of the sign-off's mutant check with seeds 1 to 8 meets both
bars (verification plan, Datapath mutants). Commit 65ed90a, after the
release commit, adds flow tests of the map's repeater rules and changes no
design input. Release notes: doc/release-1.4.1.rst.

Open:

- The datapath cases run as extra bench runs, which a `--release` sign-off
  does not count (the design's bench has its twelve runs); there the mutant
  check counts the design's bench alone, and the draw of seed 3 would still
  catch 23 of 30.
- One branch of revision 3 drops a V4 via onto an M5 wire of the base, so
  V4 is among its seven masks.
- The spare flops' clock pins are tied, so a timer reads 420 (base) or 416
  (revision 3) unclocked register pins; the project's hand-off check accepts
  exactly those, and the integration notes tell the chip team.
- Routing the spares' tie nets moved 339 nets of revision 2.
- The hold margin is +5.9 ps at FF (revision 2's count flop's scan input),
  and clk_csr skew is 15.0 ps at SS.
- As before: release 1.0.1's bus order along the edges, the kit's own V1.S.4
  markers of DFFASRHQNx1 (and DFFHQNx1 spares), typical-only SRAM views,
  IR drop fed over all M9 straps, surviving mutants (25 of the eight draws'
  53 listed with the reason no test reaches them), band misses, hand-off
  budgets from the median reference arrival, and the locked cell limit of
  100,000 against the requirements' about 50,000 (the design has 87,099
  placed cells, a third of them inverters behind the QN-only scan flops).

## Use

The project needs the installed `signoff` command, which is the sign-off;
the team's synthesis, layout, simulation and equivalence tools (the tools
page says which runs each step); OpenROAD, OpenSTA and KLayout with its Python
module; Python 3 with pytest; and z3.

```
make ci                          # the test command (below)
make signoff                     # release 1.0.1, then revision 2, the spare-cell base and revision 3:
                                 # the four layouts in order, then the four sign-offs two at a time, each
                                 # with its hand-off views and the project's own checks;
                                 # SIGNOFF_FLAGS=--record or --release
make ECO=spare signoff           # the spare-cell base alone (build/spare/, views_spare/)
make ECO=rev3 signoff            # revision 3 alone (build/rev3/, views_rev3/)
make ECO=rev3 equiv              # revision 3's final netlist proved equal to its RTL
make OUTLINE=compact signoff     # release 1.1; GRADE=900 for release 1.2; ECO=rev2 for release 1.3
```

CI (`bash .ci/run`, which runs `make ci`) runs its parts three at a time
with four threads each: the model, flow and check tests; the RTL bench,
coverage and mutants of release 1.0.1 and of revisions 2 and 3, and the
speed grade's bench at its own clock; each 800 and 900 MHz design's flow
through placement with its floorplan check and its placed netlist proved
equal to the RTL; release 1.0.1's signoff --early and a planted fault; and
each revision's synthesized netlist proved equal to its patched RTL. Only
`make signoff` builds the clock trees, routing, the ECO layouts and the
spare-cell base, proves their final netlists equal to the RTL, and runs the
whole sign-off and the project's own checks. CI passed in a fresh clone of
96b4cbc with an empty HOME in 15.9 minutes, beside a function check at three
threads (9.3 minutes on e7724af alone, before the datapath cases); later
commits change only documents.

build/ is best made a link to a folder outside the checkout. A stage is
redone when the content of its inputs changes.

## Documents

doc/ holds the specification, the interface description, the verification
plan, the design review, the ECO plans of revisions 2 and 3, the spare-cell
plan, the integration notes and release notes of each release, and the
release history with the earlier pictures; runs/ the run records; tools/
everything that names the team's tools.
