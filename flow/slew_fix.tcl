# SLEW AND FLAT-TIMING FIXES ON THE ROUTED DATABASE
# A stage after the ECO's last pass (make LEVEL-slew, 9_0_slew), with a check pass after it
# (make LEVEL-slew-check, 9_1_slew, below), which fill starts from on the
# levels that flow.mk names in SLEW_FIX_LEVELS. It works on the extracted parasitics of the
# ECO's last database and changes only what it names:
# 1. sizes from flat timing: a list of cells and masters (slew_sizes in the level's file),
#    written by scripts/flat_sizing.tcl from flat timing across the hierarchy, which the level
#    alone cannot see: the partitions' timing views give each input one setup value, taken with
#    a sharp edge at the pin, so a slow edge there costs time that only flat timing shows;
# 2. every pin over the slew target (the library's limit less slew_margin percent), by kind:
#    - a driver of the level's own: the next larger size of the same cell and threshold voltage;
#    - a load on a net of split_min_loads or more loads: the loads are split into clusters of
#      about split_cluster_loads by location, each behind a split_buffer at its centre, where
#      the net's driver has split_min_slack of setup slack; the net is promoted (below) where not;
#    - a load on a net that a partition drives, which the level cannot size: the net's long
#      straight guides move up to promote_vertical or promote_horizontal, with a via stack at
#      each end, so that its wire has a third of the resistance;
#    - a load on a net of fewer loads: its driver as for a driver;
# 3. the nets named in promote_nets, and the nets on the partition pins that promote_pins
#    matches (glob patterns), promoted as above.
# The cells changed are placed, their nets routed globally, and only those nets and the
# promoted ones lose their wires and are routed again (flow/reroute.tcl). With FLOW_SLEW_DRY=1
# the stage stops before the detailed route and writes only its report, to try a file of
# settings in a few minutes.
#
# With FLOW_SLEW_PASS=check the same script is a second stage (9_1_slew) on the first one's
# database and its new extraction: the reroute gives nets new neighbours, and at run 4 a wire
# beside a rerouted net took bank_req_data[119] from 48.9 to 57.0 fF (coupling 29.7 to 45.2 fF)
# and its INVx3 from 272 to 323 ps. This pass sizes: every driver of the level's own that
# has a pin over the target, or that drives a load over it on a net of fewer than
# split_min_loads loads, takes the next larger size. A load over the target on a net that a
# partition drives has its net promoted, as in the first pass, and the nets of promote_nets and
# promote_pins are promoted again, since a repair before this pass gives the nets of the cells
# that it changes new guides on the lower layers; a net whose guides are already promoted is
# left as it is. The loads of nets of split_min_loads or more are listed as left. It applies no
# flat sizes and splits nothing, and with no pin over the target and no net named for
# promotion it writes the database unchanged.
#
# The generic repair that this replaces (repair_design with limits on the partitions' inputs
# and on the ports, then repair_timing) left 29 and 32 pins over the limit and made setup worse
# in both runs: it judged the routed nets on placement estimates, and its buffers on paths into
# the partitions cost flat timing up to 47 ps (runs/top_fourth_pass.rst, section "Slew fix").
#
# INSIDE THE ECO
# On the levels that flow.mk names in SLEW_FIX_LEVELS, flow/eco.tcl sources this file in its
# first pass (slew_inline set to fix) and in its refine pass (check), after its repair and
# before its reroute, so that the first pass's whole reroute routes these changes too and no
# stage of its own pays the router's pass over the whole die. That session already holds the
# database, its extracted parasitics, the repair mode and an open report, and routes itself, so
# here this file only judges, changes cells and guides, and leaves the nets that it promoted in
# slew_promoted. Run on its own, as the stages 9_0_slew and 9_1_slew (make LEVEL-slew and
# LEVEL-slew-check, which the flow no longer runs), it reads and routes for itself.
if {![info exists slew_inline]} {
    source flow/common.tcl
    source flow/corners.tcl
    source flow/macro_obstructions.tcl
}
source flow/reroute.tcl

