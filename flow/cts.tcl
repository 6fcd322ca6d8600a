source flow/common.tcl
source flow/corners.tcl
read_corners
read_db $results/$::env(FLOW_START).odb
read_repair_mode
set_parasitics
dont_use_cells
estimate_parasitics -placement

buffer_bare_ports

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would give the macros a tree of their own and clock them well before the
# registers, so their clock pins wait outside it. A level may name the macros that this
# applies to (cts_register_tree_macros); a hardened partition stays on the tree, which allows
# for its insertion delay from the min and max clock tree paths of its timing view.
set sram_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[info exists cts_register_tree_macros] && [[$inst getMaster] getName] ni $cts_register_tree_macros} continue
    foreach name {clk wclk rclk} {
        set pin [$inst findITerm $name]
        if {$pin eq "NULL"} continue
        lappend sram_pins [list $pin [$pin getNet]]
        $pin disconnect
    }
}

# TREE
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets

# WIDE LEAVES
# The tree builder stops splitting a clock's region once it holds 15 sinks or fewer, so a
# clock with few, scattered registers keeps leaf nets well over a cluster's width. A level may
# cap their span (cts_leaf_span, the half perimeter round the driver and its clock pins): the
# clock pins of a wider leaf then get one buffer for each square of the cluster diameter that
# holds some. Nets whose names match a pattern of cts_leaf_span_nets (pattern and span pairs)
# take that span instead.
if {[info exists cts_leaf_span]} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set square [expr {round($cts_cluster_diameter * $micron)}]
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set span [expr {round($cts_leaf_span * $micron)}]
        if {[info exists cts_leaf_span_nets]} {
            foreach {pattern value} $cts_leaf_span_nets {
                if {[string match $pattern [$net getName]]} { set span [expr {round($value * $micron)}] }
            }
        }
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![[[$iterm getInst] getMaster] isBlock]} {
                lappend sinks $iterm
            }
        }
        if {[llength $sinks] < 2} continue
        set xs {}
        set ys {}
        foreach iterm $sinks {
            lassign [$iterm getAvgXY] ok x y
            lappend xs $x
            lappend ys $y
        }
        set x0 [tcl::mathfunc::min {*}$xs]
        set y0 [tcl::mathfunc::min {*}$ys]
        set all_x $xs
        set all_y $ys
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [$iterm getAvgXY] ok x y
            lappend all_x $x
            lappend all_y $y
        }
        set width [expr {[tcl::mathfunc::max {*}$all_x] - [tcl::mathfunc::min {*}$all_x] + \
                         [tcl::mathfunc::max {*}$all_y] - [tcl::mathfunc::min {*}$all_y]}]
        if {$width <= $span} continue
        set groups [dict create]
        foreach iterm $sinks x $xs y $ys {
            dict lappend groups [expr {($x - $x0) / $square}],[expr {($y - $y0) / $square}] [list $iterm $x $y]
        }
        set index 0
        dict for {key members} $groups {
            set pins {}
            set sum_x 0
            set sum_y 0
            foreach member $members {
                lassign $member iterm x y
                lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                incr sum_x $x
                incr sum_y $y
            }
            set count [llength $members]
            set name [$net getName]_span$index
            insert_buffer -buffer_cell [lindex $cts_buffers 0] -net [get_nets [$net getName]] -load_pins $pins \
                -location [list [expr {double($sum_x) / $count / $micron}] [expr {double($sum_y) / $count / $micron}]] \
                -buffer_name ${name}_buffer -net_name $name
            incr index
        }
        puts [format "leaf %s: %d sinks over %.1f um, %d buffers" [$net getName] [llength $sinks] \
            [expr {double($width) / $micron}] $index]
        incr split
    }
    puts "wide leaves: $split"
}

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM joins the input net of the leaf buffer nearest its clock pin, one buffer above
# the registers. The earlier edge eases the macros' 50 ps input hold, and the issue-register
# paths into the SRAMs have the setup slack to pay for it.
proc leaf_buffers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach current $nets {
            foreach load [$current getITerms] {
                if {![$load isInputSignal]} continue
                set inst [$load getInst]
                set master [[$inst getMaster] getName]
                if {![regexp {^(BUF|INV|CLKBUF)} $master]} continue
                set output [[$inst getFirstOutput] getNet]
                if {$output eq "NULL"} continue
                set registers 0
                foreach sink [$output getITerms] {
                    if {[$sink isInputSignal] && [[$sink getMTerm] getSigType] ne "POWER" && \
                        [regexp {^(SDF|DFF|ICG)} [[[$sink getInst] getMaster] getName]]} { set registers 1 }
                }
                if {$registers} { lappend found $inst } else { lappend next $output }
            }
        }
        set nets $next
    }
    return $found
}

foreach entry $sram_pins {
    lassign $entry pin root
    set leaves [leaf_buffers $root]
    if {![llength $leaves]} { error "no leaf buffer below [$root getName]" }
    lassign [$pin getAvgXY] ok x y
    set best ""
    foreach leaf $leaves {
        set box [$leaf getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set input [[$best findITerm A] getNet]
    set macro [$pin getInst]
    if {[info exists cts_macro_buffer]} {
        # The top's register-file macros bring two clock pins each, which loaded the leaf's
        # input net enough to slow every leaf on it by 200 ps. Each macro gets a buffer of its
        # own beside its pins instead, in parallel with the leaves.
        set block [ord::get_db_block]
        set name [string map {. _ / _} [$macro getName]]_clock
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_macro_buffer] ${name}_buffer]
            set net [odb::dbNet_create $block $name]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $input
            [$buffer findITerm Y] connect $net
            $buffer setLocation [expr {int($x) - [$block getDbUnitsPerMicron]}] [expr {int($y)}]
            $buffer setPlacementStatus PLACED
        }
        set input $net
    }
    $pin connect $input
    puts [format "sram %s %s on %s (%.1f um from %s)" [$macro getName] [[$pin getMTerm] getName] [$input getName] \
        [expr {double($best_distance) / [[ord::get_db_block] getDbUnitsPerMicron]}] [$best getName]]
}

# TIMING WITH THE TREE
read_built_mode repair
estimate_parasitics -placement
report_clock_skew -setup > $reports/6_cts_skew.rpt
report_worst_slack -max
report_worst_slack -min

# REPAIR
legalize
estimate_parasitics -placement
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin \
    -max_buffer_percent 40 -repair_tns 100
legalize
check_placement -verbose
estimate_parasitics -placement
global_connect

# SUMMARY
set summary [open $reports/6_cts.rpt w]
foreach corner {slow fast} {
    puts $summary [slack_line "setup" max $corner]
    puts $summary [slack_line "hold" min $corner]
}
close $summary
puts [exec cat $reports/6_cts.rpt]

write_db $results/6_cts.odb
