# Clock tree, SRAM clocks on the register tree, repair at both corners and
# legal placement
set platform $::env(PLATFORM_DIR)
set results $::env(CTS_DIR)
set reports $results/reports
file mkdir $reports
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/supply.tcl
source [file dirname [info script]]/clock_report.tcl

read_views
read_db $::env(PLACE_DIR)/$::env(TOP)_placed.odb
define_mode_scenes
source $::env(FLOOR_DIR)/sizes.tcl

source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7

# The tree is routed on M4 to M7, mostly M5, where the platform's single
# clock figure (51 ohm/um) is more than twice the real one
set_wire_rc -clock -layer M5

# SRAM clock pins off the net while the tree is built. Left on, they get a
# macro tree of their own that arrives far from the registers' and costs
# hold buffers on every SRAM input and output.
set block [ord::get_db_block]
set sram_clock_nets {}
foreach name $sram_instances {
    set pin [[$block findInst $name] findITerm clk]
    dict set sram_clock_nets $name [[$pin getNet] getName]
    $pin disconnect
}

# A tree of BUFx12f cells. Skew is bounded, so that the registers at the
# ports stay near the mean that their budgets count from. The slew aim at
# SS leaves room for the specification's 60 ps at the typical corner.
set tree_buffer BUFx12f_ASAP7_75t_SL
clock_tree_synthesis -root_buf $tree_buffer -buf_list [list $tree_buffer BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL] \
    -max_skew 25 -max_slew 55 -no_inverters
report_cts -out_file $reports/cts.rpt

# Whether a tree buffer drives registers straight, with nothing but tree
# buffers between it and the clock port: a leaf of the ungated register tree
proc ungated_leaf {inst port} {
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    if {$output eq "" || $output eq "NULL"} { return 0 }
    set registers 0
    foreach load [$output getITerms] {
        set master [[$load getInst] getMaster]
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK" && [string match *DF* [$master getName]]} {
            incr registers
        }
    }
    if {!$registers} { return 0 }
    set net [[$inst findITerm A] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { return 1 }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Each SRAM gets a buffer of its own at its clock pin, a twin of the
# nearest leaf buffer of the ungated register tree on the same input net, so
# that the SRAM is clocked with the registers around it and no leaf net
# takes a long branch to a macro edge
set leaves {}
foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]] && [ungated_leaf $inst clk]} {
        lappend leaves $inst
    }
}
if {![llength $leaves]} { error "no leaf of the clk tree found for the SRAMs" }
set dbu [$block getDbUnitsPerMicron]
set hookups [open $reports/sram_clocks.txt w]
set index 0
foreach name $sram_instances {
    if {[dict get $sram_clock_nets $name] ne "clk"} { error "SRAM $name was not clocked by clk" }
    set pin [[$block findInst $name] findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set buffer [odb::dbInst_create $block [$best getMaster] sram_clock_buffer_$index]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    puts $hookups "$name sram_clock_buffer_$index twin of [$best getName] ([[$best getMaster] getName]), [format %.1f [expr {$best_distance / double($dbu)}]] um away"
    incr index
}
close $hookups
connect_supplies $sram_instances
detailed_placement

# Port budgets now count from the tree's mean arrival
read_modes_propagated
estimate_parasitics -placement

# Slew, capacitance and fanout, then setup at SS and hold at both corners.
# The hold margin covers the step from estimated to extracted wires.
repair_design
set built [scene_slacks]
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 10
connect_supplies $sram_instances

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
report_clock_skew -digits 1 > $reports/skew.rpt
clock_report $reports/clocks.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -scenes {func_FF shift_FF mbist_FF} -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
set hold_cells 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} { incr hold_cells }
}
set out [open $reports/summary.txt w]
foreach line $built { puts $out "built_$line" }
foreach line [scene_slacks] { puts $out $line }
puts $out "hold_buffers $hold_cells"
puts $out "instances [llength [$block getInsts]]"
close $out

write_db $results/$::env(TOP)_cts.odb
write_def $results/$::env(TOP)_cts.def