if {[info exists slew_inline]} {
    set pass $slew_inline
} else {
    set pass [expr {[info exists ::env(FLOW_SLEW_PASS)] ? $::env(FLOW_SLEW_PASS) : "fix"}]
}
if {[info exists slew_inline]} {
    # start and out are the ECO pass's own
} elseif {$pass eq "fix"} {
    set start $::env(FLOW_ECO_LAST)
    set out 9_0_slew
} elseif {$pass eq "check"} {
    set start 9_0_slew
    set out 9_1_slew
}
if {$pass ni {fix check}} { error "slew_fix: the pass is $pass, not fix or check" }
if {![info exists ::env(FLOW_SLEW_ECO)] || ![file readable $::env(FLOW_SLEW_ECO)]} {
    error "slew_fix: FLOW_SLEW_ECO names no readable file"
}
source $::env(FLOW_SLEW_ECO)
foreach name {slew_limit slew_margin slew_sizes split_min_loads split_cluster_loads split_buffer split_min_slack
              promote_vertical promote_horizontal promote_min_length promote_nets promote_pins} {
    if {![info exists $name]} { error "slew_fix: $::env(FLOW_SLEW_ECO) sets no $name" }
}
set target [expr {$slew_limit * (100.0 - $slew_margin) / 100.0}]

if {![info exists slew_inline]} {
    read_corners
    read_db $results/$start.odb
    set_parasitics
    read_built_mode repair
    dont_use_cells
    read_spef -corner slow $results/$start.spef
    read_spef -corner fast $results/$start.spef
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]

proc ps {seconds} { return [format %.1f [sta::time_sta_ui $seconds]] }
proc sta_name {name} { return [string map {\[ \\[ \] \\]} $name] }
# A pin by the name that a report gives: a bus bit of a partition reads as it stands, a register
# named after a bus bit only with its brackets escaped.
proc find_pin {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_pins -quiet [sta_name $name]] }
    if {$pin eq ""} { error "slew_fix: no pin $name" }
    return $pin
}
proc is_partition {inst} { return [[[sta::sta_to_db_inst $inst] getMaster] isBlock] }

# The pins over the target at either corner, but the partitions' own pins and the ports, which
# the library does not limit.
set_max_transition $target [current_design]
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
        if {[string first / $name] < 0} continue
        set pin [find_pin $name]
        if {[is_partition [get_cells -of_objects $pin]]} continue
        lappend pins $name
    }
    return [lsort -unique $pins]
}

# Inside the ECO the pins are judged after its repair, on the extracted wires of the nets that
# the repair left and on estimates of those that it changed; the report is the ECO pass's.
if {[info exists slew_inline]} {
    puts $summary "slew fix, $pass pass"
    set slew_report $reports/${out}_slew
} else {
    set summary [open $reports/$out.rpt w]
    puts $summary "pass $pass, from $start"
    set slew_report $reports/$out
}
set before [slew_violators]
puts $summary "target [format %.0f $target] ps ($slew_limit ps less $slew_margin%), pins over it before [llength $before]"
if {![info exists slew_inline]} {
    foreach corner {slow fast} { puts $summary "before [slack_line setup max $corner]"; puts $summary "before [slack_line hold min $corner]" }
}
report_check_types -max_slew -violators > ${slew_report}_before.rpt

set slew_promoted {}
if {$pass eq "check" && ![llength $before] && ![llength $promote_nets] && ![llength $promote_pins]} {
    if {[info exists slew_inline]} {
        puts $summary "no pin over the target: nothing changed"
        return
    }
    puts $summary "no pin over the target: the database is written unchanged"
    close $summary
    puts [exec cat $reports/$out.rpt]
    write_db $results/$out.odb
    exit
}

set slew_placed [placement_signature]
set slew_lifted [lift_macro_obstructions]
global_route -start_incremental

