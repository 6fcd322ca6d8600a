source flow/common.tcl
read_stage $::env(FLAT_TOP_ODB)

# PARASITICS
# With the flow's own RC, one file for both corners: on the global routes where the database
# holds them, else on placement estimates. Placement estimates take every wire on one layer's
# RC, so a long top-level wire that global routing puts on the upper layers read 263 ps and a
# 794 ps slew at scan_out[45] of the global-routed top, where its routes give 98 ps and 297 ps.
set_parasitics
if {[grt::have_routes]} {
    puts "flat estimate: global routes"
    estimate_parasitics -global_routing -spef_file $results/$design.spef
} else {
    puts "flat estimate: placement"
    estimate_parasitics -placement -spef_file $results/$design.spef
}

# NETLIST
write_netlist $results/$design.v
