source $::env(FLOW_SETTINGS)
source flow/libs.tcl
set mode $::env(HANDOFF_MODE)

suppress_message STA 1212
foreach lib [concat [cell_libs SS] [macro_libs]] { read_liberty $lib }
read_db $::env(HANDOFF_DB)

# The constraints are read as sign-off reads them, after the tree and on extracted parasitics,
# so each port budget is written against the register clock pin at the mean arrival. The file
# that is written names ports, leaf pins and values only, and sources nothing.
if {$::env(HANDOFF_SPEF) ne ""} {
    read_spef $::env(HANDOFF_SPEF)
    set ::clock_tree_built 1
}
source constraints/${design}_$mode.sdc
write_sdc -no_timestamp $::env(HANDOFF_DIR)/${design}_$mode.sdc

