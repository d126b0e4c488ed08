Run 025: revision 3 broken down by cause
=========================================

Release 1.5 rebuilds the block from synthesis as a new full-layer database,
B0, to recover area and power. Before that we took revision 3's final
database apart: each placed standard cell by the reason it is there, the
power on the workload by part and by unit, the hold buffers by the path they
pad and why, and the cells that drive more than their load needs. Nothing was
rebuilt and no layout or sign-off ran. The recovery plan for B0 takes its
causes and figures from this record.

What was read
-------------

- Revision 3's final database from run 023, the layout that ``make ECO=rev3
  eco-layout`` built from the inputs of commit 8739de4:
  build/rev3/flow/metal_5_v1.def and metal_5_v1.v. The DEF's sha256 is the
  one that run 023's report.json records.
- Its synthesized netlist, build/rev3/synth/brayer_poa.v (sha256 as recorded
  there too).
- Run 023's sign-off folder, build/rev3/signoff/brayer_poa_rev3 (SIGNOFF
  PASS): report.json, power/instances.tsv (each instance's power on the
  workload at TT), activity/activity.tcl, and the database, parasitics,
  Liberty and constraints that its timing scripts name.
- The kit's LEF and its TT Liberty of every Vt, for cell sizes, pin
  directions, functions and leakage.

The scripts are those of commits 6c3d4c0 (``flow/census.py``) and 29fdc4f
(``flow/hold_census.py``, ``flow/drive_census.py``)::

    python3 flow/census.py --def build/rev3/flow/metal_5_v1.def \
        --netlist build/rev3/flow/metal_5_v1.v --lef LEF... --liberty TT_LIBERTY... \
        --power build/rev3/signoff/brayer_poa_rev3/power/instances.tsv \
        --macro-mw fakeram7_256x256=3.0 fakeram_256x128=1.0 fakeram_256x64=1.0 \
        --report build/rev3/signoff/brayer_poa_rev3/report.json --out census.rst --cells cells.tsv
    python3 flow/hold_census.py --signoff-dir build/rev3/signoff/brayer_poa_rev3 \
        --run "openroad -no_init -threads 4 -no_splash -exit" --lef LEF --power ... --out hold.rst
    python3 flow/drive_census.py --signoff-dir build/rev3/signoff/brayer_poa_rev3 \
        --run "openroad -no_init -threads 4 -no_splash -exit" --cells cells.tsv --lef LEF... \
        --liberty TT_LIBERTY... --power ... --out drive.rst

The census passes only where its figures are the sign-off's own. It counted
87,099 placed standard cells (fill, decap, taps and macros left out) and
13,122.1 um2, which are report.json's placed_cells and cell_area_um2, and its
clock, register, logic and macro power equal the sign-off's clock,
sequential, combinational and macro power within 0.001 mW. The macro power
is the fakeram's typical-only Liberty plus the 3.0 and 1.0 mW a macro that
the limits add (16.0 mW in all), so every macro and total power figure below
is an estimate. The hold census timed func and shift at FF, 10 and 9 minutes
with four threads, and each session's worst hold slack is the run's
(+5.9 ps). The drive census timed func at SS.

Cells by cause
--------------

A cell's cause is decided in this order: spares (``spare_*``, used where they
drive a cell or port other than an unused spare), latches, clock gates, the
clock tree (every buffer and inverter reached from clk through buffers and
clock gates), the names that the layout gives its hold buffers, repair and port
buffers, registers, and then inverters by what drives them. An inverter
behind a register is one whose input is a register's QN. It is that
register's only load where nothing else reads the QN but the scan path, that
is, the next register's SI directly or through buffers that lead to scan
inputs alone.

