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
