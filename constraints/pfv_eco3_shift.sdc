# Scan shift after ECO 3: the tester drives clk and ring_clk at 100 MHz
set clk_period 10000
set ring_period 10000

# Every clock gate open. scan_en is left free, so its input delay of half
# the shift period reaches every SE pin, and both the shift and the capture
# paths are timed.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] pfv_eco3_common.sdc]

# The tester holds every other port at half the shift period
set stream_in [get_ports {fs_valid fs_data[*] fs_bytes[*] fs_sop fs_eop fs_type[*] fs_flow[*] vd_ready}]
set stream_out [get_ports {fs_ready vd_valid vd_match[*] vd_flow[*]}]
set_input_delay {*}$core_outside -max 5000 $stream_in
set_input_delay {*}$core_outside -min 0 $stream_in
set_output_delay {*}$core_outside -max 5000 $stream_out
set_output_delay {*}$core_outside -min 0 $stream_out

set ring_inputs [get_ports {ring_in[*] ring_id[*]}]
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 [get_ports {ring_out[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out[*]}]

source [file join [file dirname [info script]] pfv_eco2.sdc]
source [file join [file dirname [info script]] pfv_eco3.sdc]
