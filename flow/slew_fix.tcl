# SLEW FIX ON THE ROUTED DATABASE
# A stage after the ECO's last pass (make LEVEL-slew), which fill starts from only with
# FLOW_SLEW_FIX=1: repair_design and then repair_timing on the extracted parasitics of the
# ECO's last database, the moved and new cells placed, and only their nets routed again.
#
# The ECO's repair passes time the nets that they change on placement estimates, and the
# router then lays some of them longer: on the top, the make signoff run at cd4723a read 49
# pins over the library's 320 ps at SS, most of them on repeaters that the refine pass had
# just added.
#
# Two limits that the library does not carry come in here, from the level's own file of
# slew limits (FLOW_SLEW_LIMITS, flow/LEVEL/slew_limits.tcl where it exists), in ps at SS:
# - partition_pin_slew, on the input pins of the hardened partitions. Their timing views
#   give each input one setup value, taken with a sharp edge at the pin, so a slow edge there
#   costs time that the top's timing does not see. Flat timing at cd4723a read -29.0 ps from
#   mch_data[131] into bank 3, whose pin the top reached with 717 ps over 230 um of wire from
#   a BUFx3, where the top on the views read the path as met.
# - port_slew, on the level's own ports but the clocks'. At cd4723a scan_out[44] reached its
#   port with 895 ps after 297 ps of wire beyond its output buffer (flat timing -18.6 ps).
# The views are read here from copies with the limit on each input pin but the clock's; the
# stage writes nothing back to them.
source flow/common.tcl
source flow/corners.tcl
source flow/macro_obstructions.tcl
source flow/reroute.tcl

set start $::env(FLOW_ECO_LAST)
# repair_design times the nets on placement estimates, which the routed wires exceeded: with a
# margin of 20% it left 32 pins over the limit at SS on the final parasitics, among them two
# nets of 45 and 32 loads behind BUFx24 cells whose routes ran about 200 um over M2 to M4.
set slew_margin 30

proc limited_view {path limit dir} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set count [regsub -all {(\n\s*)direction : input;(?!\s*clock : true;)} $text \
        "\\1direction : input;\\1max_transition : $limit;" text]
    if {!$count} { error "slew_fix: no input pin in $path" }
    set copy $dir/[file tail $path]
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    puts "slew_fix: $count input pins of [file tail $path] limited to $limit ps"
    return $copy
}

if {[info exists ::env(FLOW_SLEW_LIMITS)] && $::env(FLOW_SLEW_LIMITS) ne ""} { source $::env(FLOW_SLEW_LIMITS) }

if {[info exists partition_pin_slew] && [llength $extra_libs]} {
    set views $results/slew_views
    file mkdir $views
    set copies {}
    foreach path $extra_libs { lappend copies [limited_view $path $partition_pin_slew $views] }
    set extra_libs $copies
    if {[info exists extra_libs_fast]} {
        set copies {}
        foreach path $extra_libs_fast { lappend copies [limited_view $path $partition_pin_slew $views] }
        set extra_libs_fast $copies
    }
}

read_corners
read_db $results/$start.odb
set_parasitics
read_built_mode repair
dont_use_cells
read_spef -corner slow $results/$start.spef
read_spef -corner fast $results/$start.spef

if {[info exists port_slew]} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set ports {}
    foreach port [concat [all_inputs] [all_outputs]] {
        if {[get_full_name $port] ni $clock_ports} { lappend ports $port }
    }
    set_max_transition $port_slew $ports
    puts "slew_fix: [llength $ports] ports limited to $port_slew ps"
}

proc slew_line {label count} {
    return "$label pins over a slew limit $count"
}

set summary [open $reports/9_0_slew.rpt w]
set over [sta::max_slew_violation_count]
puts $summary [slew_line before $over]
# A level with no pin over a limit keeps the ECO's database as it is, byte for byte, so that
# the stages after it stay up to date.
if {$over == 0} {
    puts $summary "no pin over a slew limit: the database of $start passes unchanged"
    close $summary
    puts [exec cat $reports/9_0_slew.rpt]
    file copy -force $reports/${start}_violations.rpt $reports/9_0_slew_violations.rpt
    file copy -force $results/$start.odb $results/9_0_slew.odb
    exit
}
foreach corner {slow fast} { puts $summary "before [slack_line setup max $corner]"; puts $summary "before [slack_line hold min $corner]" }
report_check_types -max_slew -violators -scenes slow > $reports/9_0_slew_before.rpt

set block [ord::get_db_block]
set placed_before [placement_signature]
set lifted [lift_macro_obstructions]
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
# The buffers that repair_design adds are blind to timing: with the limits alone, flat timing
# fell from -29.0 to -55.3 ps at SS, where a BUFx2 before a bank's scan input cost 47 ps.
# So setup and hold are repaired after them, as in the ECO's repair passes.
repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -max_buffer_percent 10 -repair_tns 100
legalize
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/9_0_slew_congestion.rpt
restore_macro_obstructions $lifted
global_connect

# The nets of the changed cells, and those of the violations that the ECO's route left, lose
# their wires and are routed again from their guides.
set touched [changed_cells $placed_before]
puts $summary "cells added or changed [llength $touched]"
set nets [cell_nets $touched]
foreach name [route_violation_nets $reports/${start}_violations.rpt] { dict set nets $name [find_net $name] }
puts $summary "route violations [reroute_nets $nets $reports/9_0_slew_violations.rpt]"

# On estimates for the changed nets; the final report, after extraction, counts.
puts $summary [slew_line after [sta::max_slew_violation_count]]
foreach corner {slow fast} { puts $summary "after [slack_line setup max $corner]"; puts $summary "after [slack_line hold min $corner]" }
close $summary
puts [exec cat $reports/9_0_slew.rpt]

write_db $results/9_0_slew.odb
