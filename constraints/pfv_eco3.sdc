# Crossings that ECO 3 adds to every mode
#
# The core's port gate is a register of its own, and MBIST_STATUS bit 0
# reads it. Its crossings into the other domain's synchronizers are bounded
# in the common constraints of ECO 3.
bound_async $crossing_bound -from [get_cells {u_rst_core.gate_q*}] -to [get_clocks tck]

# Core reset flag into the ring synchronizer, and the ring's answer back
bound_async $crossing_bound -from [get_cells {u_ring.u_port.reset_flag$*}] -to [get_cells {u_ring.u_flag_sync.stage_q[0]*}]
bound_async $crossing_bound -from [get_cells {u_ring.reset_answer$*}] -to [get_cells {u_ring.u_port.u_answer_sync.stage_q[0]*}]
