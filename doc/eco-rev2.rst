Revision 2 ECO plan
===================

Revision 2 (release 1.3) adds the input hold to release 1.0.1 as an ECO on
its signed-off database. Release 1.0.1's RTL, constraints and layout scripts
stay as they are, so make still rebuilds its database and views byte for
byte. Release 1.0.1 has no spare cells, so this is an all-layer ECO: new
cells are placed in free sites, and every start cell keeps its place.

Sources
-------

Every change to the RTL, the reference model and the testbench is a patch in
eco/. make applies each one to a copy of its files under the ECO's build
folder (build/rev2), and the ECO's synthesis, bench and sign-off read the
copies. The bench patch keeps every test of the locked bench, changes only the
ID it expects, and adds the input hold's tests to the runs that suit them,
within the bench's twelve runs.

ECO stage
---------

The ECO is a sequence of scripted steps on release 1.0.1's final database (the
database after its Vt recovery and V1 spacing ECO). Each step saves its own
database, so a step is redone alone when its inputs change.

1. Synthesis of the patched RTL with release 1.0.1's synthesis script and
   settings.
2. Cone comparison. For every register input and output port, the fan-in cone
   in the new netlist is compared with the cone in release 1.0.1's netlist,
   back to registers and ports, which keep their names. The changed endpoints
   and the new registers are listed by unit. The expected list is the CSR
   unit's read data and response registers and the new HOLD register, the
   subread input's open-window count, and sr_tready.
3. Netlist edit. Each changed cone is copied from the new netlist into the
   database with new instance names. Its inputs join the existing nets of the
   same registers and ports, its output takes over the endpoint, and gates of
   the old cone that no longer drive anything are removed.
4. Placement. Fill is removed, each new cell starts at the centre of the pins
   it connects to, and detailed placement legalizes it with every start cell
   locked.
5. Scan and clock. Each new flop is a scan flop on the nearest leaf net of its
   clock, stitched between two neighbouring flops of the nearest chain that
   carries the same clock, keeping the chains within one flop of each other.
6. Timing. Setup and hold are repaired with new cells only, at the slow and
   fast corners.
7. Routing. The nets whose pins changed are routed again incrementally, with
   every other wire kept.
8. Finish. Fill, the V1 spacing check and its ECO on the new cells, and the Vt
   choice: a new cell stays RVT unless a path through it needs LVT.

Sign-off
--------

The ECO has its own sign-off configuration, which includes the locked limits
of the 800 MHz design. Its [frozen] table starts from release 1.0.1's final
database and keeps the ports, pins, pin order, outline, placement and clock
tree. Removed cells and the new flops' clock pins are listed as exceptions,
each with its reason. The equivalence check compares the ECO netlist with the
patched RTL's synthesis, and the project's own equivalence check proves the
ECO netlist equal to the patched RTL. The views keep the block name brayer_poa
and are committed in their own folder.

Targets
-------

Each target is recorded beside release 1.0.1's figure.

- SIGNOFF PASS in func and shift at every corner, with setup and hold slack.
- clk and clk_csr insertion delay and skew, by the project's clock check, within
  350 / 420 ps and 80 ps.
- Static IR drop within 3%.
- Vt mix at sign-off (SLVT at most 25%, RVT at least 35%) and TT leakage.
- Power on the sustained workload.
- The frozen figures: cells added, removed, resized and moved, and nets
  routed again, with the changed cones listed by unit.
- Slack of the sr_tready output path against its 0.5 ns budget.
- Throughput with HOLD at 0: 68.68 rows per 1,000 cycles, as release 1.0.1.
