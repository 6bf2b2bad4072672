# ECO on the routed database: the patch's cells and connections, spare
# cells, placement with every other cell locked, repair of the new logic,
# incremental global and detailed routing of the touched nets, fill, and
# timing on extracted wires at both corners
set platform $::env(PLATFORM_DIR)
set results $::env(ECO_DIR)
set reports $results/reports
file mkdir $reports
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/supply.tcl
source [file dirname [info script]]/clock_report.tcl

read_views
read_db $::env(ECO_START_DB)
define_mode_scenes
read_modes_propagated
source $::env(FLOOR_DIR)/sizes.tcl

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set prefix $::env(ECO_PREFIX)

# Every signal net's pins at the start, so that the nets whose pins change
# can be found at the end whatever step changed them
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
set start_insts [dict create]
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] [$inst getLocation]
}

global_route -start_incremental

# Patch. Names from the netlists keep their brackets escaped in the
# database, as the start cells' names are, or the DEF reads them as buses.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}
proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} { set inst [$::block findInst $name] }
    return $inst
}
proc eco_net {name} {
    if {[odb::dbNet_create $::block $name] eq "NULL"} { error "net $name exists" }
}
proc eco_cell {name master} {
    set m [$::db findMaster $master]
    if {$m eq "NULL"} { error "no master $master" }
    set name [db_name $name]
    if {[odb::dbInst_create $::block $m $name] eq "NULL"} { error "instance $name exists" }
    lappend ::new_cells $name
}
proc eco_iterm {inst pin} {
    set i [find_inst $inst]
    if {$i eq "NULL"} { error "no instance $inst" }
    set iterm [$i findITerm $pin]
    if {$iterm eq "NULL"} { error "no pin $pin on $inst" }
    return $iterm
}
proc eco_connect {inst pin net} {
    set n [$::block findNet $net]
    if {$n eq "NULL"} { error "no net $net" }
    set iterm [eco_iterm $inst $pin]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $n
}
proc eco_clock {inst pin source} {
    lappend ::new_clocks [list [db_name $inst] $pin $source]
}
proc eco_remove {inst} {
    set i [find_inst $inst]
    if {$i eq "NULL"} { error "no instance $inst" }
    lappend ::removed_cells $inst
    $i setDoNotTouch 0
    odb::dbInst_destroy $i
}
proc eco_remove_net {net} {
    set n [$::block findNet $net]
    if {$n eq "NULL"} { error "no net $net" }
    if {[llength [$n getITerms]] || [llength [$n getBTerms]]} { error "net $net still has pins" }
    odb::dbNet_destroy $n
}
set new_cells {}
set new_clocks {}
set removed_cells {}
source $::env(ECO_PATCH)
puts "patch: [llength $new_cells] cells added, [llength $removed_cells] removed"

# Fill gives way: the new cells gather at macro edges and beside the
# wrappers, where a box of cleared fill around each target left too little
# room. The gaps are filled again before the detailed route.
proc is_fill {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}
set removed_fill 0
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        odb::dbInst_destroy $inst
        incr removed_fill
    }
}
puts "fill removed: $removed_fill"

