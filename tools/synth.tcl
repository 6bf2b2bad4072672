# Synthesis of the block for the slow corner, run by gatesyn
set out $env(SYNTH_OUT)
set threads $env(THREADS)
file mkdir $out

set_thread_count $threads

# Libraries: standard cells of each Vt flavour first, macros last
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
foreach lef $env(SYNTH_LEFS) {
    read_lef $lef
}

# Cells that must not appear: the platform's congestion list, flops and
# latches without a scan twin, scan flops and clock gates (the scan step
# swaps and the RTL instantiates them). DFFASRHQNx1 stays allowed because
# the TAP and the reset synchronizers need an asynchronous clear; neither
# is scanned.
set_dont_use $env(SYNTH_DONT_USE)

# Registers stay as written, so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The netlist for layout is flat, since the constraints name flat cells. A
# second run keeps every module, with logic optimised across the borders,
# only to count cells by unit.
set units [expr {$env(SYNTH_HIERARCHY) eq "units"}]
if {$units} {
    set_keep_hierarchy -all -across
}

# Design
read_rtl -top $env(SYNTH_TOP) -ignore_assertions {*}$env(SYNTH_RTL)
link_design
read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(SYNTH_SDC)

# Instances of the modules that scan leaves out, found where the modules
# are kept, under the flat netlist's names
if {$units} {
    set skip [open $env(SCAN_SKIP_LIST) w]
    foreach module $env(SCAN_SKIP_MODULES) {
        foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ ${module}*"] {
            puts $skip "[string map {/ .} [get_full_name $cell]] $module"
        }
    }
    close $skip
}

if {$units} {
    synthesize -effort $env(SYNTH_EFFORT)
} else {
    synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages
}

if {$units} {
    report_cell_usage > $out/cells_by_module.rpt
    write_netlist -flat -paths $out/$env(SYNTH_TOP).v
    exit 0
}

# Results
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/$env(SYNTH_TOP).v
