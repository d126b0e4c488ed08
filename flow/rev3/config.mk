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
# The nets that the ECO touches route on the lower layers alone, so that the fix changes few masks.
export ECO_ROUTING_LAYERS = M2-M5

# Masks that the ECO may change: the metal and via layers of the touched nets' routing. The new nets
# route on M2 to M5, from the spare pins and tie wires on M1; a touched net of the base is routed
# again whole, so the upper layers of its old wire, up to the block's top routing layer M7, change
# too (run 022). M8, M9 and V7, V8, which hold only the power grid, and every base layer stay.
export ECO_MASKS = M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