# Placement of the new cells: each at the mean of the pins it connects to,
# clocks aside, in a few rounds so that chains of new cells settle
proc placed_neighbours {inst limit} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
        if {[llength [$net getITerms]] > $limit} { continue }
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || [$peer getPlacementStatus] ni {PLACED LOCKED FIRM COVER}} { continue }
            if {[info exists ::is_new([$peer getName])] && ![info exists ::seeded([$peer getName])]} { continue }
            lappend points [$peer getLocation]
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                set box [$pin getBBox]
                lappend points [list [$box xMin] [$box yMin]]
            }
        }
    }
    return $points
}
foreach name $new_cells { set is_new($name) 1 }
set core [$block getCoreArea]
for {set round 1} {$round <= 30} {incr round} {
    foreach name $new_cells {
        set inst [$block findInst $name]
        set points [placed_neighbours $inst 40]
        if {![llength $points] && $round > 10} { set points [placed_neighbours $inst 100000] }
        if {![llength $points]} { continue }
        set x 0
        set y 0
        foreach p $points { set x [expr {$x + [lindex $p 0]}]; set y [expr {$y + [lindex $p 1]}] }
        set x [expr {max([$core xMin], min([$core xMax] - 2000, round($x / [llength $points])))}]
        set y [expr {max([$core yMin], min([$core yMax] - 300, round($y / [llength $points])))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set seeded($name) 1
    }
}
foreach name $new_cells {
    if {![info exists seeded($name)]} { error "new cell $name has no placed neighbour" }
}

# Spare cells in groups on a grid over the core, clear of the keep-out. A
# grid point on a macro moves to the nearest point outside its halo.
proc clear_of_macros {x y} {
    set margin 3.0
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] / double($::dbu) - $margin}]
        set y0 [expr {[$box yMin] / double($::dbu) - $margin}]
        set x1 [expr {[$box xMax] / double($::dbu) + $margin}]
        set y1 [expr {[$box yMax] / double($::dbu) + $margin}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} { continue }
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
            [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        set best [lindex [lsort -real -index 0 $moves] 0]
        lassign $best distance x y
    }
    return [list $x $y]
}
proc spare_groups {} {
    set groups {}
    set x_min [expr {[$::core xMin] / double($::dbu)}]
    set x_max [expr {[$::core xMax] / double($::dbu)}]
    set y_min [expr {[$::core yMin] / double($::dbu)}]
    set y_max [expr {[$::core yMax] / double($::dbu)}]
    set columns $::env(ECO_SPARE_COLUMNS)
    set rows $::env(ECO_SPARE_ROWS)
    if {!$columns || !$rows} { return {} }
    set step_x [expr {($x_max - $x_min) / $columns}]
    set step_y [expr {($y_max - $y_min) / $rows}]
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$x_min + ($column + 0.5) * $step_x}]
            set y [expr {$y_min + ($row + 0.5) * $step_y}]
            lassign $::keepout kx0 ky0 kx1 ky1
            if {$x > $kx0 - 10 && $y > $ky0 - 10} { continue }
            lassign [clear_of_macros $x $y] x y
            lappend groups [list $row $column $x $y]
        }
    }
    return $groups
}
set spare_cells {}
foreach group [spare_groups] {
    lassign $group row column x y
    set tag ${prefix}_spare_${row}_${column}
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${tag}_tie]
    set low [odb::dbNet_create $block ${tag}_low]
    [$tie findITerm L] connect $low
    lappend spare_cells ${tag}_tie
    set index 0
    foreach master $::env(ECO_SPARE_MASTERS) {
        set name ${tag}_[incr index]
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} { $iterm connect $low }
        }
        lappend spare_cells $name
    }
    set offset 0
    foreach name [concat ${tag}_tie [lrange $spare_cells end-[expr {$index - 1}] end]] {
        set inst [$block findInst $name]
        $inst setLocation [expr {round($x * $dbu) + $offset}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + [[$inst getMaster] getWidth]}]
    }
}
puts "spares: [llength $spare_cells] cells"

# Legal places with every start cell locked. The start cells stay locked
# through repair as well, whose own legalizing would otherwise push
# neighbours of a new buffer aside.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
proc legalize {} {
    detailed_placement -max_displacement {40 10}
}
legalize

# Clocks of the new registers: the leaf net of the nearest register of the
# same source, a port or a clock gate's output
proc clock_root {net} {
    if {[info exists ::roots([$net getName])]} { return $::roots([$net getName]) }
    set root ""
    set current $net
    for {set step 0} {$step < 64} {incr step} {
        set driver ""
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} {
            set bterms [$current getBTerms]
            set root [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : ""}]
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set root "[$inst getName]/[[$driver getMTerm] getName]"
            break
        }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        }
        if {$input eq "" || $input eq "NULL"} { break }
        set current $input
    }
    set ::roots([$net getName]) $root
    return $root
}
foreach entry $new_clocks {
    lassign $entry name pin source
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e18
    foreach other [$block getInsts] {
        if {[info exists is_new([$other getName])]} { continue }
        set clock [$other findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { continue }
        if {![string match *DFF* [[$other getMaster] getName]] && ![string match SDF* [[$other getMaster] getName]]} { continue }
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance >= $best_distance} { continue }
        if {[clock_root [$clock getNet]] ne $source} { continue }
        set best_distance $distance
        set best [$clock getNet]
    }
    if {$best eq ""} { error "no register clocked from $source near $name" }
    [$inst findITerm $pin] connect $best
    puts "clock of $name from [$best getName], [format %.1f [expr {$best_distance / double($dbu)}]] um away"
}

