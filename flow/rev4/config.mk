# Layout settings of revision 4 (release 1.6), over flow/config.mk and stepping B0's
# flow/b0/config.mk

# Scan
# Every reset synchronizer stays a plain flip-flop chain, the timed ones too (their instances
# end in _reset_csr or _timed_reset), so that nothing but each second stage reads its first.
export SCAN_EXCLUDE = u_clocking.u_*_reset*.*

# Port buffers
# Placement's repair buffered rst_n, so the port buffers passed over it, and the clock stage's
# repair then took that buffer out and left rst_n on logic, which the sign-off's port buffer rule
# fails. The clock stage takes such buffers off their ports first (flow/9_clock.tcl).
export PORT_BUFFERS_OWN = 1

# Routing
# On revision 4's first layout, with the pin placer's pins, global routing ended one track over at
# one horizontal gcell edge of the lane array's realignment shifter with B0's reserves. Trials of
# global routing alone on its clock tree stage: M2 at 0.05 left one edge over, and M2 at 0.05 with
# M3 at 0.0 (the derivative L40's setting) none. The layouts on B0's pins take the same.
export ROUTING_LAYER_ADJUSTMENTS = M2 0.05 M3 0.0 M4 0.0 M5 0.0 M6 0.0 M7 0.0

# Clock insertion ECO
# On B0's pins the clock tree puts the latest register of clk at 373.0 ps in the clock ECO's terms,
# against B0's 362.8 ps, so the ECO swaps 160 clock cells to SLVT where B0 took 26, and the earlier
# capture clocks leave paths below 0 ps (-7.8 ps at worst on the first layout, a lane key into the
# prefix maximum). The data cells of such paths take their LVT twins (flow/b0/clock_vt.tcl).
export CLOCK_VT_SETUP_REPAIR = 1
