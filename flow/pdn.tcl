# Power grid from the bump array: M1 and M2 rails, M5 to M7 straps, and M8
# and M9 straps that the bumps feed

# Supply nets, and every SRAM's pins by instance name
set block [ord::get_db_block]
foreach {name type} {VDD POWER VSS GROUND} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    $net setSpecial
    $net setSigType $type
}
connect_supplies $sram_instances
set_voltage_domain -power VDD -ground VSS

# Grid shaping: obstructions that cut the straps below M8 out of the
# keep-out, and thin out M5 and M7 over the lane channels to one strap of
# each net in a window at the middle of the channel. They are removed once
# the grid is built. The channels keep the full grid over their last 12 um at
# the north edge, where each DFA's clock buffer sits farthest from the bumps
# (the first routed layouts had their worst drop there).
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
proc to_dbu {box} {
    lmap v $box { expr {round($v * $::dbu)} }
}
set shaping {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7} {
    lappend shaping [odb::dbObstruction_create $block [$tech findLayer $layer] {*}[to_dbu $keepout]]
}
set window 6.0
set full_grid_north 12.0
foreach channel $lane_channels {
    lassign $channel x0 y0 x1 y1
    set y1 [expr {$y1 - $full_grid_north}]
    set middle [expr {($x0 + $x1) / 2}]
    foreach layer {M5 M7} {
        set layer [$tech findLayer $layer]
        lappend shaping [odb::dbObstruction_create $block $layer {*}[to_dbu [list $x0 $y0 [expr {$middle - $window / 2}] $y1]]]
        lappend shaping [odb::dbObstruction_create $block $layer {*}[to_dbu [list [expr {$middle + $window / 2}] $y0 $x1 $y1]]]
    }
}

# Core grid
define_pdn_grid -name core -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 and M9 run north to south, so the net whose bump rows lie farther
# apart gets more strap width there: more M9 straps, and twice the M7
# straps, since M7 is at its widest
set m7_pitch 10.8
foreach net {VDD VSS} start {1.0 6.4} {
    set pitch [expr {$m7_pitch / $strap_count(M7,$net)}]
    add_pdn_stripe -grid core -layer M7 -nets $net -width $strap_width(M7,$net) -pitch $pitch \
        -offset [expr {$start / $strap_count(M7,$net)}]
}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0

# M9 straps under each bump column, VDD to the west and VSS to the east of
# the bump's centre, so that every pad covers the straps of both nets and
# lands on its own net's (offsets are to a strap's centre line). No M9 line
# may be wider than 2 um, so the net with the longer span has several.
# One call takes all of a net's straps, since the grid drops a strap that a
# call of its own puts this close to another of its net.
set first [lindex $m9_columns 0]
foreach net {VDD VSS} {
    set offsets $m9_offsets($net)
    add_pdn_stripe -grid core -layer M9 -nets [lrepeat [llength $offsets] $net] -width $strap_width(M9,$net) \
        -spacing $m9_spacing -pitch $bump_pitch -offset [expr {$first + [lindex $offsets 0]}]
}

# Both nets also have straps midway between the bump columns, where no pad
# lands
set middle [expr {$first + $bump_pitch / 2}]
foreach group $m9_between {
    lassign $group net offset count
    add_pdn_stripe -grid core -layer M9 -nets [lrepeat $count $net] -width $m9_between_width \
        -spacing $m9_spacing -pitch $bump_pitch -offset [expr {$middle + $offset}]
}

# Vias; the cut pitches above M5 keep the via arrays to the deck's spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: their M4 supply pins join the M5 straps above them
set index 0
foreach name $sram_instances {
    set full [[$block findInst $name] getName]
    set pattern "^[regsub -all {[][\\.^$*+?(){}|]} $full {\\&}]\$"
    define_pdn_grid -name sram_$index -macro -instances [list $pattern] -halo 1.0
    add_pdn_connect -grid sram_$index -layers {M4 M5}
    incr index
}

pdngen

foreach obstruction $shaping {
    odb::dbObstruction_destroy $obstruction
}

# Both nets in one piece, bumps to rails
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
