source flow/common.tcl
set mode $::env(FLOW_MODE)
read_stage $results/$::env(FLOW_STAGE).odb
read_mode $mode
set_parasitics
estimate_parasitics -placement

set report $reports/$::env(FLOW_STAGE)_timing_$mode.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report

# SUMMARY
set handle [open $report a]
puts $handle "mode $mode corner SS"
puts $handle [format "wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $handle [format "hold wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# SRAM paths, in and out of the macros
set macro_inputs {}
set macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "" || ![$iterm isInputSignal]} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[[$iterm getMTerm] getName] eq "clk"} { lappend macro_clocks $pin } else { lappend macro_inputs $pin }
    }
}
proc worst_of {args} {
    sta::redirect_string_begin
    report_checks {*}$args -path_delay max -format end -digits 1
    set text [sta::redirect_string_end]
    if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} { return "none" }
    return $slack
}
if {[llength $macro_inputs]} {
    puts $handle "sram input wns [worst_of -to $macro_inputs] ps"
    puts $handle "sram output wns [worst_of -from $macro_clocks] ps"
}

# Threshold-voltage mix of the standard cells, against the 25% SLVT cap. Taps, fill and
# decaps are left out, as in the sign-off cell count.
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
        dict incr counts $vt
        incr total
    }
}
dict for {vt count} $counts {
    puts $handle [format "cells %sVT %d (%.1f%%)" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
close $handle
puts [exec tail -8 $report]
