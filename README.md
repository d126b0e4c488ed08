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
revision 3 (M2 to M4 and V1 to V4).

Release 1.5 adds stepping B0, revision 3's function built again from
synthesis as a new full-layer database: clock gates for the registers'
enables, logic that reads the flip-flops' inverted outputs, scan chains
ordered by clock leaf, release 1.2's pin order and the spare-cell plan
placed again. Against revision 3 it has 5.5% less standard-cell area and
26.6% less standard-cell power on the workload, at the same cell count.

Release 1.6, in progress, adds revision 4 (`make ECO=rev4`): revision 3's
function at 32 lanes with the mends of two faults that every released design
keeps (design review DL-7 and DL-8). The AXI4-Lite readies and every
register read across the two resets change only at clock edges, and
STATUS.BUSY covers a window from its first header. Its ID is 0x504f4104. It
is laid out by B0's synthesis and flow as a new full-layer database, with
B0's die and B0's pins shape for shape, so it takes B0's place on the chip,
and run 032 ended in SIGNOFF PASS (see Revision 4 below).

Release 1.6 also adds the derivative L40 (brayer_poa_l40): 40
lanes over five score and three traceback macros, ten macros in all, with
B0's function and every target of release 1.0.1, for 25% more DP cells a
cycle. Its ID is 0x504f5103, and software reads the lane count as 8 times
ID bits 15:12. `make LANES=40` builds it beside the five released designs,
which rebuild byte for byte from the scripts it changed.
Its RTL froze at commit 9ec7dbc, and its freeze pass (run 030) ended in
SIGNOFF PASS. It carries revision 4's mends too; run 031 laid the mended RTL
out and ended in SIGNOFF PASS (see Derivative L40 below).

![Revision 4: cells by unit and its 123 spare clusters (navy)](doc/layout-rev4.png)

Revision 4's final database, cells coloured by unit: the lane array (blue)
over the score and traceback macros, the node and edge tables in the north
band, the subread input (yellow), sequencer (orange) and CSR unit at the
west edge, and the spare clusters of release 1.4's plan. B0's picture is
doc/layout-b0.png; revision 3's and the earlier ones are in the release
history page.

## Targets and results

One column a release, each from its own sign-off run on its own database
(run records in runs/; the spare-cell base's from run 021 on commit 711703a,
release 1.4.1's revision 3 from run 023 on commit 8739de4, B0 from run 026
on the layout of commit 749794f; release 1.4's revision 3, run 022, is in
its release notes). The release run 027 on commit 1e6b772 measured the same
figures for release 1.0.1, revision 2, the spare-cell base, revision 3 and
B0 (its record check held each to its row). SRAM views are typical only, so
macro timing, power and leakage are estimates.

