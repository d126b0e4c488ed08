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
