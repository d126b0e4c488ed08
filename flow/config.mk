# Layout settings of brayer_poa, by stage

# Platform
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export MACRO_NAMES = fakeram7_256x256 fakeram_256x128 fakeram_256x64
export SITE = asap7sc7p5t

# Floorplan
# The outline is fixed at the RTL freeze (commit c0eb30a): the frozen scan-inserted netlist had
# 12,034.6 um2 of cells and 15,385.4 um2 of macros, and 52% utilization of a 1.5:1 core gave
# 694 rows by 5,205 sites, a core of 281.07 x 187.38 um and a die of 287.55 x 191.70 um. The
# stage now reports the utilization that results and fails above CORE_UTILIZATION_MAX, the
# share at which placement density and the channels' hold-buffer room were set (runs 002, 003).
export CORE_ROWS = 694
export CORE_SITES = 5205
export CORE_MARGIN_X = 3.24
export CORE_MARGIN_Y = 2.16
export CORE_UTILIZATION_MAX = 55
export MACRO_BAND_WEST = 20
export MACRO_HALO = 2
export HOLD_BUFFERS_PER_INPUT = 5
export HOLD_BUFFER = BUFx2_ASAP7_75t_R
export CHANNEL_DENSITY = 0.6
export CHANNEL_MIN_WIDTH = 10

# Layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5
export RAIL_LAYER = M1
export STRAP_LAYERS = M8 M9

# Taps
export TAP_CELL = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25

# Power grid
export VERTICAL_STRAP_WIDTH = 0.48
export STRAP_PITCH = 5.4
export HORIZONTAL_STRAP_WIDTH = 1.6
export MACRO_STRAP_PITCH = 10

# Scan
export SCAN_CHAINS = 16
export SCAN_EXCLUDE = u_clocking.u_*_reset.*
export SCAN_BAND_HEIGHT = 4
export CSR_GATE_INSTANCE = u_clocking.*
export SCAN_AND_CELL = AND2x2_ASAP7_75t_R
export LOCKUP_CELL = DLLx1_ASAP7_75t_R

# Placement
export PLACE_DENSITY = 0.62
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*

# Corners of the stages after placement; the first is the slow one
export CORNERS = ss ff

# Clock tree
export PORT_BUFFER = BUFx2_ASAP7_75t_R
export CLOCK_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CLOCK_TRUNK_LAYERS = M6-M7
export CLOCK_TRUNK_WIDTH = M6:M7 *1
export CLOCK_TRUNK_SPACING = M6:M7 *2
export MACRO_CLOCK_BUFFER = BUFx16f_ASAP7_75t_L
export MACRO_GROUP_REACH = 20
export MACRO_CLOCK_LEAD = 20
export MACRO_TAP_TRIES = 12
export SETUP_MARGIN = 10
export HOLD_MARGIN = 5

# Routing
# M3 and M6 keep the least: at the fixed outline one M3 and one M6 edge in the middle of the lane
# array ended a track over a larger reserve while the layers had free tracks (run 008).
export ROUTING_LAYER_ADJUSTMENTS = M2 0.1 M3 0.05 M4 0.05 M5 0.1 M6 0.0 M7 0.1
export ROUTE_GATE_SLACK = 20

# Finish
export FILL_CELLS = DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R \
	FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
	DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
