source flow/common.tcl
source flow/corners.tcl
set mode $::env(FLOW_MODE)
read_corners
read_db $results/final.odb
set_parasitics
read_built_mode $mode
read_corner_spef $results/final

set report $reports/final_timing_$mode.rpt
report_checks -path_delay max -group_path_count 5 -scenes slow -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -scenes fast -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# SUMMARY
set handle [open $report a]
puts $handle "mode $mode"
foreach corner {slow fast} {
    puts $handle [slack_line "setup" max $corner]
    puts $handle [tns_line $corner]
    puts $handle [slack_line "hold" min $corner]
}
close $handle
puts [exec tail -7 $report]
