# Hand-off timing of the routed block: one mode at one corner, with the
# hand-off SPEF of that corner
set top $::env(TOP)
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set spef $::env(REPORT_SPEF)
set sdc $::env(REPORT_SDC)
set report $::env(REPORT_FILE)
set conditions [dict create SS "0.63 V, 100 C" FF "0.77 V, 0 C"]
set paths_each 5

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }

# One corner per session, so that no view of the other corner is loaded
set libs [dict get [dict create SS $::env(TIMING_SLOW_LIBS) FF $::env(TIMING_FAST_LIBS)] $corner]
foreach lib [concat $libs $::env(MACRO_LIBS)] { read_liberty $lib }
read_db $::env(ROUTE_DIR)/${top}_routed.odb
read_spef $spef

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The SDC sets these too. They are repeated so that the report holds 5% OCV
# whatever the SDC says; the SRAMs keep the SDC's own 10%.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Worst endpoints of one kind over every path group, as {slack pin}
proc worst_endpoints {kind count} {
    set ends {}
    foreach end [find_timing_paths -path_delay $kind -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        lappend ends [list [get_property $end slack] [get_property $end endpoint]]
    }
    return [lrange [lsort -real -index 0 $ends] 0 [expr {$count - 1}]]
}

proc failing_endpoints {kind} {
    set count 0
    foreach end [find_timing_paths -path_delay $kind -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
        if {[get_property $end slack] < 0} { incr count }
    }
    return $count
}

# Summary
set rows {}
foreach kind {max min} name {setup hold} {
    lappend rows [format "%-6s %12.1f %12.1f %10d" $name \
        [worst_slack -$kind] [total_negative_slack -$kind] [failing_endpoints $kind]]
}

set out [open $report w]
puts $out "Hand-off timing of $top: mode $mode, corner $corner ([dict get $conditions $corner])"
puts $out ""
puts $out "This is the project's report of the routed layout for integration. It is not"
puts $out "a sign-off result: sign-off times every mode and corner in its own run."
puts $out ""
puts $out "Parasitics: [file tail $spef], which the router's extraction wrote from the"
puts $out "routed layout with the kit's rules. The kit has one set, so both corners' files"
puts $out "hold the same parasitics."
puts $out "Constraints: sdc/[file tail $sdc], with every clock propagated through the built tree."
puts $out "OCV: derates of 0.95 early and 1.05 late on cells and nets; the SRAMs, which have a"
puts $out "typical view only, 0.90 and 1.10. Setup includes recovery checks, hold removal checks."
puts $out ""
puts $out [format "%-6s %12s %12s %10s" check "worst (ps)" "TNS (ps)" failing]
foreach row $rows { puts $out $row }
close $out

# Worst paths, the worst one to each of the worst endpoints. The slack bound
# leaves out the paths of other groups that end at the same pin.
foreach kind {max min} name {setup hold} {
    set out [open $report a]
    puts $out "\n$paths_each worst $name paths\n"
    close $out
    foreach end [worst_endpoints $kind $paths_each] {
        report_checks -path_delay $kind -to [lindex $end 1] -group_path_count 1 -endpoint_path_count 1 \
            -slack_max [expr {[lindex $end 0] + 0.05}] -digits 1 >> $report
    }
}

# One line for the table of every mode and corner
set line [open $report.row w]
foreach row $rows { puts $line "$mode $corner $row" }
close $line
