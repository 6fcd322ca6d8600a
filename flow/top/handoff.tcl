source $::env(FLOW_SETTINGS)
source flow/libs.tcl
set corner $::env(HANDOFF_CORNER)
set view [dict get {SS slow TT typical FF fast} $corner]
set out $::env(HANDOFF_DIR)

# One corner a session, because with several loaded every view takes the slow clock to output.
suppress_message STA 1212
foreach lib [cell_libs $corner] { read_liberty $lib }
foreach name $macros { read_liberty $platform/lib/NLDM/$name.lib }
foreach lib $extra_libs { read_liberty [string map [list _slow.lib _$view.lib] $lib] }
read_db $::env(HANDOFF_DB)

# CONSTRAINTS WITHOUT THE INPUT DRIVER
# write_timing_model counts the driving cell of the clock port into every arc, so set_driving_cell
# is a no-op in every file that the constraints source. The mbist mode leaves the BIST select
# free, so the view keeps the functional and the BIST arcs.
rename set_driving_cell ""
proc set_driving_cell {args} {}

# The routed top brings its extracted parasitics and its built tree. A placed one, for a trial
# of this script, is timed on estimates with ideal clocks.
if {$::env(HANDOFF_SPEF) ne ""} {
    set ::clock_tree_built 1
    source constraints/${design}_mbist.sdc
    set_propagated_clock [all_clocks]
    read_spef $::env(HANDOFF_SPEF)
} else {
    source constraints/${design}_mbist.sdc
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

# TIMING VIEW
# The chip adds its own source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$view -cell_name $design $out/${design}_$view.lib

# The physical view is written once, in the SS session.
if {$corner ne "SS"} { exit }

# PHYSICAL VIEW
# ASAP7's technology LEF has no OVERLAP layer, so the L is given by the obstructions. The
# abstract is written for the die's square, and every obstruction is then cut back to the L.
# The notch stays free of obstructions and pins, because the clock and power controller that
# sits there routes over it and drives clk and rst_n across its edges.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set side_x [expr {double([$die xMax]) / $micron}]
set side_y [expr {double([$die yMax]) / $micron}]

# The notch is the floorplan's routing obstruction, which starts 0.1 um inside the quarter
# because the rails and straps along the notch's edges reach a little way into it. Those
# obstructions reach every routing layer up to Pad, so they would also stretch the abstract
# over the chip's bump layer. They go before the abstract is written, in this session only.
set notch_x $side_x
set notch_y $side_y
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set notch_x [expr {min($notch_x, double([$box xMin]) / $micron)}]
    set notch_y [expr {min($notch_y, double([$box yMin]) / $micron)}]
    odb::dbObstruction_destroy $obstruction
}
if {$notch_x >= $side_x || $notch_y >= $side_y} { error "handoff: the database has no notch obstruction" }
set square $out/${design}_square.lef
write_abstract_lef -bloat_occupied_layers $square

# OBSTRUCTIONS CUT BACK TO THE L
set handle [open $square]
set text [read $handle]
close $handle

set lines {}
set in_obstructions 0
foreach line [split $text \n] {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obstructions 1 }
    if {[regexp {^\s*END\s*$} $line]} { set in_obstructions 0 }
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} { set current_pin $pin }
    if {![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
        lappend lines $line
        continue
    }
    if {!$in_obstructions} {
        if {$x1 > $notch_x && $y1 > $notch_y} { error "handoff: pin $current_pin reaches into the notch" }
        lappend lines $line
        continue
    }

    # South of the notch, then west of it
    foreach {left bottom right top} [list 0 0 $side_x $notch_y 0 $notch_y $notch_x $side_y] {
        set cut_x0 [expr {max($x0, $left)}]
        set cut_y0 [expr {max($y0, $bottom)}]
        set cut_x1 [expr {min($x1, $right)}]
        set cut_y1 [expr {min($y1, $top)}]
        if {$cut_x1 > $cut_x0 && $cut_y1 > $cut_y0} {
            lappend lines [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent $cut_x0 $cut_y0 $cut_x1 $cut_y1]
        }
    }
}
set handle [open $out/$design.lef w]
puts -nonewline $handle [join $lines \n]
close $handle
file delete $square
