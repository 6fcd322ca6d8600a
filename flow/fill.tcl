source flow/common.tcl
source flow/corners.tcl
read_db $results/8_1_eco.odb

# FILL
# Plain fillers only, because decaps added after routing can break spacing to the wires.
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $results/9_fill.odb
