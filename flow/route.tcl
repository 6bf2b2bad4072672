# Routing: global route with repair, detailed route, fill, supplies, and
# timing on extracted wires at both corners
set platform $::env(PLATFORM_DIR)
set results $::env(ROUTE_DIR)
set reports $results/reports
file mkdir $reports
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/supply.tcl
source [file dirname [info script]]/clock_report.tcl

read_views
read_db $::env(CTS_DIR)/$::env(TOP)_cts.odb
define_mode_scenes
read_modes_propagated
source $::env(FLOOR_DIR)/sizes.tcl

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

# Signals on M2 to M7 and clocks on M4 to M7. M8 and M9 carry only the grid,
# and the keep-out's obstructions hold every wire below M8 out of it.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Global route. It stops the stage if any overflow is left, so that the
# detailed route never starts on a congested plan.
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 100
estimate_parasitics -global_routing
set routed_globally [scene_slacks]

# Repair on global-route parasitics, then the routes of what changed
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 8

# scan_en and test_mode are held by case analysis in every mode, and the
# timer then gives the nets behind them no wire load and no slew, so the
# repair above passes them over while sign-off's extraction reads their full
# slew. Where the build asks for it, they are repaired once more with the
# case analysis lifted, and the modes are then read again.
if {[info exists ::env(REPAIR_CONSTANT_NETS)]} {
    foreach mode {func shift mbist} {
        set_mode $mode
        unset_case_analysis [get_ports {scan_en test_mode}]
    }
    set_mode func
    estimate_parasitics -global_routing
    repair_design
    read_modes_propagated
    estimate_parasitics -global_routing
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
check_placement -verbose

# Decap and filler cells in every gap of the rows, each of the flavour of
# the cells beside it. They go in ahead of the detailed route, which then
# keeps clear of the decaps' M1 shapes.
set fill_cells {}
foreach flavour {R L SL} {
    foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${master}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
connect_supplies $sram_instances
check_placement -verbose

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Supplies: standard cells by their class, SRAMs by instance name. The rules
# for the SRAMs stay in the database, each naming exactly one instance.
connect_supplies $sram_instances
foreach name $sram_instances {
    set full [[$block findInst $name] getName]
    set pattern "^[regsub -all {[][\\.^$*+?(){}|]} $full {\\&}]\$"
    add_global_connection -net VDD -inst_pattern $pattern -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern $pattern -pin_pattern {^VSS$} -ground
}
global_connect
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected} { error "$unconnected supply pins are on no net" }

# Router's own check of the finished wiring. Its report is empty when the
# wiring is clean and otherwise holds a "violation type" line for each marker.
file delete $reports/route_drc_final.rpt
detailed_route -check_only -output_drc $reports/route_drc_final.rpt
if {![file exists $reports/route_drc_final.rpt]} { error "the router wrote no check report" }
set file [open $reports/route_drc_final.rpt]
set text [read $file]
close $file
set violations [regexp -all -line {^\s*violation type} $text]
if {!$violations && [string trim $text] ne ""} { error "no marker read from $reports/route_drc_final.rpt" }

# The database and DEF are written before extraction, which drops the
# router's patches
write_db $results/$::env(TOP)_routed.odb
write_def $results/$::env(TOP)_routed.def
write_verilog $results/$::env(TOP)_routed.v

# Timing on extracted wires. The kit has one set of rules, so both corners
# share the parasitics.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$::env(TOP).spef
read_spef $results/$::env(TOP).spef

report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_clock_skew -digits 1 > $reports/skew.rpt
clock_report $reports/clocks.rpt

set out [open $reports/summary.txt w]
foreach line $routed_globally { puts $out "global_route_$line" }
foreach line [scene_slacks] { puts $out $line }
puts $out "global_route_overflow 0"
puts $out "router_violations $violations"
puts $out "instances [llength [$block getInsts]]"
close $out
puts "routed: [llength [$block getInsts]] instances, $violations router violations"
