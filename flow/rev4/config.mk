# Layout settings of revision 4 (release 1.6), over flow/config.mk and stepping B0's
# flow/b0/config.mk

# Scan
# Every reset synchronizer stays a plain flip-flop chain, the timed ones too (their instances
# end in _reset_csr or _timed_reset), so that nothing but each second stage reads its first.
export SCAN_EXCLUDE = u_clocking.u_*_reset*.*

# Routing
# With B0's reserves, global routing ended one track over at one horizontal gcell edge of the lane
# array's realignment shifter at (133, 122) um. Trials of global routing alone on the clock tree
# stage: M2 at 0.05 left one edge over, and M2 at 0.05 with M3 at 0.0 (the derivative L40's
# setting) none.
export ROUTING_LAYER_ADJUSTMENTS = M2 0.05 M3 0.0 M4 0.0 M5 0.0 M6 0.0 M7 0.0

# Clock insertion ECO
# The clock tree put the latest register of clk at 368.9 ps in the clock ECO's terms, against B0's
# 362.8 ps, so B0's ECO swapped 141 clock cells to SLVT where B0 took 26. That made the capture
# clock of a prefix-maximum register 16 ps earlier and left its path from a lane key at -7.8 ps;
# the data cells of such paths take their LVT twins (flow/b0/clock_vt.tcl).
export CLOCK_VT_SETUP_REPAIR = 1
