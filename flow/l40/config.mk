# Layout settings of the derivative L40 (release 1.6), over flow/config.mk and flow/b0/config.mk
# Only what differs from stepping B0 stands here; make LANES=40 reads this file last, and the
# stages run the scripts of this folder where it has one.

# Floorplan
# The outline is fixed at the RTL freeze (RTL of commit 9ec7dbc): the frozen scan-inserted netlist has
# 13,182.4 um2 of cells and 19,582.9 um2 of macros, and 52% utilization of a 1.5:1 core needs
# 63,010.2 um2, 204.96 um high. Whole rows and sites, rounded down: 759 rows of 0.27 um and 5,692
# sites of 0.054 um, a core of 307.37 x 204.93 um (52.02%), and with B0's margins a die of
# 313.85 x 209.25 um (65,673 um2). The trial outline of runs 028 and 029 had 758 rows and 5,685 sites.
export CORE_ROWS = 759
export CORE_SITES = 5692
export CORE_UTILIZATION_MAX = 55
export TABLE_CENTER_X = 153.684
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
# The buffers that drive the sink clusters are LVT. In run 029's all-SLVT tree the standard cells
# leaked 66.75 uW at TT; at the clock stage LVT cluster drivers took the tree's SLVT buffers from
# 1,149 to 442 and the leakage from 73.1 to 48.0 uW, for 9 ps more insertion (trial, 326.9 ps by
# the clock check on placement estimates).
export CLOCK_TREE_OPTIONS = -sink_clustering_buffer {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Finish
# The fill beside the SLVT buffers must be of their implant. Only SLVT filler is offered, so that
# no SLVT decap adds leakage.
export FILL_CELLS += FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# Routing
# With B0's reserves, global routing ended one track over at five vertical gcell edges of one
# column at x = 145 um, over the realignment in the middle of the lane array, where the supply via
# stacks leave six vertical tracks (run 029). M3 keeping no reserve cleared them, and detailed
# routing ended with no violation; a placement density of 0.50 instead left one edge over. On the
# frozen outline one horizontal edge of the lane array at (50, 108) um ended one track over, and M2
# at 0.05 cleared it (run 030); with M3 back at 0.05 as well the edge stayed over.
export ROUTING_LAYER_ADJUSTMENTS = M2 0.05 M3 0.0 M4 0.0 M5 0.0 M6 0.0 M7 0.0

# Scan
# Every reset synchronizer stays a plain flip-flop chain, the timed ones too (their instances
# end in _reset_csr or _timed_reset), so that nothing but each second stage reads its first.
export SCAN_EXCLUDE = u_clocking.u_*_reset*.*
