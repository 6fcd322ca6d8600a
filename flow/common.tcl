source $::env(FLOW_SETTINGS)
source flow/libs.tcl
set results $::env(FLOW_RESULTS)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(FLOW_THREADS)

# The ASAP7 Liberty has output-port timing groups that OpenSTA reports and ignores.
proc read_libraries {} {
    suppress_message STA 1212
    foreach lib [concat [cell_libs SS] [macro_libs]] { read_liberty $lib }
}

proc read_stage {odb} {
    read_libraries
    read_db $odb
}

# Platform RC, with clock nets estimated on M5 as the tree will route them.
proc set_parasitics {} {
    global platform min_route_layer max_route_layer
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
}

# PARTITION DERATE
# A top may time its hardened partitions' arcs slower in repair than sign-off does
# (partition_derate: an instance pattern and a late cell-delay derate, which replaces the
# SDC's 1.05 on those instances). A partition's timing views end at its pins, so they cannot
# carry the resistance of the wire inside it between a register's output buffer and the pin:
# flat timing read the paths that leave a partition up to 70 ps slower than the top's timing
# on the views, on clock-to-output arcs of about 330 ps.
proc derate_partitions {} {
    global partition_derate
    if {![info exists partition_derate]} return
    lassign $partition_derate pattern factor
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} { error "partition_derate: no instance matches $pattern" }
    set_timing_derate -late -cell_delay $factor $cells
    puts "partition derate: late cell delay $factor on [llength $cells] instances"
}

# Repair sees some setup checks larger than sign-off does (see the level's settings)
proc derate_checks {} {
    global repair_check_derate
    if {![info exists repair_check_derate]} return
    foreach {kind pattern factor} $repair_check_derate {
        if {$kind eq "lib_cells"} {
            set objects [get_lib_cells -quiet $pattern]
        } else {
            set objects [get_cells -quiet $pattern]
        }
        if {![llength $objects]} { error "repair_check_derate: nothing matches $pattern" }
        set_timing_derate -late -cell_check $factor $objects
        puts "check derate: late setup check $factor on [llength $objects] $kind ($pattern)"
    }
}

proc read_mode {mode} {
    global design
    global sdc_dir
    source $sdc_dir/${design}_$mode.sdc
}

proc dont_use_cells {} {
    global dont_use
    set_dont_use [get_lib_cells $dont_use]
}

# LEGALIZATION
# A level may let cells travel farther than the legalizer's default reach (dpl_max_displacement,
# in um), where placement or repair puts them over an area without rows.
proc legalize {} {
    if {[info exists ::dpl_max_displacement]} {
        detailed_placement -max_displacement $::dpl_max_displacement
    } else {
        detailed_placement
    }
}

# NETLIST
# Without the physical-only cells, which have no function.
proc write_netlist {path} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells $physical $path
}
