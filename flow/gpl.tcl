source flow/common.tcl
read_stage $results/3_pdn.odb
read_mode func
set_parasitics
dont_use_cells

# PORT BUFFERS
set before_ports [dict create]
foreach inst [[ord::get_db_block] getInsts] { dict set before_ports [$inst getName] 1 }
buffer_ports -buffer_cell BUFx4_ASAP7_75t_[lindex $vt_list 0]

# A hardened level may keep its port buffers at their pins (port_buffers_at_pins), so that the
# wire between a port and its buffer stays short. The top then drives, and is driven through,
# the resistance of its own wires alone, which is what the level's timing views can express:
# with the buffers where placement left them, up to 70 um inside a partition, flat timing read
# the boundary nets about 50 ps slower than the top did on the views. Each buffer takes the
# free place nearest its pin, in the rows within pin_buffer_reach um of it, and is held there
# while the placer runs.
proc free_spot {spans x_min x_max site x width} {
    # Nearest x to x on one row where a cell of the given width overlaps no span, on the site
    # grid, or "" when the row has no room.
    set best ""
    set candidates [list [expr {$x - $width / 2}]]
    foreach span $spans {
        lappend candidates [lindex $span 1] [expr {[lindex $span 0] - $width}]
    }
    foreach cx $candidates {
        set cx [expr {$x_min + int(ceil(double($cx - $x_min) / $site)) * $site}]
        if {$cx < $x_min || $cx + $width > $x_max} continue
        set clear 1
        foreach span $spans {
            if {$cx < [lindex $span 1] && $cx + $width > [lindex $span 0]} { set clear 0; break }
        }
        if {$clear && ($best eq "" || abs($cx + $width / 2 - $x) < abs($best + $width / 2 - $x))} { set best $cx }
    }
    return $best
}

proc pin_port_buffers {before reach} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set reach [expr {round($reach * $micron)}]
    # Rows and the spans already taken on each (taps, end caps, macros).
    set occupied [dict create]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict set occupied $row {}
        lappend rows [list $row [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth]]
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        foreach entry $rows {
            lassign $entry row y0 y1
            if {[$box yMin] < $y1 && [$box yMax] > $y0} {
                dict lappend occupied $row [list [$box xMin] [$box xMax]]
            }
        }
    }
    set placed {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        set pin_box ""
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach bterm [$net getBTerms] {
                set bpin [lindex [$bterm getBPins] 0]
                if {$bpin ne ""} { set pin_box [lindex [$bpin getBoxes] 0] }
            }
        }
        if {$pin_box eq ""} { error "port buffer [$inst getName] has no port" }
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set width [expr {[[$inst getMaster] getWidth] + 2 * [lindex [lindex $rows 0] 5]}]
        set best ""
        foreach entry $rows {
            lassign $entry row y0 y1 x0 x1 site
            set row_y [expr {($y0 + $y1) / 2}]
            if {abs($row_y - $y) > $reach} continue
            set cx [free_spot [dict get $occupied $row] $x0 $x1 $site $x $width]
            if {$cx eq ""} continue
            set cost [expr {abs($cx + $width / 2 - $x) + abs($row_y - $y)}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $row $cx $y0] }
        }
        if {$best eq ""} { error "no free place within reach of the pin of [$inst getName]" }
        lassign $best cost row cx cy
        set site [[$row getSite] getWidth]
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {$cx + $site}] $cy
        $inst setPlacementStatus FIRM
        dict lappend occupied $row [list $cx [expr {$cx + $width}]]
        lappend placed $inst
    }
    puts "port buffers at their pins: [llength $placed]"
    return $placed
}

set pinned {}
if {[info exists port_buffers_at_pins] && $port_buffers_at_pins} {
    set pinned [pin_port_buffers $before_ports $pin_buffer_reach]
}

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
foreach inst $pinned { $inst setPlacementStatus PLACED }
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
