Run 011: the compact outline at 65%
====================================

The compact derivative of release 1.1 takes the frozen netlist (commit
c0eb30a's RTL, the same synthesized netlist as release 1.0) onto a 1.5:1
outline at 65% starting utilization: 621 rows by 4,657 sites, a core of
251.48 x 167.67 um and a die of 257.96 x 171.99 um (44,366 um2, against the
goal of 44,400). ``make OUTLINE=compact`` builds it into build/compact/ with
the settings of flow/compact/config.mk over flow/config.mk and the floorplan
and pin scripts of flow/compact/. All trials ran at THREADS=8 but T70 (4).

Floorplan
---------

Designed for this outline rather than the frozen one scaled:

- South band: the four score macros, whose 1,024-bit predecessor row the
  realignment reads, under the lane array, with the traceback macros at the
  east end beside the consensus output and its east pins. The band starts
  32 um from the west edge (20 um on the frozen outline), so that the strip
  under the north region takes the clock root, the AXI4-Lite and counter
  logic and the reset synchronizers. Pairs face their pins across 10.04 um
  channels, sized as before for five hold buffers on every macro input.
- North tables: the node and edge tables centred 85 um from the core's west
  edge (the middle on the frozen outline), with read data facing south. The
  sequencer, walker, window and update, which read them, then gather between
  the tables and the subread input at the west pins: on the frozen outline
  the update's build length crossed 150 um to the subread input and the
  window's parameters ran east to the walker (run 009's worst paths).
- Pins on the frozen outline's edges, clk at the southwest corner, and each
  bus a group in index order along its edge (bit 0 to the south on the west
  and east edges, to the west on the north edge).
- M8 and M9 straps on the pattern that the integration notes give the
  processor: M9 at 5.4 um, VDD at x = 7.29 + 5.4 k um and VSS at
  4.59 + 5.4 k um from the die's west edge, 0.48 um wide; M8 over the macros.

Trials
------

