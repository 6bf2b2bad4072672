# Timing of the routed block from the hand-off folder and the kit alone, in
# one mode at one corner. KIT names the ASAP7 platform folder, MODE and CORNER
# the view, and SCRATCH a folder for run-time copies of the kit's
# sequential views.
set handoff [file dirname [file dirname [file normalize [info script]]]]
set mode $::env(MODE)
set corner $::env(CORNER)
set scratch $::env(SCRATCH)
file mkdir $scratch

# An ASAP7 clock gate held open by case analysis (SE in scan shift) must
# still pass its rising edge. The kit's condition on the gate's falling arc
# disables its other arcs in the timer and leaves every register behind it
# untimed, so the sequential views are read from copies without it.
proc mended_copy {path scratch} {
    set in [open $path]
    set lines [split [read $in] \n]
    close $in

    set kept {}
    set mended 0
    set previous ""
    foreach line $lines {
        if {[string first "timing_type : combinational_fall;" $previous] >= 0
            && [string first {when : "(ENA) + (!ENA * SE)";} $line] >= 0} {
            incr mended
        } else {
            lappend kept $line
        }
        set previous $line
    }
    if {!$mended} { error "no clock-gate arc to mend in $path" }

    set copy [file join $scratch [file tail $path]]
    set out [open $copy w]
    puts -nonewline $out [join $kept \n]
    close $out
    return $copy
}

foreach name [dict get $kit_libs $corner] {
    set path [file join $::env(KIT) lib NLDM $name]
    if {[string match *_SEQ_* $name]} { set path [mended_copy $path $scratch] }
    read_liberty $path
}

read_verilog [file join $handoff ${top}_logic.v]
link_design $top
read_spef [file join $handoff ${top}_$corner.spef]
read_sdc [file join $handoff sdc ${top}_${mode}_$corner.sdc]

puts [format "session %s %s setup %.1f hold %.1f" $mode $corner [worst_slack -max] [worst_slack -min]]
