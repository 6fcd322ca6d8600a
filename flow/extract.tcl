source flow/common.tcl
read_db $results/$::env(FLOW_STAGE).odb

# PARASITICS
# This session writes no database, because extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$::env(FLOW_STAGE).spef
