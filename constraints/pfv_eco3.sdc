# Crossings that ECO 3 adds to every mode
#
# The port gates are now registers of their own, so their crossings into the
# other domain's synchronizers and into the TAP's status start from them.
bound_async $crossing_bound -from [get_cells {u_rst_core.gate_q*}] -to [get_cells {u_ring.u_core_reset_sync.stage_q[0]*}]
bound_async $crossing_bound -from [get_cells {u_rst_ring.gate_q*}] -to [get_cells {u_ring.u_port.u_ring_reset_sync.stage_q[0]*}]
bound_async $crossing_bound -from [get_cells {u_rst_core.gate_q*}] -to [get_clocks tck]

# Core reset flag into the ring synchronizer, and the ring's answer back
bound_async $crossing_bound -from [get_cells {u_ring.u_port.reset_flag$*}] -to [get_cells {u_ring.u_flag_sync.stage_q[0]*}]
bound_async $crossing_bound -from [get_cells {u_ring.reset_answer$*}] -to [get_cells {u_ring.u_port.u_answer_sync.stage_q[0]*}]
