source flow/common.tcl

foreach lef [concat [cell_lefs] [macro_lefs]] { read_lef $lef }
read_libraries
read_verilog $results/1_synth.v
link_design $design

# CORE SIZE
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set row_height 0.270
set site_width 0.054
if {[info exists die_area] && [llength $die_area] == 4} {
    lassign $die_area x0 y0 x1 y1
    set core [list [expr {$x0 + $core_margin}] [expr {$y0 + $core_margin}] [expr {$x1 - $core_margin}] [expr {$y1 - $core_margin}]]
} else {
    set core_area [expr {($cell_area + $macro_area) / ($utilization / 100.0)}]
    set width [expr {sqrt($core_area / $aspect)}]
    set width [expr {ceil($width / $site_width / 2.0) * 2.0 * $site_width}]
    set height [expr {ceil($core_area / $width / $row_height / 2.0) * 2.0 * $row_height}]
    set die_area [list 0 0 [expr {$width + 2 * $core_margin}] [expr {$height + 2 * $core_margin}]]
    set core [list $core_margin $core_margin [expr {$width + $core_margin}] [expr {$height + $core_margin}]]
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %s" $cell_area $macro_area $die_area]

# DIE AND ROWS
initialize_floorplan -die_area $die_area -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# The starting utilization stays in the database, because the floorplan check sees only
# the cells that placement leaves.
set core_box [$block getCoreArea]
set core_um2 [expr {[ord::dbu_to_microns [$core_box dx]] * [ord::dbu_to_microns [$core_box dy]]}]
set start [expr {100.0 * ($cell_area + $macro_area) / $core_um2}]
odb::dbDoubleProperty_create $block flow_start_utilization $start
puts [format "floorplan: starting utilization %.1f%%" $start]

# SYNTHESIS BUFFERS AND TIES
remove_buffers

set vt [lindex $vt_list 0]
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_$vt/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_$vt/H

# The loads are not placed yet, so the ties are left for global placement to place.
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} { $inst setPlacementStatus NONE }
}

write_db $results/2_1_floorplan.odb
