source flow/common.tcl
source flow/corners.tcl
# The database of the ECO's last pass (FLOW_ECO_LAST, set by the make file)
read_db $results/$::env(FLOW_ECO_LAST).odb

# FILL
# Plain fillers only, because decaps added after routing can break spacing to the wires.
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $results/9_fill.odb
