source [file join [file dirname [info script]] keep_registers.tcl]

# Black-box cost for the hardened lane
# keep_hierarchy weighs every instance by its gate count, and a black box
# has none, so the lane is given one. Its value only sets whether tlsrx_top
# itself is kept, which it always is.
setattr -mod -set gate_cost_equivalent 50000 =tlsrx_lane
