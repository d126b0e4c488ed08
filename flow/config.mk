# Layout settings of brayer_poa, by stage

# Platform
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export MACRO_NAMES = fakeram7_256x256 fakeram_256x128 fakeram_256x64
export SITE = asap7sc7p5t

# Floorplan
export CORE_UTILIZATION = 52
export CORE_ASPECT = 1.5
export CORE_MARGIN_Y = 2.16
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

# Clock tree
export CLOCK_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