.. list-table:: Placed standard cells of revision 3 (run 023's database)
   :header-rows: 1

   * - Cause
     - Cells
     - Area (um2)
     - Share of area
     - Power (mW)
     - TT leakage (nW)
   * - registers
     - 16,675
     - 6,093.3
     - 46.4%
     - 4.484
     - 6,255.2
   * - inverters behind a register, its only load but for the scan path
     - 6,484
     - 293.2
     - 2.2%
     - 0.028
     - 369.4
   * - inverters behind a register, beside other loads
     - 5,740
     - 255.7
     - 1.9%
     - 0.029
     - 324.2
   * - other inverters
     - 6,315
     - 284.4
     - 2.2%
     - 0.038
     - 484.3
   * - hold buffers
     - 4,889
     - 378.5
     - 2.9%
     - 0.023
     - 744.4
   * - timing repair, buffers and inverters
     - 4,932
     - 393.8
     - 3.0%
     - 0.183
     - 939.0
   * - timing repair, restructured logic
     - 365
     - 38.5
     - 0.3%
     - 0.007
     - 78.5
   * - port buffers and slew repair
     - 369
     - 29.8
     - 0.2%
     - 0.005
     - 74.4
   * - clock tree
     - 747
     - 158.0
     - 1.2%
     - 2.379
     - 4,551.5
   * - clock gates
     - 52
     - 14.4
     - 0.1%
     - 0.023
     - 19.2
   * - scan lockup latches
     - 1
     - 0.2
     - 0.0%
     - 0.000
     - 2.9
   * - spares, used
     - 29
     - 3.0
     - 0.0%
     - 0.003
     - 3.0
   * - spares, unused (with the 254 tie cells of the clusters)
     - 2,042
     - 246.4
     - 1.9%
     - 0.000
     - 205.7
   * - logic
     - 38,459
     - 4,932.9
     - 37.6%
     - 0.353
     - 7,553.4
   * - all placed standard cells
     - 87,099
     - 13,122.1
     - 100%
     - 7.556
     - 21,605.2

The hold buffers are the 4,887 ``hold*`` cells of release 1.0.1's layout and
the two that revision 2's ECO added in front of u_csr (``eco_rev2_hold_*``).
The clock tree holds the 739 ``clkbuf*`` cells and the four pairs of macro
clock buffers. Leakage is the sum of each master's state-independent value in
the kit's TT Liberty, 21.6 uW. The leakage record of revision 3's views gives
16.028 uW for the standard cells (report_power at TT on its own), and the
sign-off's power run 18.7 uW with the workload's states.

The same census of the synthesized netlist, before scan, layout and repair:
76,750 cells and 10,816.9 um2 (LEF sizes), 16,679 registers, 12,736
inverters behind a register (7,531 of them its only load) and 8,307 other
inverters.

Registers and the inverters behind them
---------------------------------------

.. list-table:: Registers of revision 3 (16,675, spares left out)
   :header-rows: 1

   * - Registers
     - Count
     - Share; power
   * - with an inverter as their only load
     - 83
     - 0.5%
   * - with an inverter as their only load but for the scan path
     - 6,617
     - 39.7%
   * - with an inverter among their loads
     - 12,410
     - 74.4%
   * - clocked behind a clock gate
     - 13,001
     - 78.0%; 0.997 mW
   * - of them holding their value through a gate at D
     - 1,268
     - 7.6%; 0.149 mW
   * - clocked on the clock tree alone
     - 3,674
     - 22.0%; 3.487 mW
   * - of them holding their value through a gate at D
     - 2,523
     - 15.1%; 2.363 mW

.. list-table:: Inverters behind a register by what they feed
   :header-rows: 1

   * - Inverter
     - Other cells only
     - Registers only
     - Both
   * - the register's only load but for the scan path
     - 4,272
     - 1,933
     - 279
   * - beside other loads
     - 5,254
     - 29
     - 457

The kit's scan flop has only an inverted output, and synthesis keeps every
register's polarity for the sign-off's register-by-register comparison, so it
puts an inverter behind most registers (run 001). Layout keeps 12,224 of
the 12,736. Counted strictly, only 83 registers (0.5%) have an inverter as
their only load, because scan stitching hung the link to the next register's
SI on the same QN net. The strict count therefore cannot measure the share. Leaving the
scan path aside, 6,617 registers (39.7%) feed an inverter and nothing else.
At synthesis the share was 45.2%, and layout's repair buffered some of
these nets. Of the 6,484 such inverters, 4,272 feed logic alone and 2,212
feed registers. By their names, the latter are the lane pipeline's carried
values (insert_e, final_e, final_key, and the predecessor indices and node
tags that travel with them), each register copying the one before.

A register that holds its value through a gate at D is one whose D comes
from a gate that reads the register's own output or its inverter, an enable
made in logic. 2,523 of the 3,674 registers on the tree alone are of that
kind, and they take 2.36 mW, 31% of the standard cells' power, although on
the workload their outputs change on 0.5% of the cycles on average (the
sign-off's activity of their QN pins).

Power on the workload
---------------------

.. list-table:: Power of run 023's workload (TT), by part
   :header-rows: 1

   * - Part
     - Power (mW)
   * - u_score_mem.g_macro[0..3].u_macro (fakeram7_256x256), each
     - 5.339, 5.320, 5.304, 5.303 (estimate)
   * - u_trace_mem.g_macro[0..1].u_macro (fakeram_256x128), each
     - 3.286, 3.286 (estimate)
   * - u_node_mem.u_macro, u_edge_mem.u_macro (fakeram_256x64)
     - 3.299, 3.282 (estimate)
   * - clock network (clock tree and clock gates)
     - 2.403
   * - registers
     - 4.488
   * - combinational logic
     - 0.665
   * - standard cells (total less the macros)
     - 7.556
   * - macros
     - 34.420 (estimate; 18.420 from Liberty, 16.000 added)
   * - total
     - 41.976 (estimate)

.. list-table:: Standard-cell power by unit (first level of the cell name)
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Power (mW)
   * - top level (clock tree, hold, repair and port buffers, spares)
     - 15,001
     - 1,356.4
     - 2.616
   * - u_lanes
     - 55,129
     - 8,862.1
     - 1.794
   * - u_sequencer
     - 4,282
     - 773.1
     - 1.239
   * - u_consensus
     - 2,123
     - 372.0
     - 0.599
   * - u_update
     - 1,389
     - 250.7
     - 0.374
   * - u_subread_in
     - 3,875
     - 766.7
     - 0.253
   * - u_walker
     - 1,647
     - 248.8
     - 0.196
   * - u_window
     - 738
     - 125.8
     - 0.187
   * - u_counters
     - 669
     - 109.4
     - 0.154
   * - u_csr
     - 508
     - 84.9
     - 0.064
   * - memory wrappers (u_score_mem, u_trace_mem, u_node_mem, u_edge_mem)
     - 1,711
     - 167.3
     - 0.067
   * - u_clocking
     - 27
     - 4.8
     - 0.013

The standard cells' 7.556 mW is almost all clock: 2.40 mW in the clock
network and most of the registers' 4.49 mW at their clock pins. The logic
takes 0.665 mW, since the activity comes from a simulation without cell
delays and leaves glitches out. u_lanes, with 63% of the cells, takes less
than u_sequencer and u_consensus together, because nearly all its registers
sit behind the lane array's clock gates.

Hold buffers
------------

Each hold buffer is judged by the worst hold path through it over both modes
at FF. Its cell delay, and that of any other hold buffer on the same path, is
taken off the path's slack. Where the rest is at least the layout's hold
margin (5 ps), the buffer is not needed on the final wires. Otherwise the
cause is clock skew if the path would keep the margin with the capture clock
at the launch clock's arrival (after the pessimism removal), a short path if
not, and an input port where the path starts at a port (minimum input delay
0, locked in the limits).

.. list-table:: Hold buffers of revision 3 by the worst hold path through them
   :header-rows: 1

   * - Path
     - Buffers
     - Endpoints
     - Clock skew
     - Short path
     - Input port
     - Not needed
     - Median skew (ps)
   * - scan shift: register QN to the next SI
     - 3,479
     - 3,094
     - 2,334
     - 0
     - 0
     - 1,145
     - 19.9
   * - scan shift: scan_in and scan_en ports
     - 13
     - 6
     - 0
     - 0
     - 13
     - 0
     - 31.3, 29.6
   * - functional: register to D
     - 548
     - 548
     - 30
     - 0
     - 0
     - 518
     - 19.8
   * - functional: register to a macro pin
     - 513
     - 389
     - 342
     - 7
     - 0
     - 164
     - 25.2
   * - functional: ports to D or RESETN (sr_tdata 120, csr_* 192, other ports 24)
     - 336
     - 143 (summed by port)
     - 0
     - 0
     - 336
     - 0
     - 29.4 to 37.4
   * - all
     - 4,889
     - 4,180
     - 2,706
     - 7
     - 349
     - 1,827
     - 20.8

.. list-table:: Hold buffers whose cause is clock skew, by where the launch and capture clocks part
   :header-rows: 1

   * - Path
     - Launch and capture clocks
     - Buffers
     - Median skew (ps)
   * - scan shift
     - behind different clock gates
     - 2,098
     - 21.9
   * - scan shift
     - one behind a clock gate, one on the tree alone
     - 221
     - 21.0
   * - scan shift
     - other leaf buffers (same gate or none)
     - 15
     - 18.7 to 19.0
   * - functional
     - one behind a clock gate
     - 287
     - 25.5
   * - functional
     - other leaf buffers on the tree alone
     - 55
     - 15.7
   * - functional
     - behind different clock gates
     - 30
     - 25.2

By area the buffers split as 215.6 um2 for skew, 134.0 um2 not needed, 28.3
um2 for ports and 0.7 um2 for short paths, and together they take 0.023 mW.
Scan chains are stitched by location after the first global placement, before
the tree exists, so neighbours in a chain often sit behind different clock
gates of the lane array, whose subtrees end 20 ps apart at FF. A QN to SI link
has no logic, and with equal clocks it would keep its margin: no scan
buffer has a short path. The 1,827 buffers that the final wires do not need
are 37% of the total. By their names, 1,332 of them come from the repair after
routing (the 2,241 buffers numbered from hold12173 up) and 495 from the repair
at the clock stage (release 1.0.1's layout logs count 2,646 hold buffers at
the clock stage and 2,241 after routing). Why the repair put them in against its own extraction was
not analysed. Seven paths into the macros' 50 ps input hold are short even
with equal clocks.

Drive strength
--------------

A cell is oversized here where its function has a weaker variant of the same
Vt that the repair may use (no ``xp`` sizes) and that is also smaller, every
output has at least 100 ps of setup slack at SS in func, and its load
(pins and wire) is at most 2 fF. The clock tree, the clock gates and the
spares are left out.

.. list-table:: Oversized cells of revision 3 (100 ps, 2 fF)
   :header-rows: 1

   * - Cause
     - With a weaker variant
     - Oversized
     - Area saved (um2)
     - TT leakage saved (nW)
   * - hold buffers (BUFx4)
     - 757
     - 747
     - 21.8
     - 76.4
   * - timing repair, buffers and inverters
     - 2,962
     - 116
     - 1.7
     - 7.9
   * - registers (SDFHx2 to x4)
     - 766
     - 31
     - 1.0
     - 19.8
   * - other causes
     - 2,066
     - 21
     - 0.5
     - 2.5
   * - all
     - 6,551
     - 915
     - 25.0
     - 106.6

With 50 ps and 5 fF the count is 1,110 and the area 29.1 um2. The cells found
take 0.009 mW. Repair upsized few cells that it did not need: besides the 757
hold buffers that are BUFx4 rather than BUFx2, most of the 2,962 repair
buffers with a weaker variant have either less slack or more load.

Memory reads
------------

From the sign-off's activity, the score macros' chip enable is high on 22.96%
of the workload's cycles and their write enable on 8.04%, the traceback
macros' on 14.20% and 8.02%, the node table's on 34.77% and 6.81%, and the
edge table's on 3.16% and 0.73%. Each memory's macros share one chip enable
(rtl/poa_score_mem.sv, rtl/poa_trace_mem.sv). The walker's reads of the
score and traceback memories take 32 bits of one score macro and 8 bits of
one traceback macro, and the consensus unit's reads take the low bits of the
first macro of each, so three of the four score macros and one of the two
traceback macros read on those cycles for no unit. The traceback reads (6.18%
of the cycles, chip enable without write enable) all come from the walker and
the consensus unit. How the score reads (14.92%) split between the lanes,
which use all four macros, and the other two units was not counted. The
fakeram's Liberty puts its internal power on the clock pin alone, so these
reads cost nothing in the power figures above.

Reading
-------

- Against the targets of release 1.5 the block is 15,099 cells over 72,000
  placed standard cells with spares, and 39.7% of its registers have an
  inverter as their only load beside the scan path, against 5%.
- The cells are registers (19%), inverters behind them (14%), other
  inverters (7%), hold buffers (6%), repair and port buffers (7%), spares
  (2%), the clock tree and gates (1%) and logic (44%). The inverters behind the registers and the hold buffers together
  are 17,113 cells and 927 um2, but only 0.08 mW.
- The power is clock. Registers on the tree alone that hold their value
  through a gate at D take 2.36 mW of the 7.56 mW, and the clock tree 2.38
  mW. Area recovery alone will not move the power much.
- Most hold buffers either pad scan links between registers behind different
  clock gates (2,098) or are not needed on the final wires (1,827).
- Oversized cells are few (915, 25 um2).

Not checked
-----------

- A hold buffer's judgement takes off its cell delay only. Its wire and the
  change in its driver's load stay, so a buffer close to the margin may be
  judged either way.
- The drive census counts cells by slack and load. No swap was timed.
- Macro power and every total rest on the fakeram's typical-only views and
  on the limits' fixed figure a macro: estimates.
- The power comes from an activity without cell delays, so the logic's
  glitches are not in it.
