# Worst setup and hold paths through the ECO's logic, in one mode at one
# corner, on the ECO's routed database with the given parasitics
set top $::env(TOP)
set corner $::env(PATHS_CORNER)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
set libs [dict get [dict create SS $::env(TIMING_SLOW_LIBS) FF $::env(TIMING_FAST_LIBS)] $corner]
foreach lib [concat $libs $::env(MACRO_LIBS)] { read_liberty $lib }
read_db $::env(ECO_ROUTE_DIR)/${top}_routed.odb
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

# New cells of the patch and the new registers
set cells [get_cells -quiet eco1_cell_*]
set registers [get_cells -quiet *checker_q*]
if {![llength $cells] || ![llength $registers]} { error "no ECO cells in the design" }
set report $::env(PATHS_REPORT)
set out [open $report w]
puts $out "ECO paths, mode $::env(PATHS_MODE) at $corner: [llength $cells] patch cells, [llength $registers] new registers"
close $out
foreach kind {max min} {
    report_checks -path_delay $kind -through [get_pins -of_objects $cells -filter "direction == output"] \
        -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
    report_checks -path_delay $kind -to $registers -group_path_count 2 -digits 1 >> $report
    report_checks -path_delay $kind -from $registers -group_path_count 2 -digits 1 >> $report
}
