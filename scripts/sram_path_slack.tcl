source $::env(FLOW_SETTINGS)
source flow/libs.tcl
set database $::env(SRAM_PATH_DB)
set parasitics $::env(SRAM_PATH_SPEF)
set constraints $::env(SRAM_PATH_SDC)
set bar $::env(SRAM_PATH_BAR)

# SLOW CORNER, ROUTED, EXTRACTED
suppress_message STA 1212
foreach lib [concat [cell_libs SS] [macro_libs]] { read_liberty $lib }
read_db $database
set ::clock_tree_built 1
source $constraints
set_propagated_clock [all_clocks]
read_spef $parasitics

# SRAM PATHS
# Into a macro: the issue register to address and control, write data, and the read data
# that comes back through parity, compare and next state into the state SRAM's write.
# Out of a macro: read data into the tag compare and whatever it feeds.
proc worst_slack {args} {
    set worst ""
    foreach path [find_timing_paths {*}$args -path_delay max -group_path_count 1] {
        set slack [format %.1f [get_property $path slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

set failed 0
set worst_in ""
set worst_out ""
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set inputs {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin ne "clk" && [$iterm getNet] ne "NULL"} {
            lappend inputs [get_pins $name/$pin]
        }
    }
    set into [worst_slack -to $inputs]
    set out [worst_slack -from [get_pins $name/clk]]
    set label [string map {\\ ""} $name]
    puts [format "sram_path_slack: %s into %s ps, out of %s ps" $label $into $out]
    foreach slack [list $into $out] {
        if {$slack eq "" } {
            puts "sram_path_slack: FAIL $label has an untimed side"
            set failed 1
        } elseif {$slack < $bar} {
            set failed 1
        }
    }
    if {$into ne "" && ($worst_in eq "" || $into < $worst_in)} { set worst_in $into }
    if {$out ne "" && ($worst_out eq "" || $out < $worst_out)} { set worst_out $out }
}

# VERDICT
puts [format "sram_path_slack: worst into the SRAMs %.1f ps, out of the SRAMs %.1f ps, bar %s ps" \
    $worst_in $worst_out $bar]
if {$failed} {
    puts "sram_path_slack: FAIL"
    exit 1
}
puts "sram_path_slack: PASS"
