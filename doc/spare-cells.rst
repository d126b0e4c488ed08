Spare-cell base
===============

Release 1.4 starts from revision 2's final database with spare cells added
in free sites, so that later fixes of the block can be made in the metal and
via layers alone. The spares are a physical ECO on that database: no start
cell moves, the function and the sources are revision 2's, and the spares
drive nothing. ``make ECO=spare eco-layout`` builds the base into
build/spare/flow/ in three stages (``flow/spare/``), and the settings of this
page are in ``flow/spare/config.mk``.

The figures below come from the build by ``make ECO=spare eco-layout`` with
the stage scripts of commit cdbbc85, unchanged since (the stage logs
spare_1_place.log, spare_2_route.log and spare_3_v1.log, and the V1 check of
spare_3_v1.gds), and the database was signed off in run 021 (commit
711703a).

What a metal fix needs
----------------------

A metal fix rewires existing spares, so every kind of gate that a typical
fix of this block calls for has to be near the logic it changes. The mix
follows from the fixes that the block's units are likely to need:

.. list-table::
   :header-rows: 1

   * - Spare
     - Fixes it serves
   * - INVx1, INVx2, BUFx2
     - a polarity change, a missing or extra inversion, a buffer on a weak or
       long net, a hold delay
   * - NAND2xp5, NOR2xp33
     - a missing qualifier of an enable, a valid or a ready term
   * - AOI21xp5, OAI21xp5
     - an added term in a select, a mux or a next-state equation
   * - XOR2xp5
     - a compare, a parity bit, a toggle
   * - DFFHQNx1
     - a pipeline or delay register off the scan chains
   * - SDFHx1
     - a new status, sampling or pulse register that joins a scan chain, as
       every register of the block does
   * - DFFASRHQNx1
     - a reset synchronizer stage (the asynchronous-reset flop of the
       block's reset synchronizers under u_clocking)
   * - TIEHIx1, TIELOx1
     - the constants of the cluster, taken for a fix that needs one

Every spare is regular Vt (``_ASAP7_75t_R``), as are 96% of the block's cells,
so a spare adds the least leakage. The control units (the CSR unit u_csr, the
subread input u_subread_in, the sequencer u_sequencer and the consensus unit
u_consensus with its output stage u_consensus.u_out) get one scan flop more
in each cluster, because a fix of a register or a status bit there takes
several registers at once: a status bit with its clear command, for
example, takes a clk_csr command level, a clk sampling register, a clk pulse
register and the clk status register, all scan flops, some by the CSR unit
and some by the logic the bit watches, with ten to twenty gates. Revision 3
is such a fix (the Revision 3 ECO plan).

.. list-table:: Cells of a cluster
   :header-rows: 1

   * - Master
     - Grid and gap cluster
     - Control cluster
   * - INVx1
     - 2
     - 2
   * - INVx2, BUFx2
     - 1 each
     - 1 each
   * - NAND2xp5, NOR2xp33
     - 2 each
     - 2 each
   * - AOI21xp5, OAI21xp5, XOR2xp5
     - 1 each
     - 1 each
   * - DFFHQNx1, DFFASRHQNx1
     - 1 each
     - 1 each
   * - SDFHx1
     - 1
     - 2
   * - TIELOx1, TIEHIx1
     - 1 each
     - 1 each

The flow's list of cells that repair must not use bars the ``xp`` sizes, but
a spare is placed and wired by the ECO scripts, not by repair, so it may be
one.

Grid
----

Cluster centres stand on a square grid of 20 um pitch over the rows,
starting half a pitch inside the core. Over the control units the grid is
10 um (half the pitch): a point of the 10 um grid takes a control cluster
where the control units hold at least 80 of the standard cells in the
20 um square around it and at least 35% of them. A point inside a macro or
its 2 um halo, or outside the rows, takes no cluster, and a point of the
20 um grid whose 40 um square holds no standard cell takes none either.

The macros and their channels leave cells that no grid point reaches within
the bound: hold buffers in the channels between the score and traceback
macros and along the macros' edges. For these the placement stage adds gap
clusters. It takes the standard cell farthest from every centre, puts a
cluster at it, and repeats until no cell lies beyond the bound.

Every standard cell (no macro, tap or fill) lies within 16 um of a cluster
centre, and the placement stage fails otherwise. A centre is the mean of its
cluster's cell centres. The largest distance measured is 15.70 um
(rebuffer8616).

.. list-table:: Clusters by unit (the unit with most cells around the point)
   :header-rows: 1

   * - Unit
     - Control
     - Grid
     - Gap
     - Total
   * - u_csr
     - 1
     - 0
     - 0
     - 1
   * - u_subread_in
     - 15
     - 2
     - 2
     - 19
   * - u_sequencer
     - 12
     - 1
     - 2
     - 15
   * - u_consensus
     - 11
     - 3
     - 0
     - 14
   * - u_lanes
     - 0
     - 53
     - 5
     - 58
   * - u_walker
     - 0
     - 0
     - 2
     - 2
   * - top level (port and hold buffers)
     - 0
     - 5
     - 13
     - 18
   * - all
     - 39
     - 64
     - 24
     - 127

The CSR unit is small (508 cells) and sits at the west edge, so most control
clusters around it count for the subread input beside it. Within 20 um of
one of the CSR unit's cells there are 26 SDFHx1 spares in 17 clusters (7
within 20 um of the unit's median cell place), and within 20 um of the
cn_tvalid register there are 13 SDFHx1 spares and 75 gates.

Budget
------

The 127 clusters hold 2,071 cells by master: 254 each of INVx1, NAND2xp5 and
NOR2xp33, 166 SDFHx1, and 127 each of INVx2, BUFx2, AOI21xp5, OAI21xp5,
XOR2xp5, DFFHQNx1, DFFASRHQNx1, TIELOx1 and TIEHIx1. Their area is
249.38 um2, 1.94% of the 12,872.8 um2 of standard cells in the start
database (macros, taps and fill excluded). Their TT leakage is 208.8 nW, the
sum of each master's state-independent leakage in the kit's TT Liberty. It
is an estimate, since a tied input holds one state; it adds about 1.3% to the
standard cells' 15.8 uW of revision 2.

Connections
-----------

Each cluster has one TIELOx1 (net ``spare_cNNN_lo``) and one TIEHIx1 (net
``spare_cNNN_hi``). Every data, select and scan input is tied low, and so is
the clock pin of every spare flop, so no clock reaches a spare and the clock
tree, its sinks and its power stay as they are. The active-low set and reset
pins of DFFASRHQNx1 are tied high. Outputs are left open. A metal fix cuts
the pins that it uses off the tie net and wires them to the logic.

Instances are named ``spare_cNNN_MASTER_K`` (``spare_c038_sdfhx1_1``, say) and
the tie cells ``spare_cNNN_tielo`` and ``spare_cNNN_tiehi``. Note that the
block already has registers named ``u_consensus.u_out.spare_data*``, which do
not begin with ``spare_``. The placement stage lists every spare in
spare_1_place_added.txt, one line each: instance, master, cluster, and the x
and y of the cell's centre in um. spare_1_place_clusters.txt gives each
cluster's kind, unit, centre and cell count. The V1 stage lists the spares it
moved, with old and new places, in spare_3_v1_moved.txt.

Stages
------

1. Placement (``spare_1_place``). Each cluster's cells, the largest first,
   take the sites held by fill nearest its grid point, within 6 um. Only the
   fill under a spare is removed; the gaps left beside the spares are filled
   again with the flow's fill cells, named ``spare_fill_*``. The stage lists
   the removed fill in spare_1_place_fill_removed.txt and fails if any start
   cell moved or if a cell lies beyond the bound. No cell moved, 2,162 fill
   cells were removed and 1,890 new ones placed.
2. Routing (``spare_2_route``). Only the tie nets are routed, with the
   router's incremental mode as in revision 2. The router found no violation
   after detailed routing. It moved the wires of 339 other nets beside the
   spares' pins to reach them. These nets have the same pins and are timed
   again, and the slack did not change.
3. V1 check (``spare_3_v1``). The V1 rules of the platform's deck run over
   the GDS of the routing stage. A spare under a marker moves an odd number of
   rows and to another x, into free sites, and its tie nets are routed again;
   a marker under start cells alone stops the stage. A marker at a spare
   that moved one row at the same x stayed with it, so the spare also
   changes its x.

The kit's own layout of DFFASRHQNx1 makes two V1.S.4 markers an instance and
that of DFFHQNx1 one, each of them seen in a GDS that holds the cell alone.
The V1 check lists them apart for both masters (``--kit-cells``). In the
routing stage's GDS this left three markers (V1.S.3), each at a spare
DFFASRHQNx1. The V1 stage moved those three spares (less than 1.3 um each)
and routed their six tie nets again, with no violation and no other net
rerouted, and the check of spare_3_v1.gds then found no marker besides the
393 of the kit's own layouts (two for each of the 133 DFFASRHQNx1 of the
block and the spares, one for each of the 127 DFFHQNx1).

