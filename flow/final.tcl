source flow/common.tcl
source flow/corners.tcl
read_libraries
read_db $results/9_fill.odb
global_connect

# DATABASE, DEF AND NETLIST
# Written before extraction, which drops the router's patches.
write_db $results/final.odb
write_def $results/final.def
write_netlist $results/final.v

# PARASITICS
# The platform has one set of extraction rules, so both corners read the same values.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final_slow.spef
file copy -force $results/final_slow.spef $results/final_fast.spef
