Area and power recovery plan for B0
===================================

Release 1.5 rebuilds Brayer-POA from synthesis as a new full-layer database,
B0, with the function of revision 3. Revision 3 is a metal-only ECO on the
spare-cell base, which is revision 2 with spare cells, and revision 2 is an
ECO on release 1.0.1, so its cells are release 1.0.1's with the ECO cells and
the spares. This plan is a draft. It lists what we change for B0, the cause
of each item in revision 3's figures and the saving that we expect. The causes and figures come from run 025 (Revision 3 broken down by
cause) on run 023's database and sign-off run. Every saving below is an
estimate, and each names the figures it rests on.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 3 (run 023, counted in run 025)
     - Target for B0
   * - placed standard cells, spares included
     - 87,099
     - at most 72,000
   * - registers with an inverter as their only load, the scan path aside
     - 6,617 of 16,675 (39.7%)
     - fewer than 5%
   * - standard-cell area
     - 13,122.1 um2
     - lower
   * - standard-cell power on the workload (total less the macros)
     - 7.556 mW
     - lower

The share of registers is counted with the scan path left out, that is, the
link to the next register's SI, directly or through buffers that lead only to
scan inputs. Counted strictly, revision 3 has 83 such registers (0.5%), since
scan stitching hangs each link on the register's output net, so the strict
count does not measure the inverters. B0 is judged by ``flow/census.py`` on
its final DEF and netlist and its sign-off run, as revision 3 was in run 025.

Items
-----

(a) Inverters behind register outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause. The kit's scan flop has only an inverted output (QN), and synthesis
keeps every register's polarity for the sign-off's register-by-register
comparison, so it puts an inverter behind most registers. The synthesized
netlist of revision 3 has 12,736 of them, and the final database 12,224
(549 um2, 14% of the cells), while their power is only 0.057 mW. Of the 6,484
inverters that are their register's only load, 4,272 feed logic alone and
2,212 feed other registers. Of the 5,740 beside other loads, 5,254 feed logic
alone.

Fix (a1). Synthesis takes the inversion into the gates that read the
register. The register keeps what it stores and its polarity, and the gates
read QN and fold the inversion into their own function, as they do with any
inverted input when they are mapped. Only the pin that the logic reads
changes, so the register comparison still pairs every bit. Whether synthesis
can be set to do this is not known yet, so a trial synthesis of revision 3's
RTL comes first, counted by ``flow/census.py`` on its netlist alone.

Fix (a2). An inverter between two registers (the lane pipeline's carried
values: insert_e, final_e, final_key, and the predecessor indices and node
tags that go with them) cannot go while the second register keeps its
polarity. Either the RTL stores the complement in every second stage of
these copies, or the register comparison is told which registers hold their
complement. Both change what a register holds against its name in the RTL,
so the choice comes to the design review, together with the testbench's probes of these
registers if it has any.

Saving. (a1) removes the 4,272 inverters that are their register's only load
and feed logic, and up to the 5,254 beside other loads that feed logic: 4,272
to 9,526 cells, 187 to 417 um2 at the INVx1's 0.0437 um2, and 0.02 to 0.04 mW.
(a2) removes up to 2,212 cells and 97 um2. Registers with an inverter as their
only load fall from 6,617 to about 2,350 (14%) after (a1) and to about 130
(under 1%) after (a2), so the 5% target needs (a2). A path from a register
that loses its inverter is about one inverter delay shorter, and three in four
of the setup paths that ran short at 900 MHz started at a QN inverter (run
015), so repair should add fewer buffers. That is not counted here.

(b) Hold buffers
~~~~~~~~~~~~~~~~

Cause. Revision 3 has 4,889 hold buffers (378.5 um2, 0.023 mW). By the worst
hold path through each at FF, 2,706 are there for clock skew, 1,827 are not
needed on the final wires, 349 pad paths from ports whose minimum input delay
is 0 (locked in the limits) and 7 pad short paths into the macros. Of the
skew buffers, 2,334 pad scan links, and 2,319 of those join registers behind
different clock gates, or one behind a gate and one on the tree alone, with a
median skew of about 21 ps. The chains are stitched by location after the
first global placement, before the tree exists, so neighbours in a chain sit
in the lane array's different gated subtrees as often as not. With equal
clocks no scan link would need a buffer. Of the 1,827 buffers that the final
wires do not need, 1,332 came from the repair after routing and 495 from the
repair at the clock stage.

Fix (b1). Once the tree stands, each chain is ordered again by clock gate and
leaf: it keeps its registers, its head and end and its order by location
inside a group, so a link crosses between subtrees only where the chain
leaves a group. Hold repair follows the new order.

Fix (b2). After the last hold repair, a pass takes out each hold buffer whose
worst path keeps the layout's 5 ps margin without it, one at a time with the
timing updated, and routes the touched nets again.

Saving. (b1) takes off most of the 2,319 gate-crossing scan buffers. With
about 150 links left between groups (16 chains over 52 gated subtrees and
the ungated leaves), we expect about 2,150 fewer cells and 166 um2. (b2) takes
off 1,500 to 1,827 cells (110 to 134 um2). Run 025 judged a buffer by its cell
delay alone, so some near the margin will stay. Together: 3,650 to 3,980
cells, 276 to 300 um2 and about 0.017 mW. The 349 port buffers and the 342
register-to-macro buffers for skew stay.

(c) Oversized cells
~~~~~~~~~~~~~~~~~~~

Cause. Cells whose weaker variant of the same Vt is also smaller, with at least
100 ps of setup slack at SS and at most 2 fF of load: 915, of them 747 hold
buffers placed as BUFx4, 116 repair buffers and 31 registers of drive 2 to 4.
With 50 ps and 5 fF they are 1,110.

