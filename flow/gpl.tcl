source flow/common.tcl
read_stage $results/3_pdn.odb
read_mode func
set_parasitics
dont_use_cells

# PORT BUFFERS
buffer_ports -buffer_cell BUFx4_ASAP7_75t_[lindex $vt_list 0]

# PLACEMENT
# A level whose logic meets in a narrow window sets place_routability_driven, so that the
# placer spreads the cells where the estimated routing demand exceeds the tracks.
set placement_options {}
if {[info exists place_routability_driven] && $place_routability_driven} {
    lappend placement_options -routability_driven
}
global_placement -timing_driven {*}$placement_options -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement

global_connect
write_db $results/4_gpl.odb

# CONSTRAINT CHECKS
# Stop the flow on an unconstrained endpoint, an unclocked register or a loop.
set checks $reports/4_checks.rpt
check_setup -verbose > $checks
report_checks -unconstrained -path_delay max -group_path_count 5 > $reports/4_unconstrained.rpt
set handle [open $checks]
set found [read $handle]
close $handle
puts $found
if {[regexp -nocase {warning|error} $found]} {
    error "constraint check failed, see $checks"
}

report_worst_slack -max
report_tns
