# Two copies of the block's abstract side by side in a test top: placement,
# keep-out and pin tracks, in the top's coordinates
set abstract $::env(ABSTRACT_LEF)
set block $::env(ABSTRACT_BLOCK)
set pitch_um $::env(ABSTRACT_PITCH)
set keepout_um $::env(ABSTRACT_KEEPOUT)
set bump_um $::env(ABSTRACT_BUMP_PITCH)
set report $::env(ABSTRACT_REPORT)
set netlist [file rootname $report].v

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_lef $abstract

set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set master [$db findMaster $block]
if {$master eq "NULL"} { error "no macro $block in $abstract" }
set width [$master getWidth]
set height [$master getHeight]
proc dbu {um} { return [expr {round($um * $::dbu)}] }
proc um {value} { return [format %.4f [expr {double($value) / $::dbu}]] }
set pitch [dbu $pitch_um]
set pitch_exact [expr {abs($pitch_um * $dbu - $pitch) < 1e-6}]

# Top with two copies, its rows and the platform's tracks
set out [open $netlist w]
puts $out "module ${block}_pair ();"
puts $out "  $block copy_0 ();"
puts $out "  $block copy_1 ();"
puts $out "endmodule"
close $out
read_verilog $netlist
link_design ${block}_pair
set die_width [expr {[info exists ::env(ABSTRACT_DIE_WIDTH)] ? [dbu $::env(ABSTRACT_DIE_WIDTH)] : $pitch + $width}]
initialize_floorplan -die_area [list 0 0 [um $die_width] [um $height]] \
    -core_area [list 0 0 [um $die_width] [um $height]] -site $::env(ABSTRACT_SITE)
source $::env(ABSTRACT_TRACKS)

set chip_block [ord::get_db_block]
set copies {}
foreach index {0 1} {
    set inst [$chip_block findInst copy_$index]
    $inst setOrient R0
    $inst setLocation [expr {$index * $pitch}] 0
    $inst setPlacementStatus FIRM
    lappend copies $inst
}

set results {}
proc result {name failures detail} {
    lappend ::results [list $name [expr {[llength $failures] ? "FAIL" : "PASS"}] $detail $failures]
}

# Inside the die
set die [$chip_block getDieArea]
set failures {}
foreach inst $copies {
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "[$inst getName] at ([um [$box xMin]], [um [$box yMin]]) reaches past the die"
    }
}
result "inside the die" $failures "die 0 0 [um [$die xMax]] [um [$die yMax]]"

# No overlap
set failures {}
set first [[lindex $copies 0] getBBox]
set second [[lindex $copies 1] getBBox]
if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
    [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
    lappend failures "copy_0 and copy_1 overlap"
}
result "no overlap" $failures "copy width [um $width], pitch [um $pitch]"

# Manufacturing grid. A pitch finer than the database unit is rounded when
# the copy is placed, so it is judged as asked.
set grid [$tech getManufacturingGrid]
set failures {}
if {!$pitch_exact} { lappend failures "copy_1 at $pitch_um um is off the [um $grid] um grid" }
foreach inst $copies {
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { lappend failures "[$inst getName] origin ([um $x], [um $y]) is off the [um $grid] um grid" }
}
result "manufacturing grid" $failures "grid [um $grid] um"

# Row and site grid. The abstract is a block without a site, and the top's
# rows are cut around it, so this is reported and not judged.
set row [lindex [$chip_block getRows] 0]
set site [$row getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
lassign [$row getOrigin] row_x row_y
set failures {}
foreach inst $copies {
    lassign [$inst getLocation] x y
    if {($x - $row_x) % $site_width || ($y - $row_y) % $row_height} {
        lappend failures "[$inst getName] origin ([um $x], [um $y]) is off the site grid"
    }
}
if {$width % $site_width || $height % $row_height} {
    lappend failures "the copy's size is not a whole number of sites and rows"
}
set site_note [list "site [um $site_width] x [um $row_height] um, rows from ([um $row_x], [um $row_y])" $failures]

# Keep-out at the northeast corner of each copy: no obstruction or pin shape
# on any layer below M8
set top_layer [$tech findLayer M8]
set limit [$top_layer getNumber]
set size [dbu $keepout_um]
set shapes {}
foreach box [$master getObstructions] {
    lappend shapes [list OBS $box]
}
foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] { lappend shapes [list "pin [$term getName]" $box] }
    }
}
set failures {}
foreach inst $copies {
    lassign [$inst getLocation] x y
    set keep [list [expr {$x + $width - $size}] [expr {$y + $height - $size}] [expr {$x + $width}] [expr {$y + $height}]]
    foreach shape $shapes {
        lassign $shape kind box
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getNumber] >= $limit} continue
        set x0 [expr {[$box xMin] + $x}]
        set y0 [expr {[$box yMin] + $y}]
        set x1 [expr {[$box xMax] + $x}]
        set y1 [expr {[$box yMax] + $y}]
        if {$x0 < [lindex $keep 2] && [lindex $keep 0] < $x1 && $y0 < [lindex $keep 3] && [lindex $keep 1] < $y1} {
            lappend failures "[$inst getName]: $kind on [$layer getName] ([um $x0] [um $y0] [um $x1] [um $y1]) in the keep-out"
        }
    }
}
set keep0 "[um [expr {$width - $size}]] [um [expr {$height - $size}]] [um $width] [um $height]"
result "keep-out free below M8" $failures "$keepout_um um square at the northeast corner of each copy (copy_0: $keep0)"

