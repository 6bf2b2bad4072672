# The mbist mode after ECO 3
set clk_period 1066.7
set ring_period 5000

# Scan enable and the clock gates' test enable off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# March C- drives every SRAM from its test port, so the test selects of the
# engine and of each SRAM wrapper are held at 1 and the mode times only the
# test paths into the macros. Each register keeps only QN, so QN is held at 0.
set_case_analysis 0 [get_pins {u_mbist.test_en_q[0]*/QN u_mbist.test_en_q[1]*/QN u_mbist.test_en_q[2]*/QN}]
# Wrapper test selects, held as the engine's
set_case_analysis 0 [get_pins {g_lane*.u_lane.u_dfa.test_en_q*/QN u_fbuf.g_bank*.u_bank.test_en_q*/QN u_rgt.g_bank*.u_bank.test_en_q*/QN}]

source [file join [file dirname [info script]] pfv_eco3_common.sdc]

# Field stream, west edge
set stream_in [get_ports {fs_valid fs_data[*] fs_bytes[*] fs_sop fs_eop fs_type[*] fs_flow[*]}]
set_input_delay {*}$core_outside -max 480 $stream_in
set_input_delay {*}$core_outside -min 0 $stream_in
set_output_delay {*}$core_outside -max 480 [get_ports fs_ready]
set_output_delay {*}$core_outside -min 0 [get_ports fs_ready]

# Verdict, east edge
set verdict_out [get_ports {vd_valid vd_match[*] vd_flow[*]}]
set_input_delay {*}$core_outside -max 430 [get_ports vd_ready]
set_input_delay {*}$core_outside -min 0 [get_ports vd_ready]
set_output_delay {*}$core_outside -max 430 $verdict_out
set_output_delay {*}$core_outside -min 0 $verdict_out

# Ring, south edge
set ring_inputs [get_ports {ring_in[*] ring_id[*]}]
set_input_delay {*}$ring_outside -max 2500 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2500 [get_ports {ring_out[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out[*]}]

source [file join [file dirname [info script]] pfv_eco2.sdc]
source [file join [file dirname [info script]] pfv_eco3.sdc]
