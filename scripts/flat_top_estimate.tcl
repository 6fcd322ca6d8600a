source flow/common.tcl
read_stage $::env(FLAT_TOP_ODB)

# PARASITICS
# Placement estimates with the flow's own RC, one file for both corners.
set_parasitics
estimate_parasitics -placement -spef_file $results/$design.spef

# NETLIST
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $results/$design.v