| Target | Limit | 1.0.1 | 1.1 compact | 1.2 at 900 MHz | 1.3 revision 2 | 1.4 spare-cell base | 1.4.1 revision 3 | 1.5 B0 |
|---|---|---|---|---|---|---|---|---|
| Setup slack, func SS (TT, FF) | >= 0 at 1.25 ns (1.111 ns for 1.2) | +12.3 ps | +15.9 ps | +8.6 ps | +12.2 ps | +11.7 ps (+249.7, +372.4) | +11.7 ps (+249.9, +371.5) | +6.3 ps (+229.0, +345.8) |
| Hold slack, FF | >= 0 | +6.6 ps | +7.3 ps | +8.1 ps | +5.9 ps | +5.9 ps | +5.9 ps | +11.3 ps |
| clk / clk_csr insertion, SS | <= 350 / 420 ps | 331.5 / 322.6 ps | 347.7 / 338.4 ps | 336.5 / 321.1 ps | 331.6 / 335.7 ps | 331.6 / 335.7 ps | 331.6 / 335.8 ps | 347.0 / 329.4 ps |
| Skew at SS, clk / clk_csr | <= 80 ps | 51.6 / 7.9 ps | 51.1 / 8.3 ps | 62.8 / 2.1 ps | 51.7 / 14.9 ps | 51.7 / 14.9 ps | 51.7 / 15.0 ps | 46.7 / 1.7 ps |
| Static IR drop | <= 3% | 1.03% | 0.91% | 1.18% | 1.03% | 1.04% | 1.04% | 1.00% |
| Vt mix (SLVT / RVT) | <= 25% / >= 35% | 0 / 96.4% | 0 / 95.2% | 0 / 94.8% | 0 / 96.4% | 0 / 96.5% | 0 / 96.5% | 0.03% / 96.1% |
| TT leakage, standard cells | recorded | 15.8 uW | 18.6 uW | 18.0 uW | 15.8 uW | 16.0 uW | 16.0 uW | 16.5 uW |
| Power on the workload | recorded | 42.0 mW | 42.0 mW | 47.1 mW | 42.0 mW | 42.0 mW | 42.0 mW | 39.9 mW (standard cells 5.5 mW; revision 3's 7.6) |
| Sustained workload | >= 50 rows / 1,000 cycles | 68.68 | 68.68 | 68.68 | 68.68 | 68.68 | 68.68 | 68.68 |
| Die area | <= 55,124 um2 (44,400 for 1.1) | 55,123 um2 | 44,366 um2 | 55,123 um2 | 55,123 um2 | 55,123 um2 | 55,123 um2 | 55,123 um2 |
| Placed cells | about 50,000 (the locked limit says 100,000) | 84,954 | 85,045 | 82,971 | 85,028 | 87,099 | 87,099 | 87,129 (target 72,000 missed) |
| Router violations, DRC, LVS | none | 0, 0, clean | 0, 0, clean | 0, 0, clean | 0, 0, clean | 0, 0, clean | 0, 0, clean | 0, 0, clean |
| Coverage, lines / branches | >= 90% | 99.3 / 98.2% | the same | 99.3 / 98.2% | 99.3 / 98.2% | the same as 1.3 | 99.3 / 98.4% (with the datapath cases) | 99.3 / 98.4% (with the extra benches) |
| Mutants, all / control | >= 85% / 70% | 28/30, 18/20 | the same | 28/30, 18/20 | 28/30, 19/20 | the same as 1.3 | 28/30, 19/20; seeds 1 to 8, 26 to 29 of 30 and 15 to 20 of 20 | 28/30, 19/20; stress bench kills 3 more listed survivors |
| Change against its start | | | | | 103 cells added, 29 removed, none moved | 2,071 spares added, none moved | 29 spares used; 7 masks; no cell added or moved | full-layer database from synthesis |
| Verdict | SIGNOFF PASS | runs 013, 017, 024, 027 | runs 012, 014, 018 | runs 015, 016 | runs 019, 020, 024, 027 | runs 021, 024, 027 | runs 023, 024, 027 | runs 026, 027 |

## Revision 4

Revision 4 of release 1.6 is built by `make ECO=rev4` from revision 3's
sources with the mends of eco/rev4/ (reset.patch, busy.patch and the bench
steps of reset_tb.patch, which the derivative applies as well) and its ID.
B0's two-run synthesis and flow lay it out as a new full-layer database on
B0's die, with B0's signal pins read from B0's final DEF
(flow/rev4/2_pins.tcl), so its LEF and pin table equal B0's byte for byte.
Its settings (flow/rev4/config.mk) keep the timed synchronizers out of
scan, take L40's routing reserves, give every input port a buffer of its
own, and let the clock insertion ECO mend setup with LVT data cells. Its
sign-off configuration (signoff/brayer_poa_rev4.toml) takes the locked
limits, a [frozen] table that holds the ports, pins, pin order and outline
to B0's final database, and two own targets: at most 88,000 placed cells
and 40.3 mW on the workload, B0's figures plus 1%.

Targets of release 1.0.1 and revision 4's own, against B0 (run 026, layout
of commit 749794f) and revision 4's sign-off (run 032, layout of commit
c260da5, `make ECO=rev4 signoff SIGNOFF_FLAGS=--record`). SRAM views are
typical only, so macro timing, power and leakage are estimates.

