# Spare cells placed with the layout: groups of the ECO mix on a grid over the
# core, each with its own tie cell on every input, clear of the keep-out

# A grid point on a macro moves to the nearest point 3 um outside it, so that
# the group stays together
proc spare_clear_of_macros {block x y} {
    set dbu [$block getDbUnitsPerMicron]
    set margin 3.0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] / double($dbu) - $margin}]
        set y0 [expr {[$box yMin] / double($dbu) - $margin}]
        set x1 [expr {[$box xMax] / double($dbu) + $margin}]
        set y1 [expr {[$box yMax] / double($dbu) + $margin}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
            [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
}

# Groups on a grid of columns and rows whose pitch is at most SPARE_PITCH, so
# that a larger core gets more groups. A point within 10 um of the keep-out
# gets no group.
proc spare_place {keepout} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set x_min [expr {[$core xMin] / double($dbu)}]
    set y_min [expr {[$core yMin] / double($dbu)}]
    set width [expr {[$core xMax] / double($dbu) - $x_min}]
    set height [expr {[$core yMax] / double($dbu) - $y_min}]
    lassign $::env(SPARE_PITCH) pitch_x pitch_y
    set columns [expr {int(ceil($width / $pitch_x - 1e-9))}]
    set rows [expr {int(ceil($height / $pitch_y - 1e-9))}]
    set step_x [expr {$width / $columns}]
    set step_y [expr {$height / $rows}]
    lassign $keepout keep_x0 keep_y0
    set prefix $::env(SPARE_PREFIX)
    set vdd [$block findNet VDD]
    set vss [$block findNet VSS]

    set cells {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$x_min + ($column + 0.5) * $step_x}]
            set y [expr {$y_min + ($row + 0.5) * $step_y}]
            if {$x > $keep_x0 - 10 && $y > $keep_y0 - 10} continue
            lassign [spare_clear_of_macros $block $x $y] x y

            # tie cell first, then the group's cells side by side in one row
            set tag ${prefix}_${row}_${column}
            set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${tag}_tie]
            set low [odb::dbNet_create $block ${tag}_low]
            [$tie findITerm L] connect $low
            set group [list $tie]
            set index 0
            foreach master $::env(SPARE_MASTERS) {
                set inst [odb::dbInst_create $block [$db findMaster $master] ${tag}_[incr index]]
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                        $iterm connect $low
                    }
                }
                lappend group $inst
            }
            set offset 0
            foreach inst $group {
                foreach iterm [$inst getITerms] {
                    set type [[$iterm getMTerm] getSigType]
                    if {$type eq "POWER"} { $iterm connect $vdd }
                    if {$type eq "GROUND"} { $iterm connect $vss }
                }
                $inst setLocation [expr {round($x * $dbu) + $offset}] [expr {round($y * $dbu)}]
                $inst setPlacementStatus PLACED
                $inst setDoNotTouch 1
                set offset [expr {$offset + [[$inst getMaster] getWidth]}]
            }
            $low setDoNotTouch 1
            set cells [concat $cells $group]
        }
    }
    puts "spares: $columns x $rows grid, [llength $cells] cells"
    return [lmap inst $cells { $inst getName }]
}

# Each spare after legalization: master and place. The flow stops if a spare
# is gone, not held, has an input off its group's tie net, or lies in the
# keep-out.
proc spare_report {names keepout path} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [lmap v $keepout { expr {round($v * $dbu)} }] keep_x0 keep_y0 keep_x1 keep_y1
    set faults {}
    set out [open $path w]
    puts $out "# spare cell, master, x and y in um after legalization"
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend faults "$name is gone"
            continue
        }
        set tie_net [regsub {_([0-9]+|tie)$} $name {_low}]
        if {![$inst isDoNotTouch]} { lappend faults "$name is not dont-touch" }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne $tie_net} {
                lappend faults "$name/[$mterm getName] is not on $tie_net"
            }
        }
        set box [$inst getBBox]
        if {[$box xMax] > $keep_x0 && [$box xMin] < $keep_x1 && [$box yMax] > $keep_y0 && [$box yMin] < $keep_y1} {
            lappend faults "$name lies in the keep-out"
        }
        lassign [$inst getLocation] x y
        puts $out [format "%s %s %.3f %.3f" $name [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    close $out
    if {[llength $faults]} {
        error "spares: [llength $faults] faults, first: [lindex $faults 0]"
    }
    puts "spares: [llength $names] cells tied, held and clear of the keep-out"
}

# The spare flops' clock pins sit on their tie cell, so the timer counts
# them as unclocked register pins. The report of check_setup is written again
# without them, and stays as it was for anything else.
proc spare_filter_check {names path} {
    set spare [dict create]
    foreach name $names { dict set spare $name 1 }
    set file [open $path]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    set kept {}
    set header ""
    set pins {}
    foreach line [concat $lines [list "end"]] {
        if {[string match "  *" $line]} {
            set inst [file dirname [string trim $line]]
            if {![regexp {unclocked} $header] || ![dict exists $spare $inst]} { lappend pins $line }
            continue
        }
        if {$header ne ""} {
            if {[llength $pins]} {
                lappend kept [regsub {There (are|is) [0-9]+ } $header "There are [llength $pins] "]
                set kept [concat $kept $pins]
            } elseif {![regexp {unclocked} $header]} {
                lappend kept $header
            }
        }
        set header [expr {$line eq "end" ? "" : $line}]
        set pins {}
    }
    set file [open $path w]
    if {[llength $kept]} { puts $file [join $kept \n] }
    close $file
}
