# Clocks, port environment, test ports, resets and crossings of every mode after ECO 3,
# whose port gates are the registers gate_q
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The three clocks are unrelated. Paths stay in the analysis, so that every
# crossing keeps the bound that it is given below and an unlisted one shows
# up as a failing path.
set_clock_groups -asynchronous -allow_paths -group clk -group ring_clk -group tck

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs come with a typical view only, so their delays take 10%
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Scan ports: chains 0 to 6 on clk, chain 7 on ring_clk
set core_outside [at_mean_arrival clk]
set core_test_in [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max [expr {$clk_period / 2}] $core_test_in
set_input_delay {*}$core_outside -min 0 $core_test_in
set_output_delay {*}$core_outside -max [expr {$clk_period / 2}] $core_test_out
set_output_delay {*}$core_outside -min 0 $core_test_out

set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max [expr {$ring_period / 2}] [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max [expr {$ring_period / 2}] [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[7]}]

# TAP
set test_outside [at_mean_arrival tck]
set_input_delay {*}$test_outside -max 10000 [get_ports {tms tdi}]
set_input_delay {*}$test_outside -min 0 [get_ports {tms tdi}]

# TDO and TDO_EN are launched on the falling edge of tck, so their budget
# counts from that edge and leaves the block and the chip half a period each.
set_output_delay {*}$test_outside -clock_fall -max 10000 [get_ports {tdo tdo_en}]
set_output_delay {*}$test_outside -clock_fall -min 0 [get_ports {tdo tdo_en}]

# Reset pins
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_input_delay -clock tck 0 [get_ports trst_n]

# An asynchronous path keeps an upper bound and drops its hold check, which
# has no meaning without a common clock
proc bound_async {bound args} {
    set_max_delay $bound -ignore_clock_latency {*}$args
    set_false_path -hold {*}$args
}

# A reset assertion must reach the synchronizer and the port gates within one
# period of the pin's own clock. The synchronizer times the release.
bound_async $clk_period -from [get_ports rst_n]
# Ring reset pin, asynchronous like rst_n
bound_async $ring_period -from [get_ports ring_rst_n]

# The TAP is cleared by trst_n directly. The chip holds TMS high while the
# pin is released, so every TAP flop keeps its reset value at the next tck
# edge and the release may come at any phase.
bound_async 20000 -from [get_ports trst_n]

# Clock-domain crossings. Each one ends at a synchronizer's first stage, or
# is held data that the receiving side uses only once such a synchronizer has
# seen its qualifier, and data and qualifier launch together. Bounding both to
# one core period keeps the data ahead of the qualifier by at least one cycle
# of the receiving clock.
set crossing_bound 1066.7

# Ring request into the core synchronizer
bound_async $crossing_bound -from [get_cells {u_ring.req$*}] -to [get_cells {u_ring.u_port.u_req_sync.stage_q[0]*}]

# Request fields, held by the ring while req is high. The core copies them,
# and reads the read flag, only once the synchronized req has been seen.
bound_async $crossing_bound \
    -from [get_cells {u_ring.req_read$* u_ring.req_space[* u_ring.req_addr[* u_ring.req_data[*}] \
    -to [get_clocks clk]

# Acknowledge into the ring synchronizer
bound_async $crossing_bound -from [get_cells {u_ring.u_port.ack$*}] -to [get_cells {u_ring.u_ack_sync.stage_q[0]*}]

# Armed flag into the ring synchronizer
bound_async $crossing_bound -from [get_cells {u_ring.u_port.armed$*}] -to [get_cells {u_ring.u_armed_sync.stage_q[0]*}]

# Read data, held by the core under ack and taken by the ring only once the
# synchronized ack has been seen
bound_async $crossing_bound -from [get_cells {u_ring.u_port.read_data[*}] -to [get_clocks ring_clk]

# Core reset event into the ring synchronizer
bound_async $crossing_bound -from [get_cells {u_rst_core.gate_q*}] -to [get_cells {u_ring.u_core_reset_sync.stage_q[0]*}]

# Ring reset event into the core synchronizer
bound_async $crossing_bound -from [get_cells {u_rst_ring.gate_q*}] -to [get_cells {u_ring.u_port.u_ring_reset_sync.stage_q[0]*}]

# MBIST start from the TAP into the core synchronizer
bound_async $crossing_bound -from [get_cells {u_tap.ctrl_q[0]*}] -to [get_cells {u_mbist.u_start_sync.stage_q[0]*}]

# MBIST group select, held in the TAP and sampled by the engine only at the
# synchronized start
bound_async $crossing_bound -from [get_cells {u_tap.ctrl_q[1]* u_tap.ctrl_q[2]* u_tap.ctrl_q[3]*}] -to [get_clocks clk]

# MBIST done into the TAP synchronizer
bound_async $crossing_bound -from [get_cells {u_mbist.done_q*}] -to [get_cells {u_tap.u_done_sync.stage_q[0]*}]

# MBIST fail bits, stable once done is set and captured by the TAP only under
# the synchronized done
bound_async $crossing_bound -from [get_cells {u_mbist.fail_dfa_q[* u_mbist.fail_fbuf_q[* u_mbist.fail_rgt_q[*}] -to [get_clocks tck]