Timing
------

The spares have no clock, so they add no timed path, and the tie nets carry
constants. Timing of revision 2's final database and of the spare-cell base,
both on extracted wires in the functional mode:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS before
     - Setup WNS after
     - Hold WNS before
     - Hold WNS after
   * - SS
     - 6.9 ps
     - 6.9 ps
     - 20.3 ps
     - 20.3 ps
   * - FF
     - 365.4 ps
     - 365.4 ps
     - 8.0 ps
     - 8.0 ps

Sign-off
--------

The base has its own sign-off configuration (``brayer_poa_rev2_spare``) with
the same limits as revision 2. Its [frozen] table starts from revision 2's
final DEF and keeps the ports, pins, pin order, outline, placement, clock tree
and logic, except for the names that begin with ``spare_``. The check counts
no fill cell as a change, so the displaced fill needs no entry.

The checks lock, design, size, structure, equiv, frozen, placement, routing
and clocks were run on this build (``signoff run --only``) and pass. The
spares raise no structure item (their open outputs and tied inputs included),
equivalence with revision 2's synthesized netlist holds with the 420 spare
flops in the netlist, and the frozen check allows 420 changes to the clock
tree and to the logic, one for each spare flop. Its figures are cells_added
2,071, cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted
618. The last counts the 254 new tie nets too; the routing stage's own count
of existing nets whose wires changed is 339. The other checks were not run
on the base.
