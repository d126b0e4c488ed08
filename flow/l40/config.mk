# Layout settings of the derivative L40 (release 1.6), over flow/config.mk and flow/b0/config.mk
# Only what differs from stepping B0 stands here; make LANES=40 reads this file last, and the
# stages run the scripts of this folder where it has one.

# Floorplan
# The trial netlist (run 028) has 13,106.4 um2 of scan-inserted cells and 19,582.9 um2 of macros,
# and 52% utilization of a 1.5:1 core gives 62,863.9 um2: 758 rows of 0.27 um (204.66 um, rounded
# down) and 5,685 sites of 0.054 um (306.99 um), with B0's margins a die of 313.47 x 208.98 um.
export CORE_ROWS = 758
export CORE_SITES = 5685
export CORE_UTILIZATION_MAX = 55
export TABLE_CENTER_X = 153.495
export CHANNEL_MIN_WIDTH_TRACE = 7

# Clock tree
# The trial tree in B0's LVT buffers put the latest register of clk at 376.6 ps at SS by the
# project's clock check, 275.3 ps of it in seven trunk cells (run 028). The tree is built from
# SLVT buffers, whose Liberty the stages then read at every corner. Every other stage bars SLVT
# cells, so that repair takes none for logic: with them free, the clock stage's repair added
# 1,700 SLVT buffers to data paths.
export CLOCK_CELL_VTS = SLVT
export DONT_USE_CELLS += *_ASAP7_75t_SL
export CLOCK_ROOT_BUFFER = BUFx16f_ASAP7_75t_SL
export CLOCK_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL

# Finish
# The fill beside the SLVT buffers must be of their implant. Only SLVT filler is offered, so that
# no SLVT decap adds leakage.
export FILL_CELLS += FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# Routing
# With B0's reserves, global routing ended one track over at five vertical gcell edges of one
# column at x = 145 um, over the realignment in the middle of the lane array, where the supply via
# stacks leave six vertical tracks (run 029). M3 keeping no reserve cleared them, and detailed
# routing ended with no violation; a placement density of 0.50 instead left one edge over.
export ROUTING_LAYER_ADJUSTMENTS = M2 0.1 M3 0.0 M4 0.0 M5 0.0 M6 0.0 M7 0.0
