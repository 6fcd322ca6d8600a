source flow/common.tcl
source flow/corners.tcl
source flow/macro_obstructions.tcl
source flow/reroute.tcl
read_corners

# PASSES
# The first pass repairs setup and hold in the repair mode on the routed database (8_drt) and
# writes 8_1_eco. Each pass that the level's make file names besides (ECO_HOLD_MODES) then runs
# in a session of its own (FLOW_ECO_MODE), on the database and extracted parasitics of the pass
# before (FLOW_ECO_START), and writes a database of its own (FLOW_ECO_OUT), since one session
# holds one mode's constraints. A mode's name gives a hold pass in that mode. The name refine
# gives a second repair pass, with slew and capacitance, setup and hold: a whole reroute after
# the first pass moves wires that its repair had timed, and on the top it left 3 setup
# endpoints at -8.9 ps and 56 slew pins where the first pass had read +10.3 ps on the route
# before.
if {[info exists ::env(FLOW_ECO_MODE)]} {
    set eco_pass $::env(FLOW_ECO_MODE)
    set start $::env(FLOW_ECO_START)
    set out $::env(FLOW_ECO_OUT)
} else {
    set eco_pass repair
    set start 8_drt
    set out 8_1_eco
}
set eco_mode [expr {$eco_pass eq "refine" ? "repair" : $eco_pass}]
read_db $results/$start.odb
set_parasitics
read_built_mode $eco_mode
dont_use_cells

# EXTRACTED PARASITICS
# From a session of their own, so that this one keeps the router's patches.
read_spef -corner slow $results/$start.spef
read_spef -corner fast $results/$start.spef

set summary [open $reports/$out.rpt w]
puts $summary "pass $eco_pass, mode $eco_mode"
foreach corner {slow fast} {
    puts $summary "before [slack_line setup max $corner]"
    puts $summary "before [slack_line hold min $corner]"
}

# SETUP AND HOLD FIXES
# placement_signature, changed_cells, destroy_wires, cell_nets and route_violation_nets are
# flow/reroute.tcl's.

# The signal nets of the named cells lose their wires; returns how many nets.
proc destroy_cell_wires {names} {
    set nets [cell_nets $names]
    destroy_wires [dict values $nets]
    return [dict size $nets]
}

# The named nets lose their wires; returns how many had one.
proc destroy_net_wires {names} {
    set block [ord::get_db_block]
    set nets {}
    foreach name $names { lappend nets [$block findNet $name] }
    return [destroy_wires $nets]
}

# Every signal net loses its wires and keeps its guides; returns how many had one.
proc destroy_all_wires {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} { lappend nets $net }
    }
    return [destroy_wires $nets]
}

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
set placed_before [placement_signature]
set lifted [lift_macro_obstructions]
global_route -start_incremental

if {$eco_mode eq "repair"} {
    # PORT BUFFERS
    if {$eco_pass eq "repair"} { buffer_bare_ports }
    if {[info exists eco_repair_design] && $eco_repair_design} {
        repair_design -slew_margin 10 -cap_margin 10
    }
    repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
        -max_buffer_percent 10 -repair_tns 100
} else {
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 10
}
legalize
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/${out}_congestion.rpt
restore_macro_obstructions $lifted
global_connect

# SLEW FIX
# On a level that names a slew file (FLOW_SLEW_ECO, from SLEW_FIX_LEVELS in flow.mk), the first
# pass runs the slew fix (flow/slew_fix.tcl) and refine its check, here before their reroute,
# so that the first pass's whole reroute takes its changes too. Its changed cells count with
# the repair's below, and the nets that it promoted are routed again.
set slew_promoted {}
if {[info exists ::env(FLOW_SLEW_ECO)] && $::env(FLOW_SLEW_ECO) ne "" && $eco_pass in {repair refine}} {
    set slew_inline [expr {$eco_pass eq "repair" ? "fix" : "check"}]
    source flow/slew_fix.tcl
}
set added [expr {[llength [$block getInsts]] - $cells_before}]

