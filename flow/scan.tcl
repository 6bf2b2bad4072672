# Scan: plain flops become SDFH scan flops after the floorplan, and are
# stitched into eight chains by location after a first global placement.
# SDFH has only QN, so each stage of a chain inverts.

# Instances whose name begins with one of the synthesis list's prefixes
# (TAP, synchronizers, reset synchronizers) are never scanned.
proc scan_skipped {name prefixes} {
    set plain [string map {\\ {}} $name]
    foreach prefix $prefixes {
        if {[string match "$prefix.*" $plain]} { return 1 }
    }
    return 0
}

# The clock port behind a register's clock pin, through clock gates and buffers
proc scan_clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc scan_read_skips {path} {
    set prefixes {}
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[llength $line] >= 1} { lappend prefixes [lindex $line 0] }
    }
    close $file
    return $prefixes
}

# Replace every scannable DFFHQN/DFFLQN by its SDFH/SDFL twin, with SE on
# scan_en; SI stays open until the chains are stitched.
proc scan_swap {skip_file} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set prefixes [scan_read_skips $skip_file]
    set scan_en [[$block findBTerm scan_en] getNet]
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_\w+)$} $master -> edge size tail]} continue
        set domain [scan_clock_port [$inst findITerm CLK]]
        if {[scan_skipped [$inst getName] $prefixes] || $domain ni {clk ring_clk}} {
            incr kept
            continue
        }
        set twin [$db findMaster SDF${edge}${size}_${tail}]
        if {$twin eq "NULL"} { error "no scan twin for $master" }

        # odb swaps only between masters with the same pins, so the flop
        # is made anew under its own name
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        set location [$inst getLocation]
        set orient [$inst getOrient]
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        $inst setOrient $orient
        $inst setLocation {*}$location
        foreach {pin net} $pins {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SE] connect $scan_en
        incr swapped
    }
    puts "scan: $swapped flops swapped to scan flops, $kept left plain"
}

# Order one chain's flops as a serpentine through bands of rows, from the
# south edge up, so that each stage's SI wire stays short.
proc scan_order {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# Stitch chains 0 to 6 from the core flops, split into vertical strips of
# equal count, and chain 7 from the ring flops.
proc scan_stitch {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core {}
    set ring {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        switch [scan_clock_port [$inst findITerm CLK]] {
            clk { lappend core $inst }
            ring_clk { lappend ring $inst }
            default { error "scan flop [$inst getName] on no functional clock" }
        }
    }
    if {![llength $core] || ![llength $ring]} { error "scan: no core or no ring flops" }

    # vertical strips of equal count for chains 0 to 6
    set by_x [lmap item [lsort -integer -index 0 [lmap inst $core { list [lindex [$inst getLocation] 0] $inst }]] { lindex $item 1 }]
    set chains {}
    set count [llength $by_x]
    for {set chain 0} {$chain < 7} {incr chain} {
        set first [expr {$chain * $count / 7}]
        set last [expr {($chain + 1) * $count / 7 - 1}]
        lappend chains [lrange $by_x $first $last]
    }
    lappend chains $ring
    set enable_port scan_en
    if {[info exists ::env(SCAN_OUT_ENABLE)]} { set enable_port $::env(SCAN_OUT_ENABLE) }
    set out_enable [[$block findBTerm $enable_port] getNet]

    set index 0
    foreach flops $chains {
        set flops [scan_order $flops [expr {10 * $dbu}]]
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        foreach inst $flops {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $net
            set net [[$inst findITerm QN] getNet]
        }

        # the port's buffer takes the last QN in place of its tie cell
        set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
        set buffer ""
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
        }
        if {$buffer eq ""} { error "scan_out\[$index\] has no driver" }
        set input [$buffer findITerm A]
        set tie_net [$input getNet]
        $input disconnect

        # An AND holds scan_out low in functional mode, as the RTL ties it, so
        # the port never shows an unreset flop or toggles in use. Its enable is
        # scan_en unless the build names test_mode, whose constant value leaves
        # the shift path from scan_en to scan_out out of the port budgets.
        set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$index"]
        $gate setLocation {*}[$buffer getLocation]
        $gate setPlacementStatus PLACED
        set gated [odb::dbNet_create $block "scan_out_gated_$index"]
        [$gate findITerm A] connect $net
        [$gate findITerm B] connect $out_enable
        [$gate findITerm Y] connect $gated
        $input connect $gated
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
            set tie [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }

        puts "scan: chain $index stitched, [llength $flops] flops"
        incr index
    }
}

# What drives an input pin, through buffers and inverters: the port or
# instance name, and the number of inversions on the way
proc scan_source {iterm} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return [list "" $inversions] }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list "port [$bterm getName]" $inversions] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return [list "" $inversions] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set iterm [$inst findITerm A]
        } elseif {[regexp {^(CK)?INV} $master]} {
            set iterm [$inst findITerm A]
            incr inversions
        } else {
            return [list [$inst getName] $inversions]
        }
    }
    return [list "" $inversions]
}

# Record each chain as the netlist now stands, traced back from every SI
# pin and scan_out port: its clock, length, the inversions from scan_in to
# scan_out (one for each SDFH, and any repair inverter), and the flops in
# shift order. The shift simulation reads this file.
proc scan_record {record} {
    set block [ord::get_db_block]
    set next {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        lassign [scan_source [$inst findITerm SI]] source inversions
        if {[dict exists $next $source]} { error "scan: two flops follow $source" }
        dict set next $source [list $inst $inversions]
    }
    set out [open $record w]
    puts $out "# chain, clock, length, inversions from scan_in to scan_out; then the flops from scan_in on"
    for {set index 0} {$index < 8} {incr index} {
        set source "port scan_in\[$index\]"
        set flops {}
        set inversions 0
        while {[dict exists $next $source]} {
            lassign [dict get $next $source] inst extra
            lappend flops $inst
            incr inversions [expr {1 + $extra}]
            set source [$inst getName]
        }
        set driver ""
        foreach iterm [[[$block findBTerm "scan_out\[$index\]"] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        set last ""
        set extra 0
        if {$driver ne ""} {
            set master [[$driver getMaster] getName]
            if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                lassign [scan_source [$driver findITerm A]] last extra
                if {[regexp {^(CK)?INV} $master]} { incr extra }
                if {[string match "scan_out_gate_*" $last]} {
                    # The chain enters the AND on A, or on B where repair
                    # has swapped its inputs; the enable drives the other one
                    set gate [$block findInst $last]
                    set last ""
                    foreach pin {A B} {
                        lassign [scan_source [$gate findITerm $pin]] found more
                        if {$found eq $source || $last eq ""} {
                            set last $found
                            set gate_extra $more
                        }
                    }
                    incr extra $gate_extra
                }
            } else {
                set last [$driver getName]
            }
        }
        if {![llength $flops] || $last ne $source} {
            set what [expr {[$block findInst $last] ne "NULL" ? " ([[[$block findInst $last] getMaster] getName])" : ""}]
            error "scan: chain $index ends on '$last'$what, not on its last flop"
        }
        incr inversions $extra
        set clock [scan_clock_port [[lindex $flops 0] findITerm CLK]]
        puts $out "chain $index $clock [llength $flops] $inversions"
        foreach inst $flops {
            puts $out "  [string map {\\ {}} [$inst getName]]"
        }
    }
    close $out
}