| Target | Limit | B0 (run 026) | Revision 4 (run 032) |
|---|---|---|---|
| Verdict | SIGNOFF PASS | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed (frozen included) |
| Setup slack, func SS (TT, FF) | >= 0 at 1.25 ns | +6.3 ps (+229.0, +345.8) | +16.2 ps (+250.8, +373.3) |
| Hold slack, FF | >= 0 | +11.3 ps | +11.2 ps |
| clk / clk_csr insertion, SS (clock check) | <= 350 / 420 ps | 347.0 / 329.4 ps | 344.6 / 338.9 ps |
| Skew at SS, clk / clk_csr | <= 80 ps | 46.7 / 1.7 ps | 38.7 (registers alone 28.8) / 2.1 ps |
| Static IR drop | <= 3% | 1.00% | 1.06% |
| Vt mix (SLVT / RVT) | <= 25% / >= 35% | 0.03% / 96.1% | 0.2% (160 clock cells) / 96.3% |
| TT leakage, standard cells | recorded | 16.5 uW | 21.4 uW |
| Power on the workload | <= 40.3 mW (own target) | 39.93 mW (standard cells 5.545) | 39.94 mW (standard cells 5.545) |
| Sustained workload | >= 50 rows / 1,000 cycles | 68.68 | 68.68 |
| Die area, pins | <= 55,124 um2; B0's pins and pin order (frozen) | 55,123 um2 | 55,123 um2; ports, pins, pin order and outline equal B0's |
| Placed cells | <= 88,000 (own target) | 87,129 | 85,554 |
| Router violations, DRC, LVS | none | 0, 0, clean | 0, 0, clean |
| Coverage, lines / branches | >= 90% | 99.3 / 98.4% | 99.3 / 98.4% |
| Mutants, all / control | >= 85% / 70% | 28/30, 19/20 | 28/30, 19/20 |

Closed for revision 4: the mends at 32 lanes with the bench's reset and
BUSY steps, the reset reach check and their fault runs on revision 3 as it
stands (in CI); the layout on B0's die and pins and its sign-off with
--record (run 032); the project's own checks (clock insertion and skew, scan
shift, reset capture, X-check, Vt, utilization, hand-off SDCs, worst paths)
and both equivalence proofs on the same database; design review DL-7 and
DL-8. Revision 4 needs none of the ECO scripts of revisions 2 and 3
(flow/rev2/, flow/rev3/, eco plans, the spare-cell base on revision 2) nor
the derivative's second V1 round. They stay in the tree for the released
databases, which `make signoff` builds from them at this commit as release
run 027 did at commit 1e6b772, and the derivative's round runs with
`make LANES=40`.

Open for revision 4:

- The clock insertion ECO swaps 160 clock cells to SLVT (B0: 26), since the
  tree on this placement put the latest register at 373.0 ps in the ECO's
  terms (B0: 362.8 ps); the standard cells leak 21.4 uW at TT against B0's
  16.5 uW.
- Not covered: an INPUT write whose W is the first clk_csr edge of
  rst_csr_n, and, in a scan capture with rst_csr_n low, the reset values
  of SCORING, INPUT.HOLD and the command levels (36 flops, left out of the
  reset capture check), as for the derivative.
- Its release run and release notes belong to release 1.6's second part.

## Derivative L40

The derivative brayer_poa_l40 of release 1.6 is built by `make LANES=40`
from B0's sources and flow with the derivative's patches (l40/): the row
availability assertion, LANES 40 with the ID, the walker and the base
window sized by it, and revision 4's reset and BUSY mends with their bench
checks (eco/rev4/).
Its RTL froze at commit 9ec7dbc, and the outline is fixed from that
netlist: 52% of 13,182.4 um2 of scan-inserted cells and 19,582.9 um2 of
macros on a 1.5:1 core, 759 rows by 5,692 sites, a die of 313.85 x 209.25
um, which the locked limits now hold as a goal (at most 65,674 um2). Later
RTL changes need a reason from a report, a review or a failing test; the
two mends (RTL of commit daf67f3) each came from a bench test that fails
without them. The floorplan, the clock tree in SLVT buffers over LVT
cluster drivers, the routing reserves and the second round of the V1 ECO
stand in flow/l40/; [its layout](doc/layout-l40.png) and the
[trial placement](doc/layout-l40-placement.png) are in doc/.

Targets of release 1.0.1, with the derivative's own cell ceiling, against
its first full pass (run 029, trial outline), its freeze pass (run 030,
frozen RTL and outline, layout of commit 769fc93) and the pass with the
reset and BUSY mends (run 031, layout of commit be4a20c; the figures of the
current design). SRAM views are typical only, so macro timing, power and
leakage are estimates.

