# Crossings that ECO 2 adds to every mode
#
# The MBIST status shows done only while the core's done and both stages of
# its reset are set, and the TAP reads all three through logic. Each is
# bounded to one core period like the fail bits. The port gate falls two clk
# edges, and the internal reset one, before the engine's registers clear, so
# done reaches the capture register as 0 before any fail bit changes.
bound_async $crossing_bound -from [get_cells {u_mbist.done_q*}] -to [get_clocks tck]
bound_async $crossing_bound -from [get_cells {u_rst_core.port_q* u_rst_core.out_q*}] -to [get_clocks tck]
