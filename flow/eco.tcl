source flow/common.tcl
source flow/corners.tcl
read_corners
read_db $results/8_drt.odb
set_parasitics
read_built_mode repair
dont_use_cells

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/8_1_eco_before.spef
read_spef -corner slow $results/8_1_eco_before.spef
read_spef -corner fast $results/8_1_eco_before.spef

set before [open $reports/8_1_eco.rpt w]
foreach corner {slow fast} {
    puts $before "before [slack_line setup max $corner]"
    puts $before "before [slack_line hold min $corner]"
}

# SETUP AND HOLD FIXES
proc placement_signature {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $found
}

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
set placed_before [placement_signature]
global_route -start_incremental
repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -max_buffer_percent 10 -repair_tns 100
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/8_1_eco_congestion.rpt
global_connect
set added [expr {[llength [$block getInsts]] - $cells_before}]
puts "eco: $added cells added"

# REROUTE
# A metal-only reroute of the touched nets can stop on pins without access points, so the
# signal wires are rebuilt from the updated guides, which costs one detailed route.
if {[placement_signature] ne $placed_before} {
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    detailed_route -output_drc $reports/8_1_eco_violations.rpt -droute_end_iter $route_iterations -verbose 1
    set handle [open $reports/8_1_eco_violations.rpt]
    set violations [regexp -all -line {^violation type} [read $handle]]
    close $handle
    puts "eco: $violations violations after the reroute"
    if {$violations} { error "the reroute left $violations violations" }
}

foreach corner {slow fast} {
    puts $before "after [slack_line setup max $corner]"
    puts $before "after [slack_line hold min $corner]"
}
puts $before "cells added $added"
close $before

write_db $results/8_1_eco.odb
