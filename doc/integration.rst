Brayer-POA integration notes
============================

The processor places 64 copies of Brayer-POA on its clock spine. Each copy is
a flat hard block with the pins, clocks, resets, supplies and test protocol
below. Figures that come from a layout name the run that measured them; runs/
holds the records. Every figure that rests on the SRAM macros' timing or power
views is an estimate, since those views are typical only (last section).

Hand-off set
------------

``make handoff`` builds the set from the signed-off database (13_drc_eco, the
final Vt mix after the V1 spacing ECO) into build/handoff/, and
``flow/check_views.py`` holds the views to each other:

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Committed
   * - GDS
     - brayer_poa.gds
     - no; sha256 in the release notes
   * - LEF abstract
     - brayer_poa.lef
     - views/
   * - Netlist (fill cells left out)
     - brayer_poa.v
     - no; sha256 in the release notes
   * - Liberty timing models, func mode
     - brayer_poa_ss.lib, _tt.lib, _ff.lib
     - views/
   * - SPEF, one extraction a corner
     - brayer_poa_ss.spef, _tt.spef, _ff.spef
     - no; sha256 in the release notes
   * - SDC, each mode at each corner
     - brayer_poa_func_ss.sdc ... brayer_poa_shift_ff.sdc
     - views/
   * - TT leakage record
     - leakage.txt
     - views/
   * - Pins by edge, layer and offset
     - pins.txt
     - views/