# REROUTE
# Only the nets of new, resized or moved cells lose their wires, and the nets named in the
# violations that the route before left, so that the router takes those up from their guides
# afresh. If the router then stops on a pin without an access point (DRT-1231), the loop
# below makes room at that pin's cell.
# Above partial_reroute_cells changed cells, every signal net loses its wires instead and is
# routed again from its guides: on the top, 517 changed cells met DRT-1231 at a different
# untouched flop's scan pin in each of three tries, while the detailed route from guides
# alone never has. The bound is 100 unless the level's make file sets another
# (FLOW_ECO_PARTIAL_CELLS, from $(LEVEL)_ECO_PARTIAL_CELLS in flow.mk).
set partial_reroute_cells 100
if {[info exists ::env(FLOW_ECO_PARTIAL_CELLS)] && $::env(FLOW_ECO_PARTIAL_CELLS) ne ""} {
    set partial_reroute_cells $::env(FLOW_ECO_PARTIAL_CELLS)
}
set touched [changed_cells $placed_before]
puts "eco: [llength $touched] cells added or changed"
set left_nets [route_violation_nets $reports/${start}_violations.rpt]
puts $summary "nets in the violations before [llength $left_nets]"
if {[llength $touched] || [llength $left_nets] || [dict size $slew_promoted]} {
    set whole [expr {[llength $touched] > $partial_reroute_cells}]
    if {$whole} {
        puts "eco: every signal net rerouted from its guides, [destroy_all_wires] nets"
        puts $summary "whole reroute"
    } else {
        puts "eco: [destroy_cell_wires $touched] nets rerouted"
        puts "eco: [destroy_wires [dict values $slew_promoted]] promoted nets rerouted"
        puts "eco: [destroy_net_wires $left_nets] nets in the violations before rerouted: $left_nets"
    }

    # The router can stop with DRT-1231 (a pin without an access point) on a cell that the
    # ECO did not touch; it did so on the top's routed database even with no change at all.
    # The first time a cell's pin fails, that cell's nets lose their wires too and keep their
    # guides, and the router runs again. If the same cell fails again, it gets one free site
    # on each side: the placer moves it (or it stays where it has them), the nets of every cell
    # that moved lose their wires and get new guides, and the router runs again. After three
    # cells have failed, every signal net is rerouted from its guides. The macros keep their
    # real masters for these guides: once the router has run in a session, swapping a macro's
    # master for its copy without obstructions stops the session (map::at).
    # A partial reroute that leaves violations is followed by a whole one, as after three
    # cells with DRT-1231.
    while 1 {
        set cleared {}
        for {set attempt 1} {1} {incr attempt} {
            utl::teeStringBegin
            set failed [catch {
                detailed_route -output_drc $reports/${out}_violations.rpt -droute_end_iter $route_iterations -verbose 1
            } message]
            set output [utl::teeStringEnd]
            if {!$failed} break
            if {$attempt == 8 || ![regexp {Pin (\S+)/[^/\s]+ does not have access point} $output -> name]} {
                error $message
            }
            if {!$whole && [llength $cleared] >= 3} {
                set whole 1
                puts "eco: DRT-1231 at [llength $cleared] cells and at $name, every signal net rerouted from its guides, [destroy_all_wires] nets (attempt $attempt)"
                puts $summary "DRT-1231 at $name, whole reroute"
                continue
            }
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
            if {$inst eq "NULL"} { error "eco: no instance $name after DRT-1231" }
            set name [$inst getName]
            if {$name ni $cleared} {
                lappend cleared $name
                set rerouted [destroy_cell_wires [list $name]]
                puts "eco: DRT-1231 at $name, its $rerouted nets rerouted (attempt $attempt)"
                puts $summary "DRT-1231 at $name, its nets rerouted"
                continue
            }
            set placed_before [placement_signature]
            global_route -start_incremental
            dpl::set_padding_inst $inst 1 1
            legalize
            dpl::set_padding_inst $inst 0 0
            check_placement -verbose
            set moved [changed_cells $placed_before]
            set rerouted [destroy_cell_wires [lsort -unique [concat [list $name] $moved]]]
            global_route -end_incremental
            puts "eco: DRT-1231 at $name again, padded a site each side, [llength $moved] cells moved, $rerouted nets rerouted (attempt $attempt)"
            puts $summary "DRT-1231 at $name again, [llength $moved] cells moved"
        }
        set handle [open $reports/${out}_violations.rpt]
        set violations [regexp -all -line {^violation type} [read $handle]]
        close $handle
        if {$violations == 0 || $whole} break
        set whole 1
        puts "eco: $violations violations after the partial reroute, every signal net rerouted from its guides, [destroy_all_wires] nets"
        puts $summary "partial reroute left $violations violations, whole reroute"
    }
    # As after the detailed route, the database is written with any violations left, and
    # sign-off's drc judges them.
    puts "eco: $violations violations after the reroute"
    puts $summary "route violations $violations"
} else {
    # No reroute: the route's violations stand, and the next pass reads them here.
    file copy -force $reports/${start}_violations.rpt $reports/${out}_violations.rpt
}

# SUMMARY
# Touched nets are timed on estimates here. The final report, after extraction, counts.
foreach corner {slow fast} {
    puts $summary "after [slack_line setup max $corner]"
    puts $summary "after [slack_line hold min $corner]"
}
puts $summary "cells added $added"
close $summary

write_db $results/$out.odb
