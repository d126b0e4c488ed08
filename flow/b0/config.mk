# Layout settings of stepping B0 (release 1.5), over flow/config.mk
# B0 builds revision 3's function again from synthesis, as a new full-layer database on the
# outline fixed at the RTL freeze. Only what differs from release 1.0.1 stands here; make
# STEPPING=b0 reads this file after flow/config.mk.

# Pins
# Each bus in index order along its edge, on the same edges as release 1.2's pins.
export PIN_ORDER = index

# Floorplan
# The node and edge tables centred on the core, as release 1.0.1 places them.
export TABLE_CENTER_X = 140.535

# Synthesis
# Registers with an enable take this clock gate in the first run (tools/synth_b0.tcl).
export SYNTH_CLOCK_GATE = ICGx2_ASAP7_75t_R

# Spare cells
# The spare-cell plan of release 1.4 (flow/spare/config.mk) on B0's routed database.
include flow/spare/config.mk

# Stage scripts
# The compact design's floorplan and pin scripts serve any outline, as for the speed grade of
# release 1.2; the spare stages are the spare-cell base's.
STAGE_SCRIPT_DIR = flow/compact flow/spare

# Scan order
# Placement stitches each chain by location, before the clock tree exists; the clock stage then
# orders each chain again so that the flops of one leaf follow each other (flow/scan_leaf_order.tcl).
# In release 1.0.1's flow most hold buffers pad shift paths from one flop's QN into its chain
# neighbour's SI across two leaves of the tree.
export SCAN_ORDER = leaf

# Placement density
# Trial B0-1 (release 1.0.1's 0.62) ended global routing one track over the adjusted capacity at
# one horizontal gcell edge some 20 um south of the node and edge tables, where the second
# synthesis run's small inverting gates pack more pins into each gcell than release 1.0.1's
# cells. The speed grade's 0.58 cleared it (B0-2), but with the chains ordered by leaf one edge of
# the same spot ended one track over (B0-3), and two with the routing reserves below (B0-4, one
# horizontal and one vertical). At 0.55 and 0.52 (B0-5, B0-6) global routing had no edge over and
# detailed routing no violation; 0.52 left the worst setup slack after global routing at 45.4 ps
# against 31.0 ps, and 1,986 hold buffers against 2,651, at a core utilization of about 50%.
export PLACE_DENSITY = 0.52

# Routing
# With the chains ordered by clock leaf at 0.58, global routing again ended one track over at one
# horizontal gcell edge of the same spot (B0-3). Trials of global routing alone on that tree cleared
# it with any one of: M2 at 0.05, M4 at 0.0, or release 1.2's vertical layers M5 and M7 at 0.0
# (the speed grade's setting on this floorplan). The last two are taken together: the horizontal
# edge gets M4's reserve, and the vertical layers that of release 1.2.
export ROUTING_LAYER_ADJUSTMENTS = M2 0.1 M3 0.05 M4 0.0 M5 0.0 M6 0.0 M7 0.0

