source flow/common.tcl
source flow/corners.tcl
source flow/macro_obstructions.tcl
source flow/reroute.tcl
source flow/route_fix.tcl
# The database of the ECO's last pass, or of the slew fix after it (FLOW_FILL_START, set by
# the make file)
set start $::env(FLOW_FILL_START)
read_db $results/$start.odb

# ROUTER VIOLATIONS LEFT BY THE LAST REROUTE (flow/route_fix.tcl)
fix_supply_violations $reports/${start}_violations.rpt $reports/9_route_fix_violations.rpt

# FILL
# Plain fillers only, because decaps added after routing can break spacing to the wires.
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $results/9_fill.odb
