# Placed timing of every mode at the slow corner, with ideal clocks: worst
# and total slack, failing endpoints and the worst paths with their logic
# depth and unit
source [file dirname [info script]]/timing.tcl
set platform $::env(PLATFORM_DIR)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib [concat $::env(TIMING_SLOW_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
read_db $::env(PLACE_DIR)/$::env(TOP)_placed.odb
read_modes
foreach mode {func shift mbist} {
    define_scene ${mode}_SS -mode $mode -liberty [concat $::env(TIMING_SLOW_LIBS) $::env(MACRO_LIBS)]
}
source $platform/setRC.tcl
estimate_parasitics -placement

# Unit of a flat instance name; lanes and banks keep their index
proc unit_of {name} {
    set parts [split [string map {\\ {}} $name] .]
    if {[llength $parts] == 1} { return (top) }
    if {[string match g_* [lindex $parts 0]]} { return [join [lrange $parts 0 1] .] }
    return [lindex $parts 0]
}

# Cells between the start and end of a path. The timer lists its pins from
# the end back to the clock port, so the cells are those after the start
# pin's own.
proc logic_depth {path start} {
    set cells {}
    set seen 0
    foreach pin [lreverse [lrange [$path pins] 1 end]] {
        if {$pin eq $start} { set seen 1 }
        if {!$seen || [$pin is_top_level_port]} continue
        set inst [get_full_name [$pin instance]]
        if {[lindex $cells end] ne $inst} { lappend cells $inst }
    }
    return [expr {max(0, [llength $cells] - 1)}]
}

set count 10
set out [open $::env(PLACED_REPORT) w]
puts $out "Placed timing of $::env(TOP) at SS (0.63 V, 100 C), ideal clocks, placement wires,"
puts $out "5% OCV and the clock uncertainty, with scan flops and clock gates. Slack in ps."
foreach mode {func shift mbist} {
    set scene ${mode}_SS
    set wns [sta::worst_slack -max -scene $scene]
    set tns [sta::total_negative_slack -max -scene $scene]
    set ends [lrange [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
        -sort_by_slack -scenes $scene] 0 [expr {$count - 1}]]
    set failing [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0 -scenes $scene]]
    puts $out ""
    puts $out [format "%s: setup WNS %.1f, TNS %.1f, %d failing endpoints" $mode $wns $tns $failing]
    puts $out [format "  %8s %5s  %-20s %-20s %s" slack depth "start unit" "end unit" "start -> end"]
    foreach end $ends {
        set path [$end path]
        set start_pin [$end startpoint]
        set start [get_full_name $start_pin]
        set finish [get_full_name [$end pin]]
        puts $out [format "  %8.1f %5d  %-20s %-20s %s -> %s" [expr {[$end slack] * 1e12}] [logic_depth $path $start_pin] \
            [unit_of $start] [unit_of $finish] $start $finish]
    }
}
close $out
