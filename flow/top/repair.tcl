source flow/common.tcl
read_stage $results/5_dpl.odb

# The functional constraints hold the BIST select at 0, which hides its 150-load net from
# repair, so the top repairs under the mbist constraints. They time every functional path
# as well, with the select left free.
read_mode mbist
derate_partitions
derate_checks
set_parasitics
dont_use_cells
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design -slew_margin 20 -cap_margin 20
legalize
estimate_parasitics -placement

# SETUP REPAIR
# A second round from the legalized placement took the worst slack from -193 to -82 ps at
# 24 MSHRs, where the first had stopped with RSZ-0062.
repair_timing -setup -setup_margin 10 -max_utilization 75
legalize
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -max_utilization 75
legalize
optimize_mirroring
check_placement -verbose
report_design_area

write_db $results/5_repair.odb
