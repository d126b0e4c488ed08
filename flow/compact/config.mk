# Layout settings of the compact derivative (release 1.1), over flow/config.mk
# Only what differs from the frozen outline stands here; make OUTLINE=compact reads this file
# after flow/config.mk, and the floorplan and pin stages run the scripts of this folder.

# Floorplan
# A 1.5:1 core at 65% starting utilization of the frozen netlist: 12,034.6 um2 of cells and
# 15,385.4 um2 of macros need 42,184.6 um2, a core of 251.55 x 167.70 um. Whole rows and sites,
# rounded down: 621 rows of 0.27 um and 4,657 sites of 0.054 um, a core of 251.48 x 167.67 um.
# With the frozen outline's margins the die is 257.96 x 171.99 um (44,366 um2). The floorplan
# stage fails above CORE_UTILIZATION_MAX and never grows the die.
export CORE_ROWS = 621
export CORE_SITES = 4657
export CORE_UTILIZATION_MAX = 66
export MACRO_BAND_WEST = 32
export TABLE_CENTER_X = 85

# Pins
# Each bus in index order along its edge, so that a spine routes the 64 copies without crossings.
export PIN_ORDER = index

# Routing
# On this outline global routing overflowed by one track at one to six gcell edges, all in the
# gcell columns of the M9 straps, whose supply via stacks leave three to six vertical tracks where
# others have thirteen (trials C1 to C5 of the compact run record). The vertical layers M5 and M7
# keep no reserve here, as M6 on the frozen outline; M3, which the pins' access needs, keeps 0.05.
export ROUTING_LAYER_ADJUSTMENTS = M2 0.1 M3 0.05 M4 0.05 M5 0.0 M6 0.0 M7 0.0

# Placement
# The same hot spots lie where the realignment packs to the target density over the strap
# columns; a lower target spreads the lane array over the free core, which at 65% still has room
# (46% of the free area is cells): 1 edge and 10 ps more setup slack than at 0.62 (trial C5).
export PLACE_DENSITY = 0.58
