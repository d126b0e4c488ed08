# Layout settings of revision 3, the metal-only ECO on the spare-cell base (release 1.4), over flow/config.mk
# make ECO=rev3 reads this file after flow/config.mk. The stage scripts of the ECO are in flow/rev3/.
STAGE_SCRIPT_DIR = flow/rev3

# Cone plan
# The units that the RTL change writes. An endpoint outside them that changes value stops the plan,
# and a patch point must lie inside them.
export ECO_UNITS = u_csr.*
export ECO_PREFIX = eco_rev3_

# Spare map
# A new register takes a spare scan flop; every mapped gate and flop lies within this distance (um,
# Manhattan) of the pins it connects to, or the map fails and names the cell and place.
export ECO_SCAN_FLOP = SDFHx1_ASAP7_75t_R
export ECO_SPARE_REACH = 40
# A net of the map whose pins span more than this (um, half the perimeter of their box) is driven
# through a spare buffer next to its driver: the spares are of the weakest drives.
export ECO_REPEATER = BUFx2_ASAP7_75t_R
export ECO_REPEAT_LENGTH = 60
# and one more every this far along the line from the driver to its farthest load: a BUFx2
# over 250 um of M2 to M5 gave its far pins 348 and 386 ps of slew at SS, over the 320 ps limit
# (run 022's first sign-off)
export ECO_REPEAT_SEGMENT = 80

# Routing of the touched nets
# The routing stage keeps every wire of the base and routes only the new nets and the branches that
# moved pins need, on these layers (with the vias to the cell pins on M1). A route of run 022 took
# the whole wire of each touched net and routed it again on M1 to M7, so thirteen masks changed.
export ECO_ROUTING_LAYERS = M2-M4

# Masks that the ECO may change, by the drawn shapes of the GDS against the base: the metal and via
# layers of the new routing. M1 stays (the V1 vias' metal lies inside the cell pins), and so does M5,
# onto whose wire one new branch drops a V4 via (flow/mask_diff.py compares the merged drawing of
# each layer). M5 to M9 and V5 to V8, and every base layer, stay.
export ECO_MASKS = V1 M2 V2 M3 V3 M4 V4