Fix. A downsizing step at the end of the flow, with setup and hold timed
again after it: the repair's power recovery, or the swaps that
``flow/drive_census.py`` lists. A weaker hold buffer is slower, which only
helps hold.

Saving. No cell goes. 25.0 to 29.1 um2, 107 to 153 nW of TT leakage, and at
most the cells' own 0.009 to 0.021 mW. This item is small, and it is kept
because it costs one flow step.

(d) Macro reads that no unit takes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause. The four score macros share one chip enable, as do the two traceback
macros. The lane array reads whole rows and uses all four score macros, but
the walker takes 32 bits of one score macro and 8 bits of one traceback
macro at each step, and the consensus unit the low bits of the first macro
of each. On those reads three of the four score macros and one of the two
traceback macros read data that no unit takes. The consensus unit's writes
also write zeros into the upper three score macros. On the workload the
traceback memory reads on 6.18% of the cycles, all of them for the walker or
the consensus unit, and the score memory on 14.92%, split between the lanes
and those two units in proportions that were not counted.

Fix. One chip enable a macro in the score and traceback wrappers. The lanes
enable all, the walker and the consensus unit only the macro that holds
their lane or word. This changes the RTL of the wrappers and the top level,
so it comes to the design review first.

Saving. None that our figures can show: the fakeram's typical-only Liberty
puts its internal power on the clock pin, and the limits add a fixed 3.0 or
1.0 mW a macro, so reads cost nothing in the sign-off's power. In silicon
every read avoided saves a macro's read energy, which we cannot estimate with
these views. The change adds a few gates.

(e) Registers on the tree alone that hold their value in logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause. Run 025 shows that this item sets the power. 2,523 registers on the clock tree alone take their next value from
a gate that reads their own output, an enable made in logic, and they take
2.363 mW of the standard cells' 7.556 mW. Their outputs change on 0.5% of the
workload's cycles on average, so nearly all of it is clock-pin power. Most
of them lie in the sequencer, the consensus unit, the update, the subread input, the
walker, the window and the counters. Synthesis bars the kit's clock gate, and
the RTL gates only the lane array and the read buffers.

Fix. Clock gates through the project's clock-gate wrapper for each group of
registers that share an enable, in the RTL, which makes this a change for the
design review. Each new gated subtree is a group for (b1).

Saving. Registers of the same kind behind a gate take 0.118 uW each (1,268
for 0.149 mW) against 0.937 uW on the tree alone. At that figure the 2,523
registers save about 2.07 mW. The gate at D goes where it only holds the
value and stays where it also chooses data: we expect 1,200 to 2,500 fewer
cells and 150 to 320 um2 at the logic's mean 0.128 um2 a cell, less about 100
clock gates (28 um2).

Spares
~~~~~~

B0 gets its own spare cells. Revision 3 has 2,071 (246.4 um2, 1.9% of the
area), and the cell target counts them. We keep the same mix and share of the
area.

Expected result
---------------

.. list-table:: Savings against revision 3 (estimates)
   :header-rows: 1

   * - Item
     - Cells
     - Area (um2)
     - Power (mW)
     - Rests on
   * - (a1) inverters into the logic
     - -4,272 to -9,526
     - -187 to -417
     - -0.02 to -0.04
     - run 025: inverters behind a register by what they feed
   * - (a2) register copies
     - up to -2,212
     - up to -97
     - under -0.01
     - the same table
   * - (b1) chains by clock gate and leaf
     - about -2,150
     - about -166
     - about -0.01
     - run 025: hold buffers for skew by where the clocks part
   * - (b2) unneeded hold buffers out
     - -1,500 to -1,827
     - -110 to -134
     - about -0.007
     - run 025: hold buffers not needed on the final wires
   * - (c) downsizing
     - 0
     - -25 to -29
     - under -0.02
     - run 025: oversized cells
   * - (d) one chip enable a macro
     - a few gates
     - about 0
     - 0 in these figures
     - run 025: memory reads
   * - (e) clock gates for held registers
     - -1,100 to -2,400
     - -122 to -292
     - about -2.07
     - run 025: registers on the tree alone with a gate at D
   * - all
     - -11,200 to -18,100
     - -710 to -1,135
     - about -2.1
     -

From 87,099 cells that gives 69,000 to 75,900, so the cell target is met only
in the upper half of the range: (a1) must absorb about half of the inverters
beside other loads, or repair must fall with the shorter register paths. The
trial synthesis for (a1) decides this first. The area comes to 12,000 to
12,400 um2, and (a1) and (b) alone take it about 460 um2 below revision 3's
13,122.1 um2 at the low end of their ranges. The power target
rests on (e): without it the standard cells save about 0.08 mW of 7.556 mW,
which changes to the clock tree could take back.

Order of work
-------------

1. Trial synthesis for (a1), counted with ``flow/census.py`` on the netlist.
2. RTL for (a2), (d) and (e), after the design review, with the testbench
   and equivalence runs that each change needs.
3. B0's layout with (b1), (b2) and (c) in the flow.
4. ``flow/census.py``, ``flow/hold_census.py`` and ``flow/drive_census.py`` on
   B0's final database and sign-off run, against the targets above, in B0's
   run record.

Open
----

- Whether synthesis can take the QN inversion into the logic while it keeps
  register polarity is not known until the trial.
- (a2) changes what the sign-off's register comparison sees, or the RTL's
  registers.
- (d) cannot be judged with the fakeram's views.
- (e)'s power saving depends on how often the new enables are high, which
  the workload's activity will give only after the change.
