# Test top timing, one mode at one corner, flat or with the block's Liberty model
set method $::env(TOP_METHOD)
set mode $::env(TOP_MODE)
set corner $::env(TOP_CORNER)
set instance $::env(TOP_INSTANCE)
set prefix $::env(TOP_OUT)/${method}_${mode}_$corner
set latency_file $::env(TOP_OUT)/latency_${mode}_$corner.txt
set started [clock seconds]

foreach lib $::env(TOP_LIBS) { read_liberty $lib }
if {$method eq "model"} {
    read_liberty $::env(TOP_MODEL_LIB)
} else {
    read_verilog $::env(TOP_BLOCK_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_DESIGN)
if {$method eq "flat"} {
    read_spef -path $instance $::env(TOP_SPEF)
}
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Port table: port direction clock edge register
set ports {}
set table [open $::env(TOP_PORTS)]
while {[gets $table line] >= 0} {
    if {[string match #* $line] || [llength $line] != 5} continue
    lappend ports $line
}
close $table
if {![llength $ports]} { error "empty port table $::env(TOP_PORTS)" }

# Mean clock arrival at the block's rising-edge registers. The chip
# balances its clock to this arrival, so the top's registers get it as
# their latency. A hand-off SDC that folds the arrival into its port delays
# gives it as the minimum input delay of each clock's ports (the budgets'
# minimum is 0), and that figure is used. Otherwise the flat run's own
# measurement is, and the model run takes it from there.
proc mean_arrival {clock instance} {
    set total 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {![string match $instance/* $name]} continue
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            error "no clock arrival at $name"
        }
        set total [expr {$total + ($early + $late) / 2.0}]
        incr count
    }
    if {!$count} { error "no register of $instance on $clock" }
    return [list [expr {$total / $count}] $count]
}

set clocks {}
foreach row $ports {
    lassign $row port direction clock
    if {$direction eq "clock"} { lappend clocks $clock }
}
if {$method eq "flat"} {
    set out [open $latency_file w]
    foreach clock $clocks {
        lassign [mean_arrival $clock $instance] mean count
        puts $out [format "%s %.2f %d" $clock $mean $count]
    }
    close $out
}
set measured {}
set sinks {}
set table [open $latency_file]
while {[gets $table line] >= 0} {
    lassign $line clock mean count
    dict set measured $clock $mean
    dict set sinks $clock $count
}
close $table

set stated {}
set table [open $::env(TOP_BLOCK_SDC)]
while {[gets $table line] >= 0} {
    if {![regexp {^set_input_delay -clock (\S+) -min (\S+) } $line -> clock value]} continue
    if {[dict exists $stated $clock] && abs([dict get $stated $clock] - $value) > 0.001} {
        error "the ports of $clock have different minimum input delays"
    }
    dict set stated $clock $value
}
close $table
set latency {}
foreach clock $clocks {
    if {[dict exists $stated $clock] && [dict get $stated $clock] > 0} {
        dict set latency $clock [dict get $stated $clock]
        dict set source $clock hand-off
    } else {
        dict set latency $clock [dict get $measured $clock]
        dict set source $clock measured
    }
}

# The timer replaces the propagated arrival at a pin that has a latency of
# its own, which the register paths in the report show as an ideal network
# delay
foreach clock $clocks {
    set pins {}
    foreach row $ports {
        lassign $row port direction port_clock edge register
        if {$direction ne "clock" && $port_clock eq $clock} { lappend pins $register/CLK }
    }
    set_clock_latency [dict get $latency $clock] [get_pins $pins]
}

# Worst path through each port, by edge at the port and by check. The pin
# of the top's register that faces the port carries the slack of every path
# through the port, so no path search is needed per port.
proc worst_path {arguments} {
    set worst {}
    foreach path [find_timing_paths {*}$arguments -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} continue
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

set out [open $prefix.paths w]
puts $out "# port direction edge check slack"
set worst_port [dict create max {} min {}]
foreach row $ports {
    lassign $row port direction clock edge register
    if {$direction eq "clock"} continue
    set pin [get_pins $register/[expr {$direction eq "input" ? "QN" : "D"}]]
    foreach transition {rise fall} {
        foreach check {max min} {
            set slack [get_property $pin slack_${check}_$transition]
            if {![string is double -strict $slack] || abs($slack) > 1e20} {
                puts $out "$port $direction $transition $check none"
                continue
            }
            puts $out [format "%s %s %s %s %.2f" $port $direction $transition $check $slack]
            set current [dict get $worst_port $check]
            if {$current eq "" || $slack < [lindex $current 0]} {
                if {$direction eq "input"} {
                    set arguments [list -from [get_pins $register/CLK] -${transition}_through $pin]
                } else {
                    set arguments [list -${transition}_to $pin]
                }
                dict set worst_port $check [list $slack $port $transition [concat $arguments -path_delay $check]]
            }
        }
    }
}
close $out

# Report
set conditions [dict create SS "0.63 V, 100 C" FF "0.77 V, 0 C"]
set report [open $prefix.rpt w]
puts $report "Test top $::env(TOP_DESIGN), $method timing, mode $mode, corner $corner ([dict get $conditions $corner])"
puts $report ""
if {$method eq "flat"} {
    puts $report "The copy is its routed netlist with its SPEF under $instance (read_spef -path)."
} else {
    puts $report "The copy is the Liberty model [file tail $::env(TOP_MODEL_LIB)]."
}
puts $report "Constraints: [file tail $::env(TOP_SDC)], every clock propagated."
puts $report "Top registers are clocked at the mean arrival of the block's rising-edge registers"
puts $report "(set_clock_latency on their clock pins): the figure that the hand-off SDC folds into"
puts $report "its port delays where it gives one, else the flat run's measurement."
puts $report ""
puts $report [format "%-10s %10s %10s %8s  %s" clock "used ps" "flat ps" sinks source]
foreach clock $clocks {
    puts $report [format "%-10s %10.2f %10.2f %8d  %s" $clock [dict get $latency $clock] \
        [dict get $measured $clock] [dict get $sinks $clock] [dict get $source $clock]]
}
set slew 0.0
foreach row $ports {
    lassign $row port direction clock edge register
    if {$direction eq "clock"} continue
    set slew [expr {max($slew, [get_property [get_pins $register/CLK] slew_max_rise])}]
}
puts $report [format "Largest clock slew at a register of the top: %.2f ps" $slew]
puts $report ""
puts $report "Worst slack through the block's ports (ps)"
foreach check {max min} name {setup hold} {
    set current [dict get $worst_port $check]
    if {$current eq ""} {
        puts $report "  $name: no path"
    } else {
        lassign $current slack port transition arguments
        lassign [worst_path $arguments] path_slack from to
        if {$path_slack eq "" || abs($path_slack - $slack) > 0.01} {
            error "the path search through $port reads '$path_slack' where the pin reads $slack"
        }
        puts $report [format "  %-6s %10.2f  %s (%s), %s to %s" $name $slack $port $transition $from $to]
    }
}
close $report

foreach check {max min} name {setup hold} {
    set current [dict get $worst_port $check]
    if {$current eq ""} continue
    lassign $current slack port transition arguments
    set out [open $prefix.rpt a]
    puts $out "\nWorst $name path through a port ($port, $transition)\n"
    close $out
    report_checks {*}$arguments -format full_clock_expanded -digits 2 >> $prefix.rpt
}

# Reset pins, which the block bounds as asynchronous. Flat, the latest
# arrival at the block's pin that still meets the bound is the pin's
# arrival plus the slack, counted from the clock at the launching register,
# since the bound leaves clock latency out. The register's latency is the one
# set above; the clock pin's own arrival property shows the propagated one.
set budgets {}
foreach row $ports {
    lassign $row port direction clock edge register
    if {$port ni {rst_n ring_rst_n trst_n}} continue
    if {$method eq "flat"} {
        set paths [find_timing_paths -from [get_cells $register] -path_delay max]
        if {![llength $paths]} { error "no bound on $port" }
        set pin [get_pins $instance/$port]
        set launch [dict get $latency $clock]
        set arrival [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) - $launch}]
        lappend budgets [format "%s %.2f %.2f" $port [expr {$arrival + [get_property [lindex $paths 0] slack]}] $arrival]
    }
    foreach check {max min} name {setup hold} {
        set out [open $prefix.rpt a]
        puts $out "\nReset pin $port, $name"
        close $out
        if {[llength [find_timing_paths -from [get_cells $register] -path_delay $check]]} {
            report_checks -from [get_cells $register] -path_delay $check -format full_clock_expanded \
                -digits 2 >> $prefix.rpt
        } else {
            set out [open $prefix.rpt a]
            puts $out "no path (false or unconstrained)"
            close $out
        }
    }
}

if {$method eq "flat"} {
    set out [open $prefix.resets w]
    puts $out "# port latest_arrival_at_pin arrival_at_pin"
    foreach line $budgets { puts $out $line }
    close $out
}

# Block-internal paths: every path that starts or ends at a register of the
# top is set false, so what remains starts and ends inside the copy
if {$method eq "flat"} {
    set registers {}
    foreach row $ports {
        lassign $row port direction clock edge register
        if {$direction ne "clock"} { lappend registers $register }
    }
    set_false_path -from [get_cells $registers]
    set_false_path -to [get_cells $registers]
    set out [open $prefix.internal w]
    foreach check {max min} name {setup hold} {
        set found [worst_path [list -path_delay $check]]
        if {$found eq ""} { error "no internal $name path" }
        lassign $found slack from to
        puts $out [format "%s %.2f %s %s" $name $slack $from $to]
    }
    close $out
    set out [open $prefix.rpt a]
    puts $out "\nBlock-internal worst paths (paths that do not cross a port)\n"
    close $out
    foreach check {max min} {
        report_checks -path_delay $check -format full_clock_expanded -digits 2 >> $prefix.rpt
    }
}

puts "$method $mode $corner: [expr {[clock seconds] - $started}] s"
