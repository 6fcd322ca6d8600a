source flow/common.tcl
source flow/corners.tcl
read_corners
read_db $results/7_grt.odb
set_parasitics
read_built_mode repair

# DETAILED ROUTE
if {![grt::have_routes]} { error "the database holds no global routes" }
detailed_route -output_drc $reports/8_drt_violations.rpt -output_maze $results/8_maze.log \
    -droute_end_iter $route_iterations -drc_report_iter_step 10 -verbose 1

# A routed block keeps no marker, so the router's own list gives the count. The database is
# written even when violations remain, so that the ECO's reroute can take them up and sign-off's
# drc judges the result; make prints the count.
set handle [open $reports/8_drt_violations.rpt]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "detailed route: $violations violations"
if {![design_is_routed]} { error "detailed route left unrouted nets" }

write_db $results/8_drt.odb
