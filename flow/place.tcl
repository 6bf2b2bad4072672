# Placement: taps, keep-out, global placement with scan stitching, repair,
# timing at the slow corner and detailed placement
set platform $::env(PLATFORM_DIR)
set results $::env(PLACE_DIR)
set reports $results/reports
file mkdir $reports

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_db $::env(FLOOR_DIR)/floorplan.odb
read_sdc $::env(SDC_FUNC)
source $::env(FLOOR_DIR)/sizes.tcl
source [file dirname [info script]]/supply.tcl
source [file dirname [info script]]/scan.tcl

source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7

# Taps, as the platform places them, in the rows that the floorplan left
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.0 -halo_width_y 1.0
connect_supplies $sram_instances

# The northeast keep-out holds no cell and no signal wire on M1 to M7
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
create_blockage -region $keepout
set keepout_dbu [lmap v $keepout { expr {round($v * $dbu)} }]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout_dbu
}

# First placement, for the chain order
global_placement -density 0.6 -skip_io
scan_stitch

# Placement with the chains, timing driven
global_placement -density 0.6 -skip_io -timing_driven -skip_initial_place

# Spare cells, where the build places them with the layout
set spares {}
if {[info exists ::env(SPARE_PITCH)]} {
    source [file dirname [info script]]/spares.tcl
    set spares [spare_place $keepout]
}

# A buffer on every port that switches. scan_en and test_mode are constant
# under the functional constraints, so buffer_ports passes them over.
buffer_ports
foreach port {scan_en test_mode} {
    insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${port}_port -net_name ${port}_port
}
estimate_parasitics -placement
repair_design

# Timing as synthesis built the logic, before setup repair
report_checks -path_delay max -group_path_count 100 -sort_by_slack -format end > $reports/setup_ends_unrepaired.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/setup_unrepaired.rpt
set unrepaired [list [sta::worst_slack -max] [sta::total_negative_slack -max]]
repair_timing -setup
connect_supplies $sram_instances

# Legal placement, every cell on the grid
detailed_placement
check_placement -verbose
if {[llength $spares]} { spare_report $spares $keepout $results/spares.txt }
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement

# Scan chains as they stand after repair
scan_record $results/scan_chains.txt

# Timing at the slow corner
report_checks -path_delay max -group_path_count 100 -sort_by_slack -format end > $reports/setup_ends.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# An unconstrained endpoint, an unclocked register or a loop stops the flow
check_setup -verbose > $reports/check_setup.rpt
if {[llength $spares]} { spare_filter_check $spares $reports/check_setup.rpt }
if {[file size $reports/check_setup.rpt] > 0} {
    error "check_setup finds faults in the constraints; see $reports/check_setup.rpt"
}
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
report_design_area
set out [open $reports/summary.txt w]
puts $out "setup_wns_before_repair_ps [format %.1f [lindex $unrepaired 0]]"
puts $out "setup_tns_before_repair_ps [format %.1f [lindex $unrepaired 1]]"
puts $out "setup_wns_ps [format %.1f $wns]"
puts $out "setup_tns_ps [format %.1f $tns]"
puts $out "instances [llength [$block getInsts]]"
close $out
puts "placed: setup WNS [format %.1f $wns] ps, TNS [format %.1f $tns] ps"

write_db $results/$::env(TOP)_placed.odb
write_def $results/$::env(TOP)_placed.def
write_verilog $results/$::env(TOP)_placed.v