| Target | Limit | Run 029 | Run 030 | Run 031 |
|---|---|---|---|---|
| Verdict | SIGNOFF PASS | FAIL on the record check alone (29 passed) | SIGNOFF PASS, 29 passed, with --record | SIGNOFF PASS, 29 passed, with --record |
| Setup slack, func SS (TT, FF) | >= 0 at 1.25 ns | +16.4 ps (+241.1, +361.4) | +17.8 ps (+245.9, +351.1) | +7.3 ps (+235.9, +358.1) |
| Hold slack, worst | >= 0 | +3.7 ps (shift FF) | +9.8 ps (FF) | +10.9 ps (shift FF) |
| clk / clk_csr insertion, SS (clock check) | <= 350 / 420 ps | 333.9 / 320.8 ps | 318.0 / 303.7 ps | 320.4 / 295.3 ps |
| Skew at SS, clk / clk_csr | <= 80 ps | 44.7 / 3.7 ps | 43.1 / 1.2 ps | 54.7 (registers alone 39.8) / 1.4 ps |
| Static IR drop | <= 3% | 0.89% | 0.89% | 0.92% |
| Vt mix (SLVT / RVT) | <= 25% / >= 35% | 1.0% / 96.1% | 0.4% / 96.2% | 0.4% / 96.1% |
| TT leakage, standard cells | recorded | 66.75 uW | 45.24 uW | 44.16 uW |
| Power on the workload | recorded | 49.5 mW (macros 43.0) | 49.5 mW (macros 43.0) | 49.3 mW (macros 43.0) |
| Sustained workload | >= 50 rows / 1,000 cycles | 68.68 (2,747 DP cells) | 68.68 (2,747 DP cells) | 68.68 (2,747 DP cells) |
| Die area | <= 65,674 um2 (locked goal since the freeze) | 65,509 um2 (trial) | 65,673 um2 (313.85 x 209.25 um) | 65,673 um2 |
| Placed cells | at most 121,000 (locked) | 105,203 | 104,712 | 105,087 |
| Router violations, DRC, LVS | none | 0, 0, clean | 0, 0, clean | 0, 0, clean |
| Coverage, lines / branches | >= 90% | 99.3 / 98.3% | 99.3 / 98.3% | 99.3 / 98.3% |
| Mutants, all / control (own bench) | >= 85% / 70% | 86.7% / 90.0% | 86.7% / 95.0% (with the extra benches 93.3% / 95.0%) | 86.7% / 95.0% (93.3% / 95.0%) |

The derivative's flow changed scripts that the released designs share, each
only where the derivative's settings ask. All five released designs were
rebuilt from them in the working build, and each gives all 17 hand-off
files equal to its release notes' sums, 85 in all (run 030).

Closed for the derivative: the function at 40 lanes (every bench run, B0's
bench at 32 lanes on its sources, the row availability assertion and its
fault), the trial netlist, floorplan and clock tree (run 028), the first
full pass (run 029), the RTL freeze and the frozen outline, the freeze pass
with SIGNOFF PASS and the project's own checks (run 030), and the reset and
BUSY mends (run 031: SIGNOFF PASS with --record, the project's own checks
and both proofs on the same database, the hand-off constraint check after
the hand-off extraction was made to match the sign-off's; the bench checks
with their fault run, and the reset reach check with its fault run, in CI).
The die-area goal is in the locked limits, and the sign-off's size check
holds it. Rows DL-1 to DL-8 of the design review are closed for the
derivative. Its second V1 round and B0's clock insertion ECO stay in its
flow as guards; in run 031 the first V1 round moved one cell, the second
found nothing, and the clock ECO swapped none. The shared scripts that
run 031 changed (the V1 check's kit cells, the hand-off extraction, the
reset nets of the reset capture check) change their commands for the
derivative alone. The five released designs were rebuilt from them after
run 031 in the working build, and all 85 hand-off files equal their
release notes' sums (run record 031).

Open for the derivative:

- The draws of seeds 3 and 6 catch 24 of 30 mutants by the derivative's
  own bench, under the 85% that binds at a release (the default draw, which
  the sign-off takes, catches 26 of 30; the extra benches bring seed 3 to
  29 of 30). Survivor 9 of seed 6 (a shifter bit at shift indices 8 to 15)
  has no test.
