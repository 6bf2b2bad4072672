# Pin order of a reference block: place_pins chooses the slots of each region,
# and the region's pins then take those slots in the reference's order

# Centre of a pin's first shape along its edge
proc pin_position {bterm axis} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {$axis eq "y"} {
        return [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc order_pins {edge names} {
    set block [ord::get_db_block]
    set axis [expr {$edge in {left right} ? "y" : "x"}]
    set bterms {}
    foreach name $names {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "pin order: no port $name" }
        lappend bterms $bterm
    }

    # the slots, as shapes, in ascending order along the edge
    set slots {}
    foreach bterm [lsort -command [list compare_pins $axis] $bterms] {
        set bpin [lindex [$bterm getBPins] 0]
        set shapes {}
        foreach box [$bpin getBoxes] {
            lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lappend slots [list $shapes [$bpin getPlacementStatus]]
    }

    # each pin takes its slot anew
    foreach bterm $bterms slot $slots {
        lassign $slot shapes status
        set bpin [lindex [$bterm getBPins] 0]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        foreach shape $shapes {
            odb::dbBox_create $bpin {*}$shape
        }
        $bpin setPlacementStatus $status
    }
    puts "pin order: [llength $names] pins on the $edge edge in the reference's order"
}

proc compare_pins {axis a b} {
    expr {[pin_position $a $axis] - [pin_position $b $axis]}
}