Each trial was judged at placement and global route; detailed routing runs
only with no overflow and setup within 20 ps of met (the route stage's gate).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Overflow at global route
     - Setup at global route (SS)
     - Reading
   * - C1
     - the floorplan above, frozen outline's settings (density 0.62, M5 and M7 reserve 0.1)
     - 6 edges, 1 track each
     - +33.2 ps
     - all six over the SM2-SM3 channel, 20 to 30 um above the band, where the
       realignment packs and the gcell column of the VSS strap at x = 144.99 um
       has 5 vertical tracks where others have 13 (its via stacks)
   * - C1b
     - C1's clock tree, M5 and M7 reserve 0.05
     - 1 edge
     - +34.3 ps
     - the same strap column
   * - C2
     - density limit of 45% in boxes above the band's channels
     - -
     - -
     - the placement check fails on the fixed tap cells under such a box
   * - C3
     - soft blockages over the channels' fan-out, 25 um tall
     - 5 edges
     - +25.7 ps
     - the hot spot moves to the strap column at x = 101.79 um over SM1
       (capacity 3); 7.5 ps less slack. Dropped.
   * - C4
     - C1 with M5 reserve 0.05 and M7 none
     - 2 edges
     - +34.2 ps
     - one horizontal edge at (120.3, 110.6) um, one in the strap column at
       x = 144.99 um
   * - C5
     - C4 with placement density 0.58
     - 1 edge
     - +44.4 ps
     - the strap column at x = 123.39 um (capacity 4); the lower target spreads
       the lane array and gains 10 ps
   * - C6
     - C5 with M5 reserve none (M3 keeps 0.05 for pin access)
     - none
     - +45.7 ps
     - routed: 0 router violations; kept
   * - T70
     - C6's settings on a 70% outline: 598 rows x 4,488 sites, core 242.35 x
       161.46 um, die 248.83 x 165.78 um (41,251 um2), 69.93% at the floorplan
     - 1 edge (horizontal, capacity 26, usage 26, at (115.1, 96.3) um)
     - +50.8 ps
     - routing runs out first: the M2 to M7 reserves are already at or near
       none in the strap columns, while setup keeps 50 ps; clk insertion 320.7 ps,
       skew 32.9 ps at placement's tree

Index-ordered pins cost 588 um of port-net wire length at the pin stage
(14,375 against 13,787 um when the placer orders the bits freely, on C6's
floorplan); the port paths' slack in the sign-off is in the comparison
below.

C6 after routing: 0 router violations; setup +43.7 ps and hold +8.9 ps (FF)
on the closed database, +9.9 and +8.8 ps after the Vt recovery (RVT 95.2%,
LVT 4.8%, SLVT 0 of 85,045 cells); the V1 spacing ECO moved the cells under 4
V1.S.3 markers, and the full-die V1 check then found none apart from the kit
cell's own.

Sign-off (run 012) beside release 1.0
--------------------------------------

Run 012 is ``make OUTLINE=compact signoff SIGNOFF_FLAGS=--record`` on commit
0a92910: SIGNOFF PASS, 29 passed (not applicable: frozen, antenna, levels,
faults, and record, which had no row of the compact design yet; the run wrote
them into runs/signoff.csv). Release 1.0's figures are those of run 010, on
the layout that release 1.0.1 keeps. Both at the final Vt mix after the V1
spacing ECO.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 010)
     - Compact (run 012)
   * - die; core
     - 287.55 x 191.70 um (55,123 um2); 52,666.9 um2
     - 257.96 x 171.99 um (44,366 um2); 42,165.3 um2
   * - utilization at the floorplan; final, with taps
     - 51.96%; 54.02%
     - 64.90%; 67.05%
   * - placed cells; cell area
     - 84,954; 12,866 um2
     - 85,045; 12,887 um2
   * - signal wire length, M2 / M3 / M4 / M5 / M6 / M7
     - 879,825 um: 111,328 / 184,984 / 196,017 / 144,993 / 156,595 / 85,908
     - 906,182 um (+3.0%): 116,817 / 189,384 / 184,991 / 160,165 / 165,023 / 89,803
   * - vias
     - 982,152
     - 987,218
   * - global-route overflow; router violations
     - 0; 0
     - 0; 0
   * - worst setup, func SS
     - +12.3 ps, u_update.build_length[7] to u_subread_in.base_value[0]
     - +15.9 ps, u_lanes.u_constants.g_column[24].value_q[0] to
       u_lanes.u_realign.g_output[24].min_q; the update to subread input path
       is no longer among the worst
   * - setup, func TT / FF; shift SS
     - +247.9 / +367.3 ps; +1,008.6 ps
     - +253.4 / +349.8 ps; +1,356.0 ps
   * - worst hold, FF (func; shift)
     - +6.6 ps; +6.6 ps
     - +7.9 ps; +7.3 ps
   * - setup endpoints within 25 / 50 ps, func SS
     - 81 / 559
     - 88 / 715
   * - hold buffers (clock tree and routing stages)
     - 4,887
     - 4,199
   * - clk insertion / skew, SS / TT / FF
     - 331.5 / 51.6, 251.6 / 37.7, 208.0 / 30.9 ps
     - 347.7 / 51.1, 265.7 / 42.9, 221.0 / 39.2 ps
   * - clk_csr insertion / skew, SS / TT / FF
     - 322.6 / 7.9, 245.3 / 5.7, 202.5 / 4.7 ps
     - 338.4 / 8.3, 257.1 / 8.0, 212.1 / 8.1 ps
   * - power on the workload (macros, estimate)
     - 42.0 mW (34.4)
     - 42.0 mW (34.4)
   * - static IR drop
     - 1.03% (7.2 mV)
     - 0.91% (6.4 mV)
   * - TT leakage, closed / final mix (standard cells; estimate with memories)
     - 20.5 / 15.8 uW; 1,051.7 / 1,047.0 uW
     - 25.9 / 18.6 uW; 1,057.1 / 1,049.8 uW
   * - Vt mix, final
     - RVT 96.4%, LVT 3.6%, SLVT 0
     - RVT 95.2%, LVT 4.8%, SLVT 0
   * - throughput, coverage, mutants
     - 68.68; 99.3% / 98.2%; 28 of 30, 18 of 20
     - the same (same RTL and bench)

Reading: the compact design closes with more setup slack than the frozen
outline, since the tables, sequencer and update sit beside the subread input,
and its worst paths are now inside the lane array. It pays with 3% more wire,
a later clock (347.7 ps at SS, 2.3 ps inside the 350 ps limit; the cause was
not analysed) and 2.8 uW more standard-cell leakage at the final mix, since
the closed design used more LVT cells (18.8% against 12.1%). The
clk insertion is what runs out first in the sign-off figures; at 70% (T70),
routing ran out before timing at global route.

The project's checks on run 012's database: clock insertion and skew, Vt mix,
utilization, scan shift, reset capture (648 and 593 registers, 0
mismatches), reset X-check and the full-die V1 check pass; the worst paths
reproduce the run (build/compact/reports/worst_paths.rst); the hand-off SDC
check passes after its SPEF rule was told that the compact views name the
block brayer_poa_compact (commit e1323ad).