- The SLVT clock tree: 424 SLVT cells above LVT cluster drivers (run 031).
  The standard cells leak 44.16 uW at TT against B0's 16.5 uW, for 20% more
  cells; gate copies, which would cut insertion without SLVT, were tried
  only on a copy of the clock stage.
- Run 031's setup margin is +7.3 ps, against +17.8 ps in run 030, on three
  input paths from sr_tdata[1], which carry four hold buffers (150 ps at
  SS) that the hold repair put on the input cone; run 030's buffers there
  were not compared.
- Not covered: an INPUT write whose W is the first clk_csr edge of
  rst_csr_n (HOLD reads 1 for two clk_csr cycles before the reset clears
  it). In a scan capture with rst_csr_n low, SCORING, INPUT.HOLD and the
  command levels load their reset values only where the scan-loaded port
  state holds no write to fire, so the reset capture check leaves those 36
  flops out.
- The derivative's release run, its integration and release notes, and its
  hand-off budgets belong to release 1.6's second part.

## Status

Closed: every release above ends in SIGNOFF PASS in its own sign-off run,
and so does revision 4 of release 1.6 (run 032, layout of commit c260da5,
with the project's own checks and both equivalence proofs).
Release 1.5's release run 027 (fresh clone of commit 1e6b772, empty build/
and HOME, `make signoff SIGNOFF_FLAGS=--release`) ended in SIGNOFF PASS for
release 1.0.1, revision 2, the spare-cell base, revision 3 and B0 after 179
minutes, make exiting 0: all 85 hand-off files equal their release notes'
sums (B0's those of run 026), and the project's own checks and the
equivalence proofs pass on all five. B0's run 026 (`make STEPPING=b0
signoff SIGNOFF_FLAGS=--record`, layout of commit 749794f) ended in SIGNOFF
PASS brayer_poa_b0 with 29 checks passed, and the project's own checks
(clock insertion and skew, scan shift, reset capture, X-check, Vt,
utilization, hand-off SDCs, worst paths) and both equivalence proofs of its
final netlist passed. Against revision 3 it has 12,401.9 um2 of standard
cells (-5.5%) and 5.545 mW of standard-cell power on the workload (-26.6%);
see the release notes of release 1.5, the integration notes of B0 and run
records 025 (the breakdown) and 026. A stress bench (AXI4-Lite responses
held back, SCORING strobes, consensus stalls of thousands of cycles) runs
as an extra bench of all five designs and kills three survivors that the
verification plan listed.

Open:

- Every design of releases 1.0.1 to 1.5 keeps two faults (the interface
  description, Resets, Faults of releases 1.0.1 to 1.5): rst_n alone can
  split an AXI4-Lite handshake so that an access hangs or is done twice,
  rst_csr_n alone can leave a mix of old and reset bits in SCORING (and
  INPUT.HOLD from revision 2) for a clk_csr cycle, and STATUS.BUSY reads 0
  while a window's first packet is coming in. Their release and
  integration notes say so and give the integration rule; revision 4 and
  the derivative L40 carry the mends.
- B0 misses two of its own targets: at most 72,000 placed cells (87,129),
  and fewer than 5% of registers with an inverter as their only load (the
  lane pipeline's register copies keep theirs, since every register keeps
  what it stores). Not done from the recovery plan: removing hold buffers
  that the final wires do not need, downsizing oversized cells, gating
  macro reads whose data no unit takes, clock gates that need an RTL change.
- B0's setup margin is +6.3 ps at SS and its standard cells leak 0.42 uW
  more than revision 3's, both from the 26 SLVT clock buffers that bring
  its clock insertion within 350 ps.
- Extra benches (the datapath cases and the stress bench) do not count at
  `--release`, where the mutant check counts the design's bench alone
  (28 of 30; the draw of seed 3 would catch 23 of 30); one listed survivor
  (draw 6, number 90) still survives the stress bench.
- One branch of revision 3 drops a V4 via onto an M5 wire of the base, so
  V4 is among its seven masks.
- The spare flops' clock pins are tied, so a timer reads 420 (base), 416
  (revision 3) or 427 (B0) unclocked register pins; the project's hand-off
  check accepts exactly those, and the integration notes tell the chip team.
- Routing the spares' tie nets moved 339 nets of revision 2.
- As before: release 1.0.1's bus order along the edges (B0 has release
  1.2's), the kit's own V1.S.4 markers of DFFASRHQNx1 and DFFHQNx1,
  typical-only SRAM views, IR drop fed over all M9 straps, surviving
  mutants listed with their reason, band misses, hand-off budgets from the
  median reference arrival, and the locked cell limit of 100,000 against
  the requirements' about 50,000.

## Use

The project needs the installed `signoff` command, which is the sign-off;
the team's synthesis, layout, simulation and equivalence tools (the tools
page says which runs each step); OpenROAD, OpenSTA and KLayout with its Python
module; Python 3 with pytest; and z3.

```
make ci                          # the test command (below)
make signoff                     # release 1.0.1, revision 2, the spare-cell base, revision 3 and B0:
                                 # the layouts, then the five sign-offs two streams at a time, each
                                 # with its hand-off views and the project's own checks;
                                 # SIGNOFF_FLAGS=--record or --release
make ECO=spare signoff           # the spare-cell base alone (build/spare/, views_spare/)
make ECO=rev3 signoff            # revision 3 alone (build/rev3/, views_rev3/)
make ECO=rev3 equiv              # revision 3's final netlist proved equal to its RTL
make STEPPING=b0 signoff         # stepping B0 alone (build/b0/, views_b0/); STEPPING=b0 equiv proves it
make ECO=rev4 signoff            # revision 4 (build/rev4/, views_rev4/), after B0's layout, whose pins it
                                 # takes; ECO=rev4 equiv proves it
make ECO=rev4 reset-reach        # where each reset port can change a register or output between clock
                                 # edges; reset-reach-fault and reset-fault show the checks failing on
                                 # revision 3 as it stands
make LANES=40 signoff            # the derivative L40 (build/l40/, views_l40/); LANES=40 equiv proves it
make LANES=40 bench-32           # B0's bench at 32 lanes on the derivative's sources, with the row
                                 # availability assertion; spacing-fault shows it failing with one stage added
make LANES=40 reset-reach        # the reset checks on the derivative, with reset-reach-fault and reset-fault
make LANES=40 check-clocks       # clock insertion and skew; clock-budget splits the latest by segment
make OUTLINE=compact signoff     # release 1.1; GRADE=900 for release 1.2; ECO=rev2 for release 1.3
```

CI (`bash .ci/run`, which runs `make ci`) runs its parts four at a time
with three threads each: the model, flow and check tests; the RTL bench,
coverage and mutants of release 1.0.1 and of revisions 2 and 3, and the
speed grade's bench at its own clock; each 800 and 900 MHz design's flow
through placement with its floorplan check and its placed netlist proved
equal to the RTL, B0's through both of its synthesis runs; release 1.0.1's
and B0's signoff --early and a planted fault; and each revision's
synthesized netlist proved equal to its patched RTL. Revision 4 runs as
a revision, with its first synthesis run proved against its RTL as well,
and the reset reach check and the reset and BUSY bench steps with their
fault runs on revision 3 as it stands. The derivative L40
runs as B0 does, through placement with its floorplan check, signoff
--early and both proofs, and in a second part B0's bench at 32 lanes on its
sources, the row availability assertion on the copy with one stage added,
the reset reach check and the reset and BUSY bench steps with their fault
runs, and its own bench, coverage and mutants. Only `make signoff`
builds the clock trees, routing, the ECO layouts and the spare cells, proves
the final netlists equal to the RTL, and runs the whole sign-off and the
project's own checks; `make ECO=rev4 signoff` and `make LANES=40 signoff`
do the same for revision 4 and the derivative. CI passed in a fresh clone
of cd70161 with an empty HOME in 27.6 minutes (1,658 s) with the machine
otherwise idle; revision 4's part, whose mutant check takes about 15
minutes, made it longer than the 19.4 minutes before. The commits after it
change only documents, which CI does not read.

build/ is best made a link to a folder outside the checkout. A stage is
redone when the content of its inputs changes.

## Documents

doc/ holds the specification, the interface description, the verification
plan, the design review, the ECO plans of revisions 2 and 3, the spare-cell
plan, the integration notes and release notes of each release, and the
release history with the earlier pictures; runs/ the run records; tools/
everything that names the team's tools.
