# PARTIAL REROUTE ON A ROUTED DATABASE
# Procedures that the ECO and the stages after it share (flow/eco.tcl, flow/slew_fix.tcl,
# flow/route_fix.tcl).

# Each cell's master, location and orientation, by name.
proc placement_signature {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $found
}

# A master's size and pin shapes. Threshold-voltage flavours of a cell share them, so a swap
# between two such masters keeps every wire on its pins.
proc master_footprint {name} {
    global footprints
    if {[info exists footprints($name)]} { return $footprints($name) }
    set master [[ord::get_db] findMaster $name]
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        lappend shapes [$mterm getName]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    set footprints($name) $shapes
    return $shapes
}

# The cells added, resized or moved since a placement signature was taken. A cell that only
# took a master of the same footprint in place is left out.
proc changed_cells {before} {
    set changed {}
    dict for {name entry} [placement_signature] {
        if {![dict exists $before $name]} { lappend changed $name; continue }
        set old [dict get $before $name]
        if {$old eq $entry} continue
        lassign $old old_master old_location old_orient
        lassign $entry new_master new_location new_orient
        if {$old_location eq $new_location && $old_orient eq $new_orient
                && [master_footprint $old_master] eq [master_footprint $new_master]} continue
        lappend changed $name
    }
    return $changed
}

# The given nets (database objects) lose their wires; returns how many had one.
proc destroy_wires {nets} {
    set count 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr count }
    }
    return $count
}

# The signal nets of the named cells, as a dictionary of name and database object.
proc cell_nets {names} {
    set block [ord::get_db_block]
    set nets {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "cell_nets: no instance $name" }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
        }
    }
    return $nets
}

# A net by the name that the router's report or the netlist gives it.
proc find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
    if {$net eq "NULL"} { error "find_net: no net $name" }
    return $net
}

# The signal nets named in a report of the detailed router.
proc route_violation_nets {path} {
    if {![file exists $path]} { error "route_violation_nets: no report $path" }
    set handle [open $path]
    set text [read $handle]
    close $handle
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        set net [find_net $name]
        if {![$net isSpecial]} { lappend nets [$net getName] }
    }
    return [lsort -unique $nets]
}

# The number of violations in a report of the detailed router.
proc violation_count {path} {
    if {![file exists $path]} { error "violation_count: no report $path" }
    set handle [open $path]
    set count [regexp -all -line {^violation type} [read $handle]]
    close $handle
    return $count
}

# The given nets (a dictionary of name and database object) lose their wires and the router
# runs. Where it stops on a pin without an access point (DRT-1231), that cell's nets lose
# their wires too and it runs again; after three such cells, every signal net is routed again
# from its guides, as flow/eco.tcl does. Returns the number of violations left.
proc reroute_nets {nets report} {
    global route_iterations
    set block [ord::get_db_block]
    puts "reroute: [destroy_wires [dict values $nets]] of [dict size $nets] nets lose their wires"
    set cleared {}
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {
            detailed_route -output_drc $report -droute_end_iter $route_iterations -verbose 1
        } message]
        set output [utl::teeStringEnd]
        if {!$failed} break
        if {$attempt == 6 || ![regexp {Pin (\S+)/[^/\s]+ does not have access point} $output -> name]} {
            error $message
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
        if {$inst eq "NULL"} { error "reroute: no instance $name after DRT-1231" }
        if {[llength $cleared] >= 3} {
            set all {}
            foreach net [$block getNets] {
                if {![$net isSpecial]} { lappend all $net }
            }
            puts "reroute: DRT-1231 at [$inst getName] after [llength $cleared] cells, every signal net routed again from its guides, [destroy_wires $all] nets (attempt $attempt)"
            continue
        }
        lappend cleared [$inst getName]
        puts "reroute: DRT-1231 at [$inst getName], [destroy_wires [dict values [cell_nets [list [$inst getName]]]]] of its nets routed again (attempt $attempt)"
    }
    return [violation_count $report]
}
