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
    # Checks that only another mode times, where a level names them
    if {[info exists ::repair_extra_sdc]} { source $::repair_extra_sdc }
    derate_partitions
    derate_checks
}

# After the tree the port budgets move to the mean register arrival, which the SDC finds
# itself once it sees this flag.
proc read_built_mode {mode} {
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
    if {$mode eq "repair"} { read_repair_mode } else { read_mode $mode }
}

# PORT BUFFERS
# Scan stitching comes after the placed stages buffered the ports, so a scan port can meet
# a flop directly. Such a port gets a buffer of its own beside its pin. insert_buffer
# crashes on these databases (ODB makeNewInstName), so the buffer is made in OpenDB.
proc buffer_bare_ports {} {
    global vt_list
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_[lindex $vt_list 0]]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} continue
        set logic 0
        set tied 0
        foreach iterm [$net getITerms] {
            set name [[[$iterm getInst] getMaster] getName]
            if {![regexp {^BUF} $name]} { set logic 1 }
            if {[regexp {^TIE} $name]} { set tied 1 }
        }
        if {!$logic || $tied} continue

        set port [$bterm getName]
        set name [string map {[ _ ] ""} $port]
        set buffer [odb::dbInst_create $block $master port_buffer_$name]
        set outer [odb::dbNet_create $block port_net_$name]
        if {[$bterm getIoType] eq "INPUT"} {
            foreach iterm [$net getITerms] { $iterm connect $outer }
        } else {
            $bterm connect $outer
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $outer
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $buffer setPlacementStatus PLACED
        puts "port buffer on $port"
    }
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
