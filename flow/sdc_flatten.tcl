# Self-contained copy of a mode's SDC for the hand-off
#
# The project's SDC sources the sign-off helper for at_mean_arrival, which
# measures the clock tree in the session. A chip team has neither, so we run
# the SDC in a separate interpreter whose SDC commands only print themselves,
# with every variable, expression and proc already evaluated. Each port delay
# then counts from the clock edge with the mean arrival of its clock at this
# corner added (inputs) or subtracted (outputs), which is what the reference
# pin stood for.

namespace eval ::sdc_flatten {
    variable commands {
        create_clock create_generated_clock set_clock_uncertainty set_clock_groups set_clock_latency
        set_timing_derate set_driving_cell set_load set_input_transition set_input_delay set_output_delay
        set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis set_disable_timing
        set_max_transition set_max_capacitance set_max_fanout set_propagated_clock
    }
    variable queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    variable collections {all_inputs all_outputs all_clocks all_registers}
}

# A query prints as itself, in brackets, with its patterns in braces
proc ::sdc_flatten::query {name args} {
    set words [list $name]
    foreach word $args {
        if {[string match -* $word]} { lappend words $word } else { lappend words "{[join $word]}" }
    }
    return "\[[join $words]\]"
}

proc ::sdc_flatten::word {word} {
    if {[regexp {^\[(get|all)_[a-z_]+( .*)?\]$} $word]} { return $word }
    return [list $word]
}

proc ::sdc_flatten::record {name args} {
    variable lines
    variable means
    variable skip

    if {$name in $skip} return

    # Port delays: fold the clock's mean arrival into the value
    set at [lsearch -exact $args -mean_of]
    if {$at >= 0} {
        set clock [lindex $args $at+1]
        set args [lreplace $args $at $at+1]
        if {![dict exists $means $clock]} { error "no mean arrival for clock $clock" }
        set value [lindex $args end-1]
        if {![string is double -strict $value]} { error "$name: no delay value in $args" }
        switch -- $name {
            set_input_delay { set value [expr {$value + [dict get $means $clock]}] }
            set_output_delay { set value [expr {$value - [dict get $means $clock]}] }
            default { error "$name cannot take a mean arrival" }
        }
        lset args end-1 [format %.3f $value]
    }
    lappend lines [join [concat $name [lmap arg $args { word $arg }]]]
}

proc ::sdc_flatten::mean_words {clock} {
    return [list -clock $clock -mean_of $clock]
}

# Run SDC with the clocks' mean arrivals (dict clock -> ps) and return the
# commands as lines, leaving out the commands named in skip
proc ::sdc_flatten::run {sdc clock_means {skip_commands {}}} {
    variable commands
    variable queries
    variable collections
    variable lines {}
    variable means $clock_means
    variable skip $skip_commands

    set child [interp create]
    foreach name $commands { interp alias $child $name {} ::sdc_flatten::record $name }
    foreach name [concat $queries $collections] { interp alias $child $name {} ::sdc_flatten::query $name }
    interp alias $child at_mean_arrival {} ::sdc_flatten::mean_words
    interp alias $child mean_clock_arrival {} dict get $clock_means

    # The helper is what this copy replaces, so it is not read
    $child eval {
        rename source ::sdc_flatten_source
        proc source {path} {
            if {[file tail $path] eq "sdc.tcl" && [file tail [file dirname $path]] eq "signoff"} return
            uplevel 1 [list ::sdc_flatten_source $path]
        }
    }
    $child eval [list source $sdc]
    interp delete $child
    return $lines
}

proc ::sdc_flatten::write {path header lines} {
    set out [open $path w]
    foreach line $header { puts $out "# $line" }
    puts $out ""
    foreach line $lines { puts $out $line }
    close $out
}