The committed views open with a line that names their generator, and the
sign-off's ``rebuilt`` check proves them equal to a fresh build. The Liberty
models are written one corner a session, from the functional constraints
without the input driving cell, so that the fast model carries the fast
clock-to-output. The hand-off SDCs use standard commands only, in ps and fF,
with every port budget resolved against the clock arrival that the routed
block measures at that corner (next sections). The SPEF is extracted as the
sign-off extracts it (the open timer's extractor with the kit's rules and
the platform's cut resistances), and equals the sign-off's parasitics below
its header.

Pins
----

All signal pins are on M4 on the west and east edges and on M5 on the north
edge; the south edge has none. views/pins.txt lists each pin with its offset.

.. list-table::
   :header-rows: 1

   * - Edge, layer
     - Pins, from the south (west, east) or the west (north)
   * - West, M4
     - clk at 3.18 um, at the southwest corner where the spine ends; then,
       above the south macro band, the AXI4-Lite port (csr_*, 137.9 to
       155.1 um), rst_csr_n (157.0 um), and the subread stream with
       clk_csr_en and rst_n among its bits (157.5 to 181.0 um)
   * - East, M4
     - the consensus stream cn_* (90.8 to 154.7 um)
   * - North, M5
     - scan_in[*], test_mode, scan_out[*] and scan_en, spread along the edge

Bits of a bus are not in index order: the pin placer ordered them by the
logic they meet. A spine that abuts copies routes to the offsets in the table,
and has to cross bits of a bus to reach them; release 1.0.1 keeps this layout
and lists it open. The compact derivative of release 1.1 and the 900 MHz
speed grade of release 1.2, on this outline, place every bus in index order
(their own integration notes).

Clocks
------

The block's insertion delay is at most 350 ps for clk and 420 ps for clk_csr,
with at most 80 ps of skew in each, so that every copy lands on the spine's
balance point. Measured with the sign-off run's extracted parasitics
(``make check-clocks``, run 009), from the clk pin to the register clock pins:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS insertion / skew
     - TT insertion / skew
     - FF insertion / skew
   * - clk, registers and macros
     - 331.5 / 51.6 ps
     - 251.6 / 37.7 ps
     - 208.0 / 30.9 ps
   * - clk, registers alone
     - 331.5 / 31.8 ps
     - 251.6 / 28.4 ps
     - 208.0 / 27.5 ps
   * - clk_csr
     - 322.6 / 7.9 ps
     - 245.3 / 5.7 ps
     - 202.5 / 4.7 ps

The eight macros are clocked about 20 ps ahead of the registers on purpose,
which eases their input hold; that lead is the difference between the first
two rows.

clk_csr is made inside the block from clk by a clock gate and a registered
copy of clk_csr_en. The spine delivers clk_csr_en in phase with the AXI4-Lite
master's 400 MHz clock: high in the clk cycle that begins at each rising edge
of the master's clock, and alternating every cycle. Its input budget is
0.5 ns of the 1.25 ns clk period, counted from the reference clock arrival (next section). A copy
that sees clk_csr_en high or low in two cycles in a row sets
STATUS.PHASE_FAULT.

Port budgets
------------

Each budget is the share of the period used outside the block. The project's
constraints count it from the clock arrival at one reference register, the
one whose arrival (midway between early and late) lies nearest the mean of
the clock's registers: an input delay is the budget plus that register's
arrival, an output delay the budget less it, and the timer takes the late
arrival for a -max delay and the early arrival for a -min delay.

The hand-off SDCs carry these as numbers, with no reference pin. Which
register lies nearest the mean turns on hundredths of a picosecond between
timers, while the early and late arrivals differ by up to 4 ps among the
registers there, so each hand-off SDC counts from the median late arrival
(-max) and the median early arrival (-min) of all registers within 0.5 ps of
the mean, inputs and outputs alike. A path from an input to an output then
keeps its sign-off slack, and one end of a path is at most as far off as the
median from the sign-off's register: 1.6 ps at most on this database
(``make check-handoff-sdc``, which fails above 2 ps). The header of each SDC
states the figures and each delay has its sum in the comment above it. For
clk_csr, which the timer starts at the clock gate's output with its own
source latency, the figure is the arrival less that latency, early from early
and late from late, since the timer adds the latency to the port delays
itself.

A chip team's timer should read the hand-off SDC of the mode and corner as it
stands, with the hand-off netlist and SPEF of that corner and propagated
clocks: the numbers are then in step with the block's own clock tree. At the
top level the budgets are the spine's share, counted from the clock at the
block's clk pin; a flat top-level timing that adds the spine's latency to the
clk pin keeps them. The check of the hand-off holds every port group to at
most 2 ps more optimistic than the sign-off; on this database the groups lie
within 0.8 ps (release 1.0.1 notes).

In shift mode the hand-off SDC holds test_mode at 1 on the pins it reaches
ahead of logic (the reset synchronizers' bypass arms), not on the port: with
the kit's Liberty, a constant on the clk_csr gate's test enable leaves the
gate only its falling CLK to GCLK arc, so a timer would clock none of the 127
clk_csr registers. The gate's SE pin is then timed as a data input from
test_mode, whose budget the shift constraints give.

Median arrivals on the final database of release 1.0.1 (hand-off SDC headers,
in ps from the clock edge at the clk pin):

.. list-table::
   :header-rows: 1

   * - Clock, mode
     - SS early / late
     - TT early / late
     - FF early / late
     - Mean SS / TT / FF
   * - clk, func (16,546 registers)
     - 281.3 / 331.0
     - 213.4 / 249.4
     - 175.5 / 204.1
     - 306.1 / 231.3 / 189.8
   * - clk_csr, func (127 registers)
     - 287.2 / 337.8
     - 219.0 / 256.5
     - 181.3 / 211.3
     - 312.3 / 237.7 / 196.3
   * - clk_csr source latency at the gate output
     - 223.5 / 262.2
     - 171.4 / 200.5
     - 142.7 / 166.3
     -
   * - clk, shift (16,673 registers)
     - 281.3 / 331.0
     - 213.4 / 249.5
     - 175.6 / 204.2
     - 306.2 / 231.4 / 189.9

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - Clock
     - Input budget
     - Output budget
   * - func
     - clk_csr_en
     - clk
     - 0.5 ns
     -
   * - func
     - sr_*
     - clk
     - 0.5 ns
     - 0.5 ns
   * - func
     - cn_*
     - clk
     - 0.56 ns
     - 0.56 ns
   * - func
     - csr_*
     - clk_csr
     - 1.1 ns
     - 1.1 ns
   * - func
     - rst_n, rst_csr_n
     - asynchronous
     - at most 1.25 ns and 2.5 ns to the synchronizers, no hold check
     -
   * - shift
     - every port
     - clk at 10 ns
     - 4.0 ns
     - 4.0 ns

Inputs are driven by BUFx4_ASAP7_75t_R and outputs carry 5 fF. In func mode
scan_en, test_mode and scan_in are held at 0.

Resets
------

rst_n and rst_csr_n are asynchronous inputs, each synchronized inside the
block by a two-stage synchronizer on its own clock. Each is the reset of its
interface, so the subread source and the consensus collector are reset with
rst_n, and the AXI4-Lite master with rst_csr_n. The minimum lengths are 4 clk
cycles for rst_n and 4 clk_csr cycles (8 clk cycles) for rst_csr_n. The two
may be asserted and released in either order or together. At power-up, clk
has to run with clk_csr_en alternating while both are asserted, so that both
synchronizers see their clock. The csr readies stay low while the clk domain
is in reset, so the AXI4-Lite port opens only once both are released.

Power
-----

The block's supply pins are its M9 straps, 0.48 um wide and running north to
south over the whole core (y 2.15 to 189.55 um): VDD at x = 7.29 + 5.4 k um
and VSS at x = 4.59 + 5.4 k um, 52 straps each. Horizontal M8 straps of 1.6 um
at a 10 um pitch (VSS at y = 4.68 + 10 k, VDD at y = 9.68 + 10 k) cross the
macros only. Rails are on M1; signals stay on M2 to M7. The processor's grid
lands on the M9 straps from above, at their pitch and offsets.

Static IR drop is 1.03% (7.2 mV, run 009) at the workload power, with every
M9 strap fed as a source; the limit is 3% per rail. Drops add through the
hierarchy, so the processor's grid above the straps has to be budgeted on
top of the block's figure.

Power on the workload at 800 MHz, TT, is 42.0 mW, of which 34.4 mW are the
macros (estimate, typical-only views). The TT leakage record (views/leakage.txt)
gives the closed design and the final Vt mix, standard cells and memories
apart; the standard cells fall from 20.5 to 15.8 uW with the Vt recovery, and
the memories add 1,031.2 uW (estimate).

Keep-out
--------

The block needs no halo beyond its die: its pins lie on the die edge, and
its cells, taps and fill reach the core edge, 3.24 um in from the west and
east edges and 2.16 um from the south and north. Nothing of the processor
may route over the block on M1 to M9, which the block uses up to its edge
(M9 for its supply straps). Spine wires can meet the pins at the die edge
on M4 and M5.

Test
----

Scan has sixteen chains between scan_in[i] and scan_out[i], of 1,041 or 1,042
flops each (16,666 in all), with one lockup latch where chain 15 passes from
clk to clk_csr registers. The scan flops are SDFH cells with only a QN output,
so each chain inverts at every flop; views/ has no chain order, which the
netlist gives.

- test_mode = 1 for the whole test. The clk_csr gate is then open, so every
  register runs on clk, and the reset synchronizers are bypassed: rst_n and
  rst_csr_n drive the registers' reset terms directly and are timed as test
  inputs.
- scan_en = 1 shifts; scan_out is held at 0 while scan_en is 0.
- Capture: scan_en = 0 for one clk edge. A capture with rst_n or rst_csr_n low
  loads every register that has a reset value with it; ``make
  check-scan-reset`` shows this on the final netlist for all 648 such
  registers and for the release that follows.
- The shift mode is timed at 10 ns with 40% of the period outside the block
  at every port.

The six synchronizer flops are in no chain, and the memories are not tested
through the chains.

Estimates
---------

The SRAM macros have typical views only. Resting on them: every path to or
from a macro pin (timed with 10% derates at every corner), the workload
power's 34.4 mW of macro power, the 1,031.2 uW of macro leakage in the
leakage record and the totals that include it, the IR drop that this power
feeds, and the macro arcs inside the block's Liberty models.

Known faults
------------

Release 1.0.1 has the two faults that the interface description lists under
Resets, Faults of releases 1.0.1 to 1.5, and the integration rule given there
for rst_n alone and rst_csr_n alone applies to it. Release 1.6 carries the
mends in revision 4, the 32-lane design that ``make ECO=rev4`` builds (see its
integration notes), and in the derivative brayer_poa_l40.
