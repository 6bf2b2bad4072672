# Clock arrival at the port registers, SRAM clock pins and clock-pin slew,
# at SS and FF in the functional mode

# Mean of the early and late arrival of the rising clock edge at a clock
# pin, from the timer's own report
proc rise_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    return ""
}

proc worst_slew {pin scene} {
    with_output_to_variable text { report_slews -scenes $scene -digits 3 $pin }
    set worst 0.0
    foreach {-> value} [regexp -all -inline {:([-0-9.]+)} $text] {
        set worst [expr {max($worst, $value)}]
    }
    return $worst
}

# Masters of the SRAMs, which are no sinks of the register tree
proc block_masters {} {
    set names {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock]} { lappend names [$master getName] }
        }
    }
    return $names
}

# Clock pins of the registers that a port group reaches or is driven from
proc port_registers {ports} {
    set clock_pins {}
    foreach port [get_ports $ports] {
        if {[get_property $port direction] eq "input"} {
            set ends [get_fanout -from $port -endpoints_only]
        } else {
            set ends [get_fanin -to $port -startpoints_only]
        }
        foreach end $ends {
            if {[get_property $end is_port]} continue
            set inst [get_cells -of_objects $end]
            if {[get_property $inst ref_name] in [block_masters]} continue
            foreach clock_pin [get_pins -of_objects $inst -filter "is_clock == 1"] {
                dict set clock_pins [get_full_name $clock_pin] $clock_pin
            }
        }
    }
    dict values $clock_pins
}

# Whether a register's clock comes through a clock gate, by the cells that
# drive its clock pin back to the first one that is no buffer
proc behind_gate {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return 0 }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return 0 }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return 1 }
        if {![string match BUF* $master]} { return 0 }
        set iterm [$driver findITerm A]
    }
    return 0
}

proc summary {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    list $mean [lindex $sorted 0] [lindex $sorted end]
}

proc clock_report {path} {
    set out [open $path w]
    set groups {fs {fs_*} vd {vd_*} ring {ring_in* ring_out* ring_id*}}
    set blocks [block_masters]
    foreach scene {func_SS func_FF} {
        puts $out "scene $scene"

        # every rising-edge register of each clock, clock gates and SRAMs
        # aside, and those behind a clock gate apart
        set mean_of {}
        foreach clock {clk ring_clk tck} {
            set arrivals {}
            set gated {}
            set slews {}
            foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
                set inst [get_cells -of_objects $pin]
                set master [get_property $inst ref_name]
                if {$master in $blocks || [string match ICG* $master]} continue
                set time [rise_arrival $pin $scene]
                if {$time eq ""} continue
                lappend arrivals $time
                if {[behind_gate $pin]} { lappend gated $time }
                lappend slews [list [worst_slew $pin $scene] [get_full_name $pin]]
            }
            lassign [summary $arrivals] mean low high
            dict set mean_of $clock $mean
            set worst [lindex [lsort -real -decreasing -index 0 $slews] 0]
            puts $out [format "  %-8s registers %6d  insertion mean %6.1f ps  min %6.1f  max %6.1f  skew %5.1f ps  clock-pin slew max %5.1f ps (%s)" \
                $clock [llength $arrivals] $mean $low $high [expr {$high - $low}] {*}$worst]
            if {[llength $gated]} {
                lassign [summary $gated] mean low high
                puts $out [format "    behind clock gates %6d  insertion mean %6.1f ps  min %6.1f  max %6.1f" \
                    [llength $gated] $mean $low $high]
            }
        }

        # registers on port paths, against their clock's mean
        foreach {group ports} $groups {
            set arrivals {}
            set clock [expr {$group eq "ring" ? "ring_clk" : "clk"}]
            foreach pin [port_registers $ports] {
                set time [rise_arrival $pin $scene]
                if {$time ne ""} { lappend arrivals $time }
            }
            lassign [summary $arrivals] mean low high
            set mean_clock [dict get $mean_of $clock]
            puts $out [format "  port %-5s registers %4d  insertion mean %6.1f ps  min %6.1f  max %6.1f  skew %5.1f ps  from the %s mean %+6.1f to %+6.1f ps" \
                $group [llength $arrivals] $mean $low $high [expr {$high - $low}] $clock \
                [expr {$low - $mean_clock}] [expr {$high - $mean_clock}]]
        }

        # SRAM clock pins, which hang on the register tree
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set pin [get_pins [$inst getName]/clk]
            set time [rise_arrival $pin $scene]
            puts $out [format "  sram  %-36s insertion %6.1f ps  from the clk mean %+6.1f ps  slew %5.1f ps" \
                [get_full_name $pin] $time [expr {$time - [dict get $mean_of clk]}] [worst_slew $pin $scene]]
        }
    }
    close $out
}
