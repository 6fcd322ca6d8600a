source flow/common.tcl
read_stage $results/3_pdn.odb
read_mode func
set_parasitics
dont_use_cells

# PORT BUFFERS
buffer_ports -buffer_cell BUFx4_ASAP7_75t_[lindex $vt_list 0]

# PLACEMENT
# A level may hold the registers of a unit in a box while the placer runs (place_anchors:
# a name pattern and a box in um, in groups of five), spread over the box on the site grid,
# so that the logic between units takes the side that the floorplan gives it. The anchors
# are released after a first placement, and a second one from the cells' places spreads them
# to the target density, which the first cannot reach round the held cells.
proc anchor_cells {anchors} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set anchored {}
    foreach {pattern x0 y0 x1 y1} $anchors {
        set cells {}
        foreach inst [$block getInsts] {
            if {[string match $pattern [$inst getName]]} { lappend cells [list [$inst getName] $inst] }
        }
        if {![llength $cells]} { error "place_anchors: no cell matches $pattern" }
        set x0 [expr {round($x0 * $micron)}]
        set y0 [expr {round($y0 * $micron)}]
        set x1 [expr {round($x1 * $micron)}]
        set y1 [expr {round($y1 * $micron)}]
        set count [llength $cells]
        set columns [expr {max(1, int(sqrt($count * double($x1 - $x0) / ($y1 - $y0))))}]
        set lines [expr {($count + $columns - 1) / $columns}]
        set index 0
        foreach pair [lsort -index 0 $cells] {
            set inst [lindex $pair 1]
            set x [expr {$x0 + ($x1 - $x0) * ($index % $columns) / $columns}]
            set y [expr {$y0 + ($y1 - $y0) * ($index / $columns) / $lines}]
            $inst setLocation [expr {$x / $site_width * $site_width}] [expr {$y / $row_height * $row_height}]
            $inst setPlacementStatus FIRM
            lappend anchored $inst
            incr index
        }
        puts "anchors: $count cells matching $pattern"
    }
    return $anchored
}

set anchored {}
if {[info exists place_anchors]} { set anchored [anchor_cells $place_anchors] }
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
if {[llength $anchored]} {
    foreach inst $anchored { $inst setPlacementStatus PLACED }
    global_placement -skip_initial_place -timing_driven -density $place_density -pad_left 1 -pad_right 1
}
estimate_parasitics -placement

global_connect
write_db $results/4_gpl.odb

# CONSTRAINT CHECKS
# Stop the flow on an unconstrained endpoint, an unclocked register or a loop.
set checks $reports/4_checks.rpt
check_setup -verbose > $checks
report_checks -unconstrained -path_delay max -group_path_count 5 > $reports/4_unconstrained.rpt
set handle [open $checks]
set found [read $handle]
close $handle
puts $found
if {[regexp -nocase {warning|error} $found]} {
    error "constraint check failed, see $checks"
}

report_worst_slack -max
report_tns
