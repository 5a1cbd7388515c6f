# Clock tree adjustments on global-routing parasitics

# Load the adjustment procedures
# The tree builder balances its branches on placement estimates, which routed wires do not bear out. In run r6
# the deepest gated branches (a lane's word gate, three levels below its ICG) came out fastest on global routes,
# at about 288 ps, and the branches padded with delay buffers to meet them came out latest, up to 367 ps at SS.
source flow/clock_adjust/arrival.tcl
source flow/clock_adjust/edit.tcl
source flow/clock_adjust/leaves.tcl
source flow/clock_adjust/balance.tcl
source flow/clock_adjust/report.tcl
