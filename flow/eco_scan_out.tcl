# Scan-out gates on test_mode. With scan_en timed in shift, its input delay
# and scan_out's output delay take half the period each, which leaves the
# AND from scan_en to scan_out no time at all. test_mode is constant in every
# mode and holds scan_out low in functional use just as well.

# Port at the top of a net's tree of buffers and inverters, with the count of
# inverters on the way
proc tree_port {net} {
    set inverters 0
    for {set step 0} {$step < 64} {incr step} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [list [[lindex $bterms 0] getName] $inverters] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return {} }
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {^(BUF|INV)} $master]} { return {} }
        if {[string match INV* $master]} { incr inverters }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return {}
}

# Nets of test_mode's tree that carry its true value
set tree_nets {}
set queue [list [list [[$block findBTerm test_mode] getNet] 0]]
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverters
    if {$inverters % 2 == 0} { lappend tree_nets $net }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} $master]} {
            lappend queue [list [[$inst findITerm Y] getNet] [expr {$inverters + [string match INV* $master]}]]
        }
    }
}

set moved 0
foreach gate [$block getInsts] {
    if {![string match scan_out_gate_* [$gate getName]]} { continue }
    lassign [$gate getLocation] gx gy
    foreach pin {A B} {
        set iterm [$gate findITerm $pin]
        lassign [tree_port [$iterm getNet]] port inverters
        if {$port ne "scan_en" || $inverters % 2} { continue }
        set best ""
        set best_distance 1e18
        foreach net $tree_nets {
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} { continue }
                lassign [[$load getInst] getLocation] x y
                set distance [expr {abs($x - $gx) + abs($y - $gy)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best $net
                }
            }
        }
        if {$best eq ""} { error "no test_mode net for [$gate getName]" }
        eco_connect [$gate getName] $pin [$best getName]
        incr moved
    }
}
if {$moved != 8} { error "scan-out gates: $moved inputs moved from scan_en to test_mode, not 8" }
puts "scan-out gates: $moved inputs moved from scan_en to test_mode"
