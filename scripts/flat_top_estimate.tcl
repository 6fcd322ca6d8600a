source flow/common.tcl
read_stage $::env(FLAT_TOP_ODB)

# PARASITICS
# Placement estimates with the flow's own RC, one file for both corners.
set_parasitics
estimate_parasitics -placement -spef_file $results/$design.spef

# NETLIST
write_netlist $results/$design.v
