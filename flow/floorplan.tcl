# Floorplan: outline, macros, pins, power grid and scan flops
set platform $::env(PLATFORM_DIR)
set results $::env(FLOOR_DIR)

# Libraries and netlist
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# Die, rows, macros and pin regions from the plan
source $::env(PLAN_TCL)
source $platform/openRoad/make_tracks.tcl

# No rows in the northeast keep-out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap v $keepout { expr {round($v * $dbu)} }] keep_x0 keep_y0 keep_x1 keep_y1
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $keep_y1 || [$box yMax] <= $keep_y0 || [$box xMax] <= $keep_x0} continue
    set site [$row getSite]
    set sites [expr {($keep_x0 - [$box xMin]) / [$site getWidth]}]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# Macros stay where the plan put them, with rows cut a micron clear of them
foreach name $sram_instances {
    [$block findInst $name] setPlacementStatus FIRM
}
cut_rows -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x 1.0 -halo_width_y 1.0

# Power grid
source [file dirname [info script]]/supply.tcl
source [file dirname [info script]]/pdn.tcl

# Pins on M4 at the west and east edges and M5 at the south edge, placed
# after the grid so that no south pin lands on an M5 strap
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# A derivative keeps its reference block's pin order where the build gives it
if {[info exists ::env(PIN_ORDER)]} {
    source [file dirname [info script]]/pin_order.tcl
    source $::env(PIN_ORDER)
    foreach group $pin_order { order_pins {*}$group }
}

# Scan flops in place of the plain ones
source [file dirname [info script]]/scan.tcl
scan_swap $::env(UNSCANNED)

write_db $results/floorplan.odb
write_def $results/floorplan.def
write_verilog $results/floorplan.v
