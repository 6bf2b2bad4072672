# Hand-off views of the routed block. With VIEW_CORNER set, the session
# loads that corner alone and writes its Liberty model and SPEF; without it,
# the abstract and the netlists.
set platform $::env(PLATFORM_DIR)
set results $::env(VIEWS_DIR)
set top $::env(TOP)
file mkdir $results

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }

if {[info exists ::env(VIEW_CORNER)]} {
    # One corner per session: with several loaded, the fast model would take
    # the slow clock-to-output
    set corner $::env(VIEW_CORNER)
    set libs [dict get [dict create SS $::env(TIMING_SLOW_LIBS) FF $::env(TIMING_FAST_LIBS)] $corner]
    foreach lib [concat $libs $::env(MACRO_LIBS)] { read_liberty $lib }
    read_db $::env(ROUTE_DIR)/${top}_routed.odb

    # The kit has one set of extraction rules, so both corners' SPEF hold
    # the same parasitics
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $results/${top}_$corner.spef
    read_spef $results/${top}_$corner.spef

    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${top}_$corner -cell_name $top $results/${top}_$corner.lib
} else {
    read_db $::env(ROUTE_DIR)/${top}_routed.odb
    write_abstract_lef -bloat_occupied_layers $results/$top.lef
    write_verilog $results/$top.v

    # Netlist without taps, fill and decap, for timing and simulation
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells $physical $results/${top}_logic.v
}
