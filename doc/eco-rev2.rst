Revision 2 ECO plan
===================

Revision 2 (release 1.3) adds the input hold to release 1.0.1 as an ECO on
its signed-off database. Release 1.0.1's RTL, constraints and layout scripts
stay as they are, so make still rebuilds its database and views byte for
byte. Release 1.0.1 has no spare cells, so this is an all-layer ECO: new
cells are placed in free sites, their nets are routed on every layer, and
every start cell keeps its place.

Sources
-------

Every change to the RTL, the reference model and the testbenches is a patch
in eco/ (rtl.patch, model.patch, tb.patch). ``make ECO=rev2`` applies them in
that order to copies of rtl/, model/, tb/, tests/model/ and tests/cases/
under build/rev2/src, and the ECO's synthesis, bench and sign-off read the
copies (design_rev2.json names them). The bench patch keeps every test of the
locked bench. It changes the ID it expects and moves the register test's
unmapped-address probe from 0x00c, which is now INPUT, to 0x018, and adds the
input hold's tests to four runs, so the bench keeps its twelve runs.

How the patch is found
----------------------

Synthesis of the patched RTL with release 1.0.1's script restructures far
more than changed: 11,726 of the 35,138 endpoints (register and clock-gate
inputs, macro pins and output ports) get a different cone, although only
those of the CSR unit and the subread input change function. So the cones
are compared by value, not by shape. ``flow/eco_cones.py`` reads both
synthesized netlists and the netlist of release 1.0.1's final database, and
works as follows.

1. Every endpoint is simulated in both netlists on 10,240 random values of
   the registers and inputs, a fifth of them drawn even and the rest skewed
   towards 0 or 1, so that one register address is hit too. An endpoint that
   differs must lie in the units that the RTL change writes (``ECO_UNITS``:
   the CSR unit, the subread input and sr_tready), or the plan fails.
2. Patch points. With the new registers at their reset values the new design
   behaves as the old one, so a new net that then takes an old net's value is
   that net's new form. The lowest old nets whose new form differs are patch
   points: the subread input's accept term (``sr_tvalid`` and ``sr_tready``),
   which feeds every register loaded on the handshake, and sr_tready's own
   driver. A cone-by-cone match from the endpoints down finds the rest, in
   the read decode of the CSR unit. There are 12 patch points.
3. Proof. Every restructured endpoint of the changed units (1,158) is proved
   equal to the new netlist by the SMT solver z3, with each patch point
   standing for its new net. An endpoint that is not proved takes its whole
   new cone. One was not: bit 2 of the CSR read data, which carries HELD.
4. Reuse. The new cones are built from new cells, but a net of the database
   that already carries a needed function is used instead, by identical cone
   or by equal value. The layout's repair may keep a net's name for another
   function (it put an inverter pair on a counter register's loads, so its
   net ``u_counters._0010_`` carries the complement of the synthesized net of
   that name), so each reuse is proved on the database's own netlist. Before
   that proof, bit 2 of the read data reused that net and read DROPPED
   inverted, which the sign-off's equivalence check found.

ECO stage
---------

Each step is a stage of its own, run by make, that reads the database of the
step before and saves its own, so a step is redone alone when the content of
its inputs changes.

1. Netlist (``eco_1_netlist``). The plan's cells are created with new names
   (``eco_rev2_*``); the new registers keep their synthesized names and take
   their scan twins at once. Each patch point's loads move to its new net, and
   the gates of the old cone that no longer drive anything are removed.
2. Placement (``eco_2_place``). Fill is removed, each new cell starts at the
   centre of the placed cells it connects to, and detailed placement
   legalizes it within 20 um with every start cell locked; the stage fails if
   a start cell moves.
3. Clock and scan (``eco_3_scan``). Each new flop hangs on the nearest leaf
   of the clock root that its synthesized clock net has: the clk_csr clock
   gate for HOLD, the clk port for the count. It joins the nearest flop of
   the same root in one of the shortest chains, so the chains stay within one
   flop of each other.
4. Routing (``eco_4_route``). Every net whose pins changed lost its wires in
   the earlier stages; the router's incremental mode routes those nets only.
5. Timing (``eco_5_timing``). With every start cell and untouched net marked
   untouchable, the repair sizes and buffers the ECO's own cells for slew and
   setup. Endpoints whose worst hold path crosses an ECO cell or ends on a
   rewired pin get a hold buffer until they have the flow's 5 ps margin; the
   repair's own hold step would also have buffered 2,340 of release 1.0.1's
   endpoints that lie under that margin but pass sign-off. The changed nets
   are routed again.
6. Finish (``eco_6_finish``). Each new cell takes its RVT twin unless the
   worst setup path through it then falls under the flow's 10 ps margin or a
   hold path under zero; fill goes back in.
7. V1 check (``eco_7_v1``). The V1 rules of the platform's deck run over the
   GDS. A marker under new cells would move them one row as in release
   1.0.1's V1 spacing ECO; one under start cells alone stops the stage.

Sign-off
--------

The ECO has its own sign-off configuration (``signoff/brayer_poa_rev2.toml``),
which includes the locked limits of the 800 MHz design. Its [frozen] table
starts from release 1.0.1's final database and keeps the ports, pins, pin
order, outline, placement and clock tree. The removed cells and the three new
flops (new clock sinks) are listed as exceptions with their reason. The
equivalence check compares the ECO netlist with the patched RTL's synthesis,
and the project's own equivalence check (``make ECO=rev2 equiv``) proves the
ECO netlist equal to the patched RTL. The views keep the block name
brayer_poa and are committed in views_rev2/.
