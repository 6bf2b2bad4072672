# Worst setup and hold slack through each net that a metal-only ECO rerouted
# and into the given output ports,
# in one mode at one corner, on a routed database with the given parasitics,
# and with FIX_CELLS set the full paths through the fix and from the core
set top $::env(TOP)
set corner $::env(PATHS_CORNER)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
set libs [dict get [dict create SS $::env(TIMING_SLOW_LIBS) FF $::env(TIMING_FAST_LIBS)] $corner]
foreach lib [concat $libs $::env(MACRO_LIBS)] { read_liberty $lib }
read_db $::env(PATHS_DB)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

proc worst {kind net} {
    set paths [find_timing_paths -through [get_nets $net] -path_delay $kind -group_path_count 1]
    if {![llength $paths]} { return "-" }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

set file [open $::env(PATHS_NETS)]
set nets [split [string trim [read $file]] "\n"]
close $file
set report $::env(PATHS_REPORT)
set out [open $report w]
puts $out "# mode $::env(PATHS_MODE) at $corner, [llength $nets] nets, slack in ps"
puts $out [format "%-28s %10s %10s" net setup hold]
foreach net $nets {
    if {[get_nets -quiet $net] eq ""} {
        puts $out [format "%-28s %10s %10s" $net absent absent]
        continue
    }
    puts $out [format "%-28s %10s %10s" $net [worst max $net] [worst min $net]]
}
foreach port $::env(PATHS_PORTS) {
    set setup [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 1]
    set hold [find_timing_paths -to [get_ports $port] -path_delay min -group_path_count 1]
    puts $out [format "%-28s %10s %10s" "port $port" \
        [expr {[llength $setup] ? [format %.1f [get_property [lindex $setup 0] slack]] : "-"}] \
        [expr {[llength $hold] ? [format %.1f [get_property [lindex $hold 0] slack]] : "-"}]]
}
close $out

if {[info exists ::env(FIX_CELLS)] && $::env(FIX_CELLS) ne ""} {
    set cells [get_cells $::env(FIX_CELLS)]
    set outputs [get_pins -of_objects $cells -filter "direction == output"]
    set sources [get_cells {u_mbist.done_q* u_rst_core.port_q* u_rst_core.out_q*}]
    set report $::env(PATHS_FIX_REPORT)
    set out [open $report w]
    puts $out "# paths through [join $::env(FIX_CELLS) {, }], mode $::env(PATHS_MODE) at $corner"
    close $out
    foreach kind {max min} {
        report_checks -path_delay $kind -through $outputs -group_path_count 2 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 >> $report
        report_checks -path_delay $kind -from $sources -through $outputs -group_path_count 3 \
            -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
    }
    # The worst setup path from each core register that the fix reads
    foreach source {u_mbist.done_q* u_rst_core.port_q* u_rst_core.out_q*} {
        set out [open $report a]
        puts $out "# worst max path from $source through the fix"
        close $out
        report_checks -path_delay max -from [get_cells $source] -through $outputs \
            -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
    }
}
