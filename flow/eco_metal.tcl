# Metal-only ECO on the routed database: spare inputs move from their tie to
# the fix's nets, the loads move to the spare outputs, and only the touched
# nets are routed again. No cell is added, removed, moved or resized.
set platform $::env(PLATFORM_DIR)
set results $::env(ECO_DIR)
set reports $results/reports
file mkdir $reports
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/clock_report.tcl

read_views
read_db $::env(ECO_START_DB)
define_mode_scenes
read_modes_propagated
source $::env(FLOOR_DIR)/sizes.tcl

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

set db [ord::get_db]
set block [ord::get_db_block]

# Every cell's master, place and orientation at the start
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [cell_state $inst]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}
set start_pins [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    dict set start_pins [$net getName] [net_pins $net]
}

global_route -start_incremental

# Edits. Names from the netlist keep their brackets escaped in the database.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}
proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} { set inst [$::block findInst $name] }
    return $inst
}
proc find_net {name} {
    set net [$::block findNet [db_name $name]]
    if {$net eq "NULL"} { set net [$::block findNet $name] }
    return $net
}
proc eco_net {name} {
    if {[odb::dbNet_create $::block $name] eq "NULL"} { error "net $name exists" }
}
# A spare is dont-touch, which the database honours on connections too, so
# the mark comes off for the edit and goes back on after it
proc eco_connect {inst pin net} {
    set n [find_net $net]
    if {$n eq "NULL"} { error "no net $net" }
    set i [find_inst $inst]
    if {$i eq "NULL"} { error "no instance $inst" }
    set iterm [$i findITerm $pin]
    if {$iterm eq "NULL"} { error "no pin $pin on $inst" }
    set touch [$i isDoNotTouch]
    $i setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $n
    $i setDoNotTouch $touch
    lappend ::edited [$i getName]
}
set edited {}
source $::env(ECO_EDITS)
set edited [lsort -unique $edited]
puts "edits: [llength $edited] cells reconnected"

# Nets whose pins changed lose their wires and are routed again
set touched_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
        lappend touched_nets $name
    }
}
foreach name $touched_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "touched nets: [llength $touched_nets] ([join $touched_nets {, }])"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# The base layers are those of the start
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne [cell_state $inst]} {
        lappend changed_cells $name
    }
}
if {[llength $changed_cells] || [llength [$block getInsts]] != [dict size $start_cells]} {
    error "cells changed: [llength $changed_cells] ([lrange $changed_cells 0 9]), [llength [$block getInsts]] against [dict size $start_cells]"
}

file delete $reports/route_drc_final.rpt
detailed_route -check_only -output_drc $reports/route_drc_final.rpt
if {![file exists $reports/route_drc_final.rpt]} { error "the router wrote no check report" }
set file [open $reports/route_drc_final.rpt]
set text [read $file]
close $file
set violations [regexp -all -line {^\s*violation type} $text]
if {!$violations && [string trim $text] ne ""} { error "no marker read from $reports/route_drc_final.rpt" }

check_antennas -report_file $reports/antenna.rpt
set antenna_nets 0
if {[file exists $reports/antenna.rpt]} {
    set file [open $reports/antenna.rpt]
    set antenna_nets [regexp -all -line {^\s*Net:} [read $file]]
    close $file
}

write_db $results/$::env(TOP)_routed.odb
write_def $results/$::env(TOP)_routed.def
write_verilog $results/$::env(TOP)_routed.v

set out [open $results/eco_cells.txt w]
foreach name $edited { puts $out "reconnected $name" }
foreach name $touched_nets { puts $out "net $name" }
close $out

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$::env(TOP).spef
read_spef $results/$::env(TOP).spef
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

set out [open $reports/summary.txt w]
foreach line [scene_slacks] { puts $out $line }
puts $out "router_violations $violations"
puts $out "antenna_nets $antenna_nets"
puts $out "instances [llength [$block getInsts]]"
puts $out "cells_reconnected [llength $edited]"
puts $out "nets_touched [llength $touched_nets]"
close $out
puts "eco: [llength $edited] cells reconnected, $violations router violations, $antenna_nets nets over the antenna ratio"
