# Views and timing scenes for the stages from the clock tree on

# Technology, cells and SRAMs, with the Liberty of both corners. The SRAMs
# have a typical view only, so the same file serves at SS and at FF, and the
# SDC derates it by 10%.
proc read_views {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
    foreach lib [concat $::env(TIMING_SLOW_LIBS) $::env(TIMING_FAST_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
}

# Each mode's SDC, by its mode name
proc read_modes {} {
    foreach mode {func shift mbist} sdc [list $::env(SDC_FUNC) $::env(SDC_SHIFT) $::env(SDC_MBIST)] {
        read_sdc -mode $mode $sdc
    }
}

# One scene for each mode at each corner, so that repair sees the scan
# chains (shift) and the SRAM test paths (mbist) as sign-off does
proc define_mode_scenes {} {
    read_modes
    foreach mode {func shift mbist} {
        define_scene ${mode}_SS -mode $mode -liberty [concat $::env(TIMING_SLOW_LIBS) $::env(MACRO_LIBS)]
        define_scene ${mode}_FF -mode $mode -liberty [concat $::env(TIMING_FAST_LIBS) $::env(MACRO_LIBS)]
    }
    set_mode func
}

# Behind the tree the SDC is read again, so that the port delays take their
# reference pin from the tree (at_mean_arrival), and every clock propagates
proc read_modes_propagated {} {
    set ::clock_tree_built 1
    read_modes
    foreach mode {func shift mbist} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

# Worst setup and hold slack of every scene, as lines for a summary
proc scene_slacks {} {
    set lines {}
    foreach scene [sta::scenes] {
        set name [$scene name]
        lappend lines "setup_wns_${name}_ps [format %.1f [sta::worst_slack -max -scene $name]]"
        lappend lines "setup_tns_${name}_ps [format %.1f [sta::total_negative_slack -max -scene $name]]"
        lappend lines "hold_wns_${name}_ps [format %.1f [sta::worst_slack -min -scene $name]]"
    }
    return $lines
}