# 1. SIZES FROM FLAT TIMING
# Each line: cell, its master in the database that the list was written from, and the new one.
set applied 0
set missing 0
set listed 0
if {$pass eq "fix" && $slew_sizes ne ""} {
    set handle [open $slew_sizes]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*(#|$)} $line]} continue
        if {[llength $line] != 3} { error "slew_fix: $slew_sizes: cannot read '$line'" }
        lassign $line name from to
        incr listed
        set inst [get_cells -quiet [sta_name $name]]
        # Inside the ECO, the list is written from a database of the same netlist before the
        # ECO's repair, so a cell that the repair has just resized or removed keeps the repair's
        # choice and is listed. A list that names none of the netlist's cells is an error.
        if {$inst eq "" && [info exists slew_inline]} {
            puts $summary "left size of $name: not in the database after the repair"
            incr missing
            continue
        }
        if {$inst eq ""} { error "slew_fix: $slew_sizes names $name, which $start does not have" }
        if {[get_property $inst ref_name] ne $from && [info exists slew_inline]} {
            puts $summary "left size of $name: listed as $from, [get_property $inst ref_name] after the repair"
            continue
        }
        if {[get_property $inst ref_name] ne $from} {
            error "slew_fix: $slew_sizes gives $name as $from, $start has [get_property $inst ref_name]: write the list again"
        }
        replace_cell $inst $to
        incr applied
    }
    close $handle
    if {$listed && $missing == $listed} { error "slew_fix: $slew_sizes names no cell of this database: write the list again" }
}
puts $summary "sizes from flat timing $applied"

# 2. PINS OVER THE TARGET
# get_property gives slews and slacks in the constraints' units, ps.
proc pin_slew {pin} { return [get_property $pin slew_max] }

proc net_over {net} {
    foreach pin [get_pins -of_objects $net] {
        if {[pin_slew $pin] > $::target && ![is_partition [get_cells -of_objects $pin]]} { return 1 }
    }
    return 0
}

# The larger sizes of a cell, smallest first, of the same function and threshold voltage.
proc larger_sizes {ref} {
    if {![regexp {^([A-Za-z0-9]+?)x([0-9]+)([a-z]*)_ASAP7_75t_([A-Z]+)$} $ref -> function drive suffix vt]} { return {} }
    set sizes {}
    foreach cell [get_lib_cells */${function}x*_ASAP7_75t_$vt] {
        set name [get_name $cell]
        set barred 0
        foreach pattern $::dont_use { if {[string match $pattern $name] && ![string match SDF* $name]} { set barred 1 } }
        if {$barred} continue
        if {![regexp "^${function}x(\[0-9\]+)\[a-z\]*_ASAP7_75t_$vt\$" $name -> size]} continue
        if {$size > $drive} { lappend sizes [list $size $name] }
    }
    return [lmap entry [lsort -integer -index 0 -unique $sizes] { lindex $entry 1 }]
}

# Upsizes a driver until its net has no pin over the target, or to its largest size.
proc upsize {inst} {
    set ref [get_property $inst ref_name]
    set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==output"]]
    foreach size [larger_sizes $ref] {
        replace_cell $inst $size
        if {![net_over $net]} break
    }
    return "$ref [get_property $inst ref_name]"
}

