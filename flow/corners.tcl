source $::env(FLOW_BACKEND)

# SLOW AND FAST CORNERS
# Stages after placement repair and report at SS and FF together. The platform macros have
# one typical view, which serves both corners under the SDC's extra derate. A hardened
# partition brings one view a corner (extra_libs at SS, extra_libs_fast at FF).
proc corner_macro_libs {corner} {
    global platform macros extra_libs
    set files $extra_libs
    if {$corner eq "FF" && [info exists ::extra_libs_fast]} { set files $::extra_libs_fast }
    foreach name $macros { lappend files $platform/lib/NLDM/$name.lib }
    return $files
}

proc read_corners {} {
    suppress_message STA 1212
    define_corners slow fast
    foreach lib [concat [cell_libs SS] [corner_macro_libs SS]] { read_liberty -corner slow $lib }
    foreach lib [concat [cell_libs FF] [corner_macro_libs FF]] { read_liberty -corner fast $lib }
}

# One corner alone, for the partition's timing views.
proc read_one_corner {corner} {
    suppress_message STA 1212
    foreach lib [concat [cell_libs $corner] [corner_macro_libs $corner]] { read_liberty $lib }
}

# REPAIR CONSTRAINTS
# Repair runs in the mode that times the most paths, with the scan enable left free as well,
# so that the shift paths get their hold buffers in the same pass as the functional ones.
proc read_repair_mode {} {
    global repair_mode repair_free_ports
    read_mode $repair_mode
    foreach port $repair_free_ports { unset_case_analysis [get_ports $port] }
}

# After the tree the port budgets move to the mean register arrival, which the SDC finds
# itself once it sees this flag.
proc read_built_mode {mode} {
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
    if {$mode eq "repair"} { read_repair_mode } else { read_mode $mode }
}

# EXTRACTED PARASITICS
proc read_corner_spef {stem} {
    foreach corner {slow fast} { read_spef -corner $corner ${stem}_$corner.spef }
}

# TIMING SUMMARY
proc slack_line {label side corner} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
    return [format "%s %s %.1f ps" $label $corner $slack]
}

proc tns_line {corner} {
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]]
    return [format "tns %s %.1f ps" $corner $tns]
}
