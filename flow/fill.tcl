source flow/common.tcl
source flow/corners.tcl
source flow/macro_obstructions.tcl
source flow/route_fix.tcl
# The database of the ECO's last pass (FLOW_ECO_LAST, set by the make file)
read_db $results/$::env(FLOW_ECO_LAST).odb

# ROUTER VIOLATIONS LEFT BY THE ECO (flow/route_fix.tcl)
fix_supply_violations $reports/$::env(FLOW_ECO_LAST)_violations.rpt $reports/9_route_fix_violations.rpt

# FILL
# Plain fillers only, because decaps added after routing can break spacing to the wires.
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $results/9_fill.odb