# k-means on the loads' locations, from k loads spread along x.
proc clusters {pins count} {
    set points {}
    foreach pin $pins {
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
        lappend points [list $x $y $pin]
    }
    set points [lsort -integer -index 0 $points]
    set centres {}
    for {set i 0} {$i < $count} {incr i} {
        lappend centres [lrange [lindex $points [expr {($i * [llength $points] + [llength $points] / 2) / $count}]] 0 1]
    }
    for {set round 0} {$round < 20} {incr round} {
        set groups [lrepeat $count {}]
        foreach point $points {
            set best 0
            set best_distance {}
            for {set i 0} {$i < $count} {incr i} {
                lassign [lindex $centres $i] cx cy
                set distance [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
                if {$best_distance eq {} || $distance < $best_distance} { set best $i; set best_distance $distance }
            }
            lset groups $best [concat [lindex $groups $best] [list $point]]
        }
        set moved {}
        for {set i 0} {$i < $count} {incr i} {
            set group [lindex $groups $i]
            if {![llength $group]} { lappend moved [lindex $centres $i]; continue }
            set sx 0; set sy 0
            foreach point $group { incr sx [lindex $point 0]; incr sy [lindex $point 1] }
            lappend moved [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
        }
        if {$moved eq $centres} break
        set centres $moved
    }
    set result {}
    for {set i 0} {$i < $count} {incr i} {
        set group [lindex $groups $i]
        if {[llength $group]} { lappend result [list [lindex $centres $i] [lmap point $group { lindex $point 2 }]] }
    }
    return $result
}

# Drivers are sized first, on the extracted wires, which a new master leaves as they are. The
# high-fanout nets are split after that and nothing is judged behind them, since their new
# nets have no wires yet.
set upsized {}
set split_nets {}
set promote {}
set skipped {}
foreach name $before {
    set pin [find_pin $name]
    if {[pin_slew $pin] <= $target} continue
    set inst [get_cells -of_objects $pin]
    if {[get_property $pin direction] eq "output"} {
        if {![dict exists $upsized [get_full_name $inst]]} { dict set upsized [get_full_name $inst] [upsize $inst] }
        continue
    }
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} { lappend skipped "$name: [llength $drivers] driver pins"; continue }
    set driver_cell [get_cells -of_objects $drivers]
    set loads [get_pins -of_objects $net -filter "direction==input"]
    if {$pass eq "check" && ![is_partition $driver_cell] && [llength $loads] >= $split_min_loads} {
        lappend skipped "$name: a load on a net of [llength $loads] loads, which this pass does not split (driven by [get_full_name $driver_cell])"
        continue
    }
    if {[is_partition $driver_cell]} {
        dict set promote [get_full_name $net] "a partition drives it"
    } elseif {[llength $loads] >= $split_min_loads} {
        if {[dict exists $split_nets [get_full_name $net]]} continue
        set slack [get_property $drivers slack_max]
        if {$slack < $split_min_slack} {
            dict set promote [get_full_name $net] "its driver has [format %.1f $slack] ps of setup slack, too little for a split"
            continue
        }
        dict set split_nets [get_full_name $net] $net
    } elseif {![dict exists $upsized [get_full_name $driver_cell]]} {
        dict set upsized [get_full_name $driver_cell] [upsize $driver_cell]
    }
}
set split {}
dict for {name net} $split_nets {
    set loads [get_pins -of_objects $net -filter "direction==input"]
    set count [expr {([llength $loads] + $split_cluster_loads - 1) / $split_cluster_loads}]
    set index 0
    foreach cluster [clusters $loads $count] {
        lassign $cluster centre members
        lassign $centre cx cy
        insert_buffer -buffer_cell $split_buffer -net $net -load_pins $members \
            -location [list [expr {double($cx) / $micron}] [expr {double($cy) / $micron}]] \
            -buffer_name slew_split_[dict size $split]_$index -net_name slew_split_net_[dict size $split]_$index
        incr index
    }
    dict set split $name "[llength $loads] loads in $index clusters"
}
dict for {name change} $upsized { puts $summary "upsized $name $change" }
dict for {name change} $split { puts $summary "split $name: $change" }
foreach line $skipped { puts $summary "left $line" }

legalize
check_placement -verbose
global_route -end_incremental -congestion_report_file ${slew_report}_congestion.rpt
restore_macro_obstructions $slew_lifted
global_connect

# PROMOTED GUIDES
# Each straight guide of at least promote_min_length on a lower layer moves to the promoted
# layer of its direction, and both of its end cells of the routing grid get guides on every
# layer between, so that the router can drop to the old guides there.
proc guide_entries {net} {
    set entries {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend entries [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm]]
    }
    return $entries
}