# Signal pins on their layer's tracks, across the preferred direction. The
# supply pins are wide straps that the chip reaches through its bumps, so
# they are left out.
proc on_grid {value patterns {bounded 1}} {
    foreach pattern $patterns {
        lassign $pattern origin count step
        set offset [expr {$value - $origin}]
        if {$offset >= 0 && $offset % $step == 0 && (!$bounded || $offset / $step < $count)} { return 1 }
    }
    return 0
}
proc track_patterns {layer} {
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {$grid eq "NULL"} { return {} }
    set patterns {}
    if {[$layer getDirection] eq "HORIZONTAL"} {
        for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} { lappend patterns [$grid getGridPatternY $i] }
    } else {
        for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} { lappend patterns [$grid getGridPatternX $i] }
    }
    return $patterns
}
set failures {}
set checked 0
set pitches {}
set centres {}
foreach inst $copies {
    lassign [$inst getLocation] x y
    foreach term [$master getMTerms] {
        if {[$term getSigType] ne "SIGNAL"} continue
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                set layer [$box getTechLayer]
                set patterns [track_patterns $layer]
                if {![llength $patterns]} {
                    lappend failures "[$inst getName]/[$term getName]: no tracks on [$layer getName]"
                    continue
                }
                if {[$layer getDirection] eq "HORIZONTAL"} {
                    set centre [expr {([$box yMin] + [$box yMax]) / 2 + $y}]
                    set axis y
                } else {
                    set centre [expr {([$box xMin] + [$box xMax]) / 2 + $x}]
                    set axis x
                }
                if {([$box yMin] + [$box yMax]) % 2 || ([$box xMin] + [$box xMax]) % 2} {
                    lappend failures "[$inst getName]/[$term getName]: centre between database units"
                }
                incr checked
                if {![on_grid $centre $patterns]} {
                    lappend failures "[$inst getName]/[$term getName] on [$layer getName]: $axis = [um $centre] is off its tracks"
                }
                if {$inst eq [lindex $copies 0]} {
                    dict set pitches [$layer getName] [list $axis [lindex $patterns 0 2]]
                    lappend centres [list $layer $axis $centre]
                }
            }
        }
    }
}
set tracks_detail "$checked pin shapes, track pitch across the preferred direction:"
dict for {name value} $pitches { append tracks_detail " $name [lindex $value 0] [um [lindex $value 1]] um" }
result "signal pins on tracks" $failures $tracks_detail

# Smallest side-by-side pitch on the bump grid that keeps the second copy's
# pins on track and its origin on the site grid, with the tracks carried on
# past this die
set bump [dbu $bump_um]
set start [expr {(($width + $bump - 1) / $bump) * $bump}]
set pin_pitch ""
set site_pitch ""
for {set candidate $start} {$candidate <= 400 * $bump && ($pin_pitch eq "" || $site_pitch eq "")} {incr candidate $bump} {
    set good 1
    foreach entry $centres {
        lassign $entry layer axis centre
        if {$axis eq "x" && ![on_grid [expr {$centre + $candidate}] [track_patterns $layer] 0]} { set good 0; break }
    }
    if {$good && $pin_pitch eq ""} { set pin_pitch $candidate }
    if {$good && $site_pitch eq "" && ($candidate - $row_x) % $site_width == 0} { set site_pitch $candidate }
}
set out [open $report w]
puts $out "Abstract [file tail $abstract] placed twice in R0 at a pitch of [um $pitch] um"
puts $out ""
foreach entry $results {
    lassign $entry name verdict detail failures
    puts $out [format "%-4s %-24s %s" $verdict $name $detail]
    foreach failure [lrange $failures 0 19] { puts $out "       $failure" }
    if {[llength $failures] > 20} { puts $out "       ... [expr {[llength $failures] - 20}] more" }
}
lassign $site_note detail failures
puts $out [format "%-4s %-24s %s" NOTE "row and site grid" "$detail; not required of a block"]
foreach failure $failures { puts $out "       $failure" }
puts $out ""
puts $out "Smallest pitch on the [um $bump] um bump grid (from [um $start] um):"
puts $out "  signal pins on track:               [expr {$pin_pitch eq "" ? "none up to 400 bumps" : "[um $pin_pitch] um"}]"
puts $out "  signal pins on track and site grid: [expr {$site_pitch eq "" ? "none up to 400 bumps" : "[um $site_pitch] um"}]"
close $out
puts [exec cat $report]

# A finding exits 3, so that a script error (1) stays apart from it
foreach entry $results {
    if {[lindex $entry 1] ne "PASS"} { exit 3 }
}