# The constraints name new registers too, so a build that asks for it reads
# the modes again once the patch has made them
if {[info exists ::env(ECO_READ_MODES_AGAIN)]} {
    read_modes_propagated
}

# Repair of the new logic only: start cells and their untouched nets are
# left as they are
set touched_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
        lappend touched_nets $name
    }
}
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]] && ![is_fill $inst]} { lappend held $inst }
}
foreach inst $held { $inst setDoNotTouch 1 }
foreach inst [concat [lmap n $spare_cells {$block findInst $n}]] { $inst setDoNotTouch 1 }
set touched_lookup [dict create]
foreach name $touched_nets { dict set touched_lookup $name 1 }
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $touched_lookup [$net getName]]} { continue }
    if {[$net isDoNotTouch]} { continue }
    $net setDoNotTouch 1
    lappend held_nets $net
}
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/setup_placed.rpt
repair_design
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 10
legalize
foreach net $held_nets { $net setDoNotTouch 0 }
foreach inst $held { $inst setDoNotTouch 0 }
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach name $spare_cells { [$block findInst $name] setDoNotTouch 0 }
check_placement -verbose

# Wires of every net whose pins changed, and of nets of cells that moved
set touched_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
        lappend touched_nets $name
    }
}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_insts $name] && [dict get $start_insts $name] ne [$inst getLocation]} {
        lappend moved $name
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { lappend touched_nets [[$iterm getNet] getName] }
        }
    }
}
set touched_nets [lsort -unique $touched_nets]
foreach name $touched_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "touched nets: [llength $touched_nets], moved start cells: [llength $moved]"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# Fill the gaps again, supplies, and the detailed route
set fill_cells {}
foreach flavour {R L SL} {
    foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${master}_ASAP7_75t_$flavour
    }
}
filler_placement -prefix ${prefix}_FILLER_ $fill_cells
connect_supplies $sram_instances
global_connect
check_placement -verbose
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

connect_supplies $sram_instances
global_connect
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
    }
}
if {$unconnected} { error "$unconnected supply pins are on no net" }
foreach name $spare_cells { [$block findInst $name] setDoNotTouch 1 }

file delete $reports/route_drc_final.rpt
detailed_route -check_only -output_drc $reports/route_drc_final.rpt
if {![file exists $reports/route_drc_final.rpt]} { error "the router wrote no check report" }
set file [open $reports/route_drc_final.rpt]
set text [read $file]
close $file
set violations [regexp -all -line {^\s*violation type} $text]
if {!$violations && [string trim $text] ne ""} { error "no marker read from $reports/route_drc_final.rpt" }

write_db $results/$::env(TOP)_routed.odb
write_def $results/$::env(TOP)_routed.def
write_verilog $results/$::env(TOP)_routed.v

# Record of the change
set out [open $results/eco_cells.txt w]
foreach name $new_cells { puts $out "added $name" }
foreach name $spare_cells { puts $out "spare $name [lindex [[$block findInst $name] getLocation] 0] [lindex [[$block findInst $name] getLocation] 1] [[[$block findInst $name] getMaster] getName]" }
foreach name $removed_cells { puts $out "removed $name" }
foreach name $moved { puts $out "moved $name" }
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
clock_report $reports/clocks.rpt

set out [open $reports/summary.txt w]
foreach line [scene_slacks] { puts $out $line }
puts $out "router_violations $violations"
puts $out "instances [llength [$block getInsts]]"
puts $out "cells_added [llength $new_cells]"
puts $out "cells_removed [llength $removed_cells]"
puts $out "spare_cells [llength $spare_cells]"
puts $out "start_cells_moved [llength $moved]"
puts $out "nets_touched [llength $touched_nets]"
close $out
puts "eco: [llength [$block getInsts]] instances, $violations router violations"