proc promote_guides {net} {
    global tech promote_vertical promote_horizontal promote_min_length
    set grid [[ord::get_db_block] getGCellGrid]
    set xs [$grid getGridX]
    set step [expr {[lindex $xs 1] - [lindex $xs 0]}]
    set min_length [expr {int($promote_min_length * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set entries [guide_entries $net]
    set kept {}
    set added {}
    foreach entry $entries {
        lassign $entry layer_name via_name x0 y0 x1 y1 term
        set layer [$tech findLayer $layer_name]
        set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
        set to [$tech findLayer [expr {$vertical ? $promote_vertical : $promote_horizontal}]]
        set length [expr {$vertical ? $y1 - $y0 : $x1 - $x0}]
        if {$layer_name ne $via_name || $length < $min_length || [$layer getRoutingLevel] >= [$to getRoutingLevel]} {
            lappend kept $entry
            continue
        }
        lappend added [list [$to getName] [$to getName] $x0 $y0 $x1 $y1 0]
        if {$vertical} {
            set ends [list [list $x0 $y0 $x1 [expr {$y0 + $step}]] [list $x0 [expr {$y1 - $step}] $x1 $y1]]
        } else {
            set ends [list [list $x0 $y0 [expr {$x0 + $step}] $y1] [list [expr {$x1 - $step}] $y0 $x1 $y1]]
        }
        foreach end $ends {
            for {set level [$layer getRoutingLevel]} {$level < [$to getRoutingLevel]} {incr level} {
                set lower [[$tech findRoutingLayer $level] getName]
                set upper [[$tech findRoutingLayer [expr {$level + 1}]] getName]
                lappend added [concat [list $lower $upper] $end 0] [concat [list $upper $lower] $end 0]
            }
        }
    }
    if {![llength $added]} { return 0 }
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    foreach entry [concat $kept $added] {
        lassign $entry layer_name via_name x0 y0 x1 y1 term
        set guide [odb::dbGuide_create $net [$tech findLayer $layer_name] [$tech findLayer $via_name] \
            [odb::new_Rect $x0 $y0 $x1 $y1] 0]
        if {$term} { $guide setIsConnectedToTerm 1 }
    }
    return [expr {[llength $entries] - [llength $kept]}]
}

foreach name $promote_nets { dict set promote [[find_net $name] getName] "named in promote_nets" }
foreach pattern $promote_pins {
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} { error "slew_fix: promote_pins: no pin matches $pattern" }
    foreach pin $pins {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} { dict set promote [[find_net [get_full_name $net]] getName] "on a pin of promote_pins" }
    }
}
set promoted {}
dict for {name reason} $promote {
    set net [find_net $name]
    set count [promote_guides $net]
    if {!$count} { puts $summary "left $name ($reason): no straight guide of $promote_min_length um or more below $promote_vertical and $promote_horizontal"; continue }
    dict set promoted [$net getName] $net
    puts $summary "promoted $name ($reason): $count guides"
}

if {[info exists slew_inline]} {
    puts $summary "slew fix: cells added or changed [llength [changed_cells $slew_placed]], nets promoted [dict size $promoted]"
    set slew_promoted $promoted
    return
}

if {[info exists ::env(FLOW_SLEW_DRY)] && $::env(FLOW_SLEW_DRY)} {
    puts $summary "dry run: no detailed route, no database written"
    close $summary
    puts [exec cat $reports/$out.rpt]
    exit
}

# The nets of the changed cells, the promoted nets, and those of the violations that the ECO's
# route left, lose their wires and are routed again.
set touched [changed_cells $slew_placed]
puts $summary "cells added or changed [llength $touched]"
set nets [dict merge [cell_nets $touched] $promoted]
foreach name [route_violation_nets $reports/${start}_violations.rpt] { dict set nets $name [find_net $name] }
puts $summary "route violations [reroute_nets $nets $reports/${out}_violations.rpt]"

# The new nets have no parasitics here, and the split nets keep those of their old wires, so
# slew and slack are judged only after extraction, in the final stage's report.
puts $summary "slew and timing after these changes: see the final stage's report, after extraction"
close $summary
puts [exec cat $reports/$out.rpt]

write_db $results/$out.odb
