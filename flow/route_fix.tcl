# ROUTER VIOLATIONS AT THE SUPPLY VIA STACKS
# Sourced by the fill stage on the database it starts from, before the fillers, with the
# report of the violations that its last reroute left. It uses the procedures of
# flow/reroute.tcl.
#
# On the top, every violation that the ECO's reroutes kept between a signal wire and VDD or
# VSS lay on the M3 and M4 pads of the via stacks from the M2 rails to the M5 straps, which
# stand at every rail under each strap pair (a column about 0.3 um wide every 5.4 um). The
# last one was a two-pin net between two cells in neighbouring rows under such a column,
# whose only M3 jog ran beside a VSS pad. Rerouting the net from the same pins gave it back.
#
# So for each such violation, the cell of its signal net that stands nearest the marker moves
# along its row to the nearest free place whose outline keeps route_fix_clearance from the
# marker, the guides are brought up to date, the nets of that cell and of the violations lose
# their wires, and the router runs again. Violations between two signal nets are left to the
# router, and a level with none of either kind passes through untouched.

set route_fix_clearance 0.6
set route_fix_reach 60

# Violations as a list of {type layer nets {x0 y0 x1 y1}}.
proc read_route_violations {path} {
    if {![file exists $path]} { error "route_fix: no violation report $path" }
    set handle [open $path]
    set text [read $handle]
    close $handle
    set found {}
    foreach entry [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
        if {![regexp {^\s*(.*?)\n\s*srcs:(.*?)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} \
                $entry -> type sources x0 y0 x1 y1 layer]} {
            error "route_fix: unparsed violation in $path: $entry"
        }
        set nets {}
        foreach {match name} [regexp -all -inline {net:(\S+)} $sources] { lappend nets $name }
        lappend found [list [string trim $type] $layer $nets [list $x0 $y0 $x1 $y1]]
    }
    return $found
}

# The cells (database objects) that overlap the given row band, as {xmin xmax inst}.
proc row_occupants {ymin ymax} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set box [$inst getBBox]
        if {[$box yMax] <= $ymin || [$box yMin] >= $ymax} continue
        lappend found [list [$box xMin] [$box xMax] $inst]
    }
    return $found
}

# Moves the cell to the nearest free place in its row whose outline keeps the clearance from
# the marker's x range; returns the distance moved in database units.
proc move_off_marker {inst marker} {
    global route_fix_clearance route_fix_reach
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box [$inst getBBox]
    set row NULL
    foreach candidate [$block getRows] {
        set area [$candidate getBBox]
        if {[$area yMin] == [$box yMin] && [$area xMin] <= [$box xMin] && [$area xMax] >= [$box xMax]} {
            set row $candidate
            break
        }
    }
    if {$row eq "NULL"} { error "route_fix: no row under [$inst getName]" }
    set site [[$row getSite] getWidth]
    set area [$row getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set keep_left [expr {round(([lindex $marker 0] - $route_fix_clearance) * $dbu)}]
    set keep_right [expr {round(([lindex $marker 2] + $route_fix_clearance) * $dbu)}]
    set others {}
    foreach entry [row_occupants [$box yMin] [$box yMax]] {
        if {[lindex $entry 2] ne $inst} { lappend others $entry }
    }
    for {set step 1} {$step * $site <= $route_fix_reach * $dbu} {incr step} {
        foreach sign {1 -1} {
            set x [expr {[$box xMin] + $sign * $step * $site}]
            set right [expr {$x + $width}]
            if {$x < [$area xMin] || $right > [$area xMax]} continue
            if {$right > $keep_left && $x < $keep_right} continue
            set free 1
            foreach entry $others {
                if {$right > [lindex $entry 0] && $x < [lindex $entry 1]} { set free 0; break }
            }
            if {!$free} continue
            $inst setLocation [expr {$x - ([$box xMin] - [lindex [$inst getLocation] 0])}] [lindex [$inst getLocation] 1]
            return [expr {$step * $site}]
        }
    }
    error "route_fix: no free place for [$inst getName] within $route_fix_reach um"
}

proc fix_supply_violations {report out_report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set violations [read_route_violations $report]
    puts "route_fix: [llength $violations] violations in $report"
    if {![llength $violations]} return
    set moves {}
    set signal_nets {}
    foreach violation $violations {
        lassign $violation type layer names marker
        set signal {}
        set supply 0
        foreach name $names {
            set net [find_net $name]
            if {[$net isSpecial]} { set supply 1 } else { lappend signal $net }
        }
        foreach net $signal { dict set signal_nets [$net getName] $net }
        if {!$supply || [llength $signal] != 1} continue
        set centre [expr {([lindex $marker 0] + [lindex $marker 2]) / 2.0 * $dbu}]
        set nearest NULL
        foreach iterm [[lindex $signal 0] getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            set distance [expr {max([$box xMin] - $centre, $centre - [$box xMax], 0)}]
            if {$nearest eq "NULL" || $distance < $best} { set nearest $inst; set best $distance }
        }
        if {$nearest eq "NULL"} { error "route_fix: no cell on [[lindex $signal 0] getName]" }
        lappend moves [list $nearest $marker]
    }
    if {![llength $moves]} {
        puts "route_fix: no violation against a supply; the signal nets are routed again"
    }

    # The global router's incremental mode needs the corners and the routing layers that the
    # ECO had, and a level with nothing to fix reads neither.
    read_corners
    set_parasitics
    set lifted [lift_macro_obstructions]
    global_route -start_incremental
    set moved {}
    foreach move $moves {
        lassign $move inst marker
        if {[$inst getName] in $moved} continue
        set distance [move_off_marker $inst $marker]
        lappend moved [$inst getName]
        puts "route_fix: [$inst getName] moved [expr {$distance / double($dbu)}] um along its row, off the marker at [lrange $marker 0 1] um"
    }
    check_placement -verbose
    global_route -end_incremental
    restore_macro_obstructions $lifted
    global_connect

    # The nets of the moved cells and of the violations lose their wires and keep their guides.
    set signal_nets [dict merge $signal_nets [cell_nets $moved]]
    puts "route_fix: [dict size $signal_nets] nets routed again: [dict keys $signal_nets]"
    puts "route_fix: [reroute_nets $signal_nets $out_report] violations after the reroute"
}
