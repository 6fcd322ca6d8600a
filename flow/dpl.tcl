source flow/common.tcl
read_stage $results/4_gpl.odb
read_mode func
set_parasitics
dont_use_cells
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design -slew_margin 20 -cap_margin 20
report_design_area

# LEGALIZATION
legalize
optimize_mirroring
check_placement -verbose
global_connect

write_db $results/5_dpl.odb
