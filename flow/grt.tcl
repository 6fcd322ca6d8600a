source flow/common.tcl
source flow/corners.tcl
source flow/macro_obstructions.tcl
read_corners
read_db $results/6_cts.odb
set_parasitics
read_built_mode repair
dont_use_cells
set lifted [lift_macro_obstructions]

# HIGH-FANOUT NETS
# The top's scan enable reaches 8,690 flops once the chains are stitched and has no buffer
# tree until repair, so the top repairs slew and capacitance before it routes.
if {[info exists route_repair_first] && $route_repair_first} {
    estimate_parasitics -placement
    repair_design -slew_margin 10 -cap_margin 10
    legalize
}

# GLOBAL ROUTE
# A level can route resistance-aware (route_resistance_aware), so that long nets take the
# upper layers.
set route_options {}
if {[info exists route_resistance_aware] && $route_resistance_aware} { lappend route_options -resistance_aware }
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment
pin_access
global_route -congestion_report_file $reports/7_congestion.rpt -verbose {*}$route_options
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON ROUTED WIRES
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $reports/7_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin \
    -max_buffer_percent 40 -repair_tns 100
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $reports/7_congestion_timing.rpt
check_placement -verbose
global_connect

# GUIDES FROM THE REPAIRED PLACEMENT
# A level whose repairs here move and add many cells can route again from scratch
# (route_fresh_guides), so that its guides start from pin access on the final placement.
# Without it, the top's ECO on the routed database stopped in repair_timing with RSZ-0074.
if {[info exists route_fresh_guides] && $route_fresh_guides} {
    pin_access
    global_route -congestion_report_file $reports/7_congestion_fresh.rpt -verbose {*}$route_options
}

# SUMMARY
estimate_parasitics -global_routing
set summary [open $reports/7_grt.rpt w]
foreach corner {slow fast} {
    puts $summary [slack_line "setup" max $corner]
    puts $summary [tns_line $corner]
    puts $summary [slack_line "hold" min $corner]
}
close $summary
puts [exec cat $reports/7_grt.rpt]

write_guides $results/7_grt.guide
restore_macro_obstructions $lifted
write_db $results/7_grt.odb
