# Layout settings of the 900 MHz speed grade (release 1.2), over flow/config.mk
# Only what differs from release 1.0.1 stands here; make GRADE=900 reads this file after
# flow/config.mk. The outline is the one fixed at the RTL freeze.

# Stage scripts
# The first folder that has a stage's script gives it, else flow/. The compact design's pin script
# serves any outline.
STAGE_SCRIPT_DIR = flow/900 flow/compact

# Pins
# Each bus in index order along its edge, so that a spine routes the 64 copies without crossings.
export PIN_ORDER = index

# Floorplan
# The compact design's floorplan script with the frozen outline's band and the tables centred on
# the core, as release 1.0.1 places them.
export TABLE_CENTER_X = 140.535

# Synthesis
# At the grade's clock the synthesis estimate missed by 120 ps at medium effort and by 38 ps at
# high effort, with 2% fewer cells.
export SYNTH_EFFORT = high

# Routing and placement density
# Trial G1 (the frozen outline's settings) ended global routing one track over the adjusted
# capacity at one vertical gcell edge in the realignment's logic in the middle of the lane array,
# in the column of a supply via stack that leaves four vertical tracks there. As on the compact
# outline, the vertical layers M5 and M7 keep no reserve; in trial G2 that alone still left two
# edges in the same column, one track over after the repair's buffers on the realignment's wide
# nets, so the placement target density is lowered as on the compact outline, which spreads the
# lane array over the free core.
export ROUTING_LAYER_ADJUSTMENTS = M2 0.1 M3 0.05 M4 0.05 M5 0.0 M6 0.0 M7 0.0
export PLACE_DENSITY = 0.58
