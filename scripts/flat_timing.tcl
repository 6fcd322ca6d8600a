set started [clock seconds]
set phase_start $started
set phases {}
set top moray_l2c
set partition l2c_tag_bank
set macro_cells {fakeram_256x64 fakeregfile_64x64}
set failures {}

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

proc input {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { fail "input $name is not set" }
    return $default
}

# INPUTS
set mode [input FLAT_MODE]
set corner [input FLAT_CORNER]
if {$corner ni {SS FF}} { fail "corner $corner is neither SS nor FF" }
set clocks [input FLAT_CLOCKS propagated]
if {$clocks ni {propagated ideal}} { fail "FLAT_CLOCKS $clocks is neither propagated nor ideal" }
set top_netlist [input FLAT_TOP_NETLIST]
set bank_netlist [input FLAT_BANK_NETLIST]
set top_spef [input FLAT_TOP_SPEF]
set bank_spef [input FLAT_BANK_SPEF]
set top_sdc [input FLAT_TOP_SDC constraints/${top}_$mode.sdc]
set bank_sdc [input FLAT_BANK_SDC constraints/${partition}_$mode.sdc]
set report_file [input FLAT_REPORT]
set sram_bar [input FLAT_SRAM_BAR 40]
if {![string is double -strict $sram_bar]} { fail "FLAT_SRAM_BAR $sram_bar is not a number of ps" }
input FLOW_HOME
foreach file [list $top_netlist $bank_netlist $top_spef $bank_spef $top_sdc $bank_sdc] {
    if {![file readable $file]} { fail "missing $file" }
}
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "flat timing of $top, mode $mode, corner $corner, $clocks clocks"
puts $report "netlists $top_netlist $bank_netlist"
puts $report "parasitics $top_spef, $bank_spef"
puts $report "constraints $top_sdc, $bank_sdc"

proc phase {name} {
    set now [clock seconds]
    lappend ::phases "$name [expr {$now - $::phase_start}] s"
    set ::phase_start $now
}

proc section {title} {
    puts $::report "\n$title"
}

proc captured {args} {
    sta::redirect_string_begin
    uplevel 1 $args
    return [sta::redirect_string_end]
}

proc ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

# LIBRARIES
# The ASAP7 clock gates put the condition (ENA) + (!ENA * SE) on their clock arc, and OpenSTA
# stops the clock at every gate once case analysis holds SE, so shift mode would lose every
# gated register. The sequential libraries are read from a copy without that condition, as in
# the sign-off. The platform macros have a typical view only, and the constraints derate them.
proc ungated_copy {lib} {
    set folder [file dirname $::report_file]/liberty
    set copy $folder/[file tail $lib]
    if {[file exists $copy] && [file mtime $copy] >= [file mtime $lib]} { return $copy }
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set pattern {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n}
    if {![regsub -all $pattern $text {\1} text]} { fail "no clock-gate condition in $lib" }
    file mkdir $folder
    set handle [open $copy.[pid] w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $copy.[pid] $copy
    return $copy
}

set vt_list {L R SL}
source flow/libs.tcl
suppress_msg 1212
foreach lib [concat [cell_libs $corner] $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeregfile_64x64.lib] {
    if {![file readable $lib]} { fail "missing $lib" }
    if {[string match *_SEQ_* [file tail $lib]]} { set lib [ungated_copy $lib] }
    read_liberty $lib
}

# NETLISTS
read_verilog $bank_netlist
read_verilog $top_netlist
if {[catch {link_design $top} message]} { fail "link: $message" }
set banks {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $partition} { lappend banks [get_full_name $cell] }
}
if {![llength $banks]} { fail "no instance of $partition in $top_netlist" }
foreach bank $banks {
    if {![get_property [get_cells $bank] is_hierarchical]} { fail "$bank is not linked to the netlist of $partition" }
}
set bank_pattern "^([join $banks |])/"

# PARASITICS
read_spef $top_spef
set spef_paths [input FLAT_BANK_SPEF_PATHS $banks]
foreach bank $spef_paths {
    if {$bank ni $banks} { fail "no instance $bank of $partition" }
    read_spef -path $bank $bank_spef
}

phase load

# TOP CONSTRAINTS
# The top's port budgets count from the mean clock arrival at its own registers, as in its own
# sign-off, so the banks' registers and the macros are kept out of that mean.
proc top_registers_only {args} {
    if {![regexp {/opt/signoff/sdc\.tcl} [lindex $args 0]]} return
    if {[info commands ::clock_arrival::every_latency] eq ""} {
        rename ::clock_arrival::latencies ::clock_arrival::every_latency
    }
    proc ::clock_arrival::latencies {{skip {}}} {
        set found {}
        dict for {clock pins} [every_latency [concat $skip $::macro_cells]] {
            dict for {pin corners} $pins {
                if {![regexp $::bank_pattern [sta::get_full_name $pin]]} { dict set found $clock $pin $corners }
            }
        }
        return $found
    }
}

if {$clocks eq "propagated"} { set ::clock_tree_built 1 }
trace add execution source leave top_registers_only
if {[catch {source $top_sdc} message]} { fail "top constraints: $message" }
trace remove execution source leave top_registers_only

section "TOP CONSTRAINTS"
if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] clock pin
        puts $report "port budgets on $clock from the register nearest the top's mean arrival, $pin"
    }
} else {
    puts $report "port budgets on the ideal clocks"
}

# PARTITION CONSTRAINTS
# The partition's mode SDC is read once for each instance, in an interpreter of its own in which
# the partition's ports are the instance's pins. Exceptions, case analysis and derates are
# applied. Commands that model the boundary are dropped, because the top's own clock, drivers,
# loads and logic stand there now. Any other command stops the run.
set applied_commands {set_case_analysis set_timing_derate set_false_path set_multicycle_path set_max_delay
    set_min_delay set_disable_timing}
set dropped_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_input_delay set_output_delay set_driving_cell set_load
    set_input_transition}

proc object_names {words} {
    set named {}
    foreach word $words {
        if {![regexp {^_[0-9a-f]+_p_} [lindex $word 0]]} { lappend named $word; continue }
        set names [lmap object $word { sta::get_full_name $object }]
        if {[llength $names] > 3} { set names "[lrange $names 0 2] and [expr {[llength $names] - 3}] more" }
        lappend named [join $names " "]
    }
    return [join $named " "]
}

proc bank_command {bank action command args} {
    puts $::report "$action $bank $command [object_names $args]"
    dict incr ::bank_counts $action
    if {$action eq "applied"} { uplevel #0 [list $command {*}$args] }
}

proc bank_patterns {bank words} {
    set patterns {}
    foreach word $words {
        if {[string match -* $word]} continue
        foreach pattern $word { lappend patterns $bank/$pattern }
    }
    return $patterns
}

proc bank_ports {bank args} {
    set pins [get_pins -quiet [bank_patterns $bank $args]]
    if {![llength $pins]} { error "no port of $bank matches $args" }
    return $pins
}

proc bank_objects {command bank args} {
    set objects [$command -quiet [bank_patterns $bank $args]]
    if {![llength $objects]} { error "nothing in $bank matches $command $args" }
    return $objects
}

proc bank_port_pins {bank direction} {
    return [get_pins -quiet -filter "direction == $direction" $bank/*]
}

proc bank_mean_arrival {clock} {
    return [list -clock $clock]
}

proc apply_bank_sdc {file bank} {
    set child [interp create]
    foreach command {get_clocks all_clocks get_lib_cells} { $child alias $command $command }
    $child alias get_ports bank_ports $bank
    foreach command {get_pins get_cells get_nets} { $child alias $command bank_objects $command $bank }
    $child alias all_inputs bank_port_pins $bank input
    $child alias all_outputs bank_port_pins $bank output
    $child alias at_mean_arrival bank_mean_arrival
    foreach command $::applied_commands { $child alias $command bank_command $bank applied $command }
    foreach command $::dropped_commands { $child alias $command bank_command $bank dropped $command }
    $child alias budget_helper bank_command $bank dropped source /opt/signoff/sdc.tcl
    $child eval {
        rename source tcl_source
        proc source {file} {
            if {[file normalize $file] eq "/opt/signoff/sdc.tcl"} { budget_helper; return }
            uplevel #0 [list tcl_source $file]
        }
    }
    set status [catch {$child eval [list source $file]} message]
    interp delete $child
    if {$status} { fail "partition constraints for $bank: $message" }
}

section "PARTITION CONSTRAINTS"
set bank_counts {applied 0 dropped 0}
foreach bank $banks { apply_bank_sdc $bank_sdc $bank }
puts $report "[dict get $bank_counts applied] commands applied, [dict get $bank_counts dropped] dropped"

if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }
phase constraints

# ANNOTATION
# Every net that has a load must carry parasitics. A net without loads has none to carry, and a
# tie cell's net is constant.
proc leaf_pins {net} {
    set pins {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {![get_property $pin is_hierarchical]} { lappend pins $pin }
    }
    return $pins
}

proc driver_loads {name} {
    set object [get_pins -quiet $name]
    if {$object eq ""} { set object [get_ports -quiet $name] }
    if {$object eq ""} { return -1 }
    return [expr {[llength [get_fanout -from $object -flat -pin_levels 1]] - 1}]
}

proc is_tie {name} {
    set pin [get_pins -quiet $name]
    return [expr {$pin ne "" && [regexp {^TIE} [get_property [get_cells -of_objects $pin] ref_name]]}]
}

section "ANNOTATION"
set unannotated {}
set partial {}
set kind ""
foreach line [split [captured report_parasitic_annotation -report_unannotated] \n] {
    if {[regexp {^Found \d+ unannotated} $line]} { set kind full; continue }
    if {[regexp {^Found \d+ partially} $line]} { set kind partial; continue }
    if {[regexp {^ (\S.*)$} $line -> name]} {
        if {$kind eq "full"} { lappend unannotated $name }
        if {$kind eq "partial"} { lappend partial $name }
    }
}
set no_load 0
set tied 0
set missing {}
foreach name $unannotated {
    set loads [driver_loads $name]
    if {$loads == 0} { incr no_load; continue }
    if {[is_tie $name]} { incr tied; continue }
    lappend missing $name
}
foreach name $partial {
    if {[is_tie $name]} { incr tied; continue }
    lappend missing "$name (partly)"
}
puts $report "unannotated drivers [llength $unannotated], partly annotated [llength $partial]"
puts $report "without loads $no_load, tie cells $tied, missing parasitics [llength $missing]"
foreach name [lrange $missing 0 49] { puts $report "  $name" }
if {[llength $missing]} {
    set banks_hit {}
    foreach name $missing {
        if {[regexp $bank_pattern $name -> bank] && $bank ni $banks_hit} { lappend banks_hit $bank }
    }
    if {![llength $banks_hit]} { set banks_hit top }
    lappend failures "annotation $mode $corner [llength $missing] nets without parasitics in [join $banks_hit " "], first [lindex $missing 0]"
}

# A script that works on the loaded design in place of the checks (FLAT_HOOK): the list of
# sizes for the top's slew fix comes from one (scripts/flat_sizing.tcl, make flat-sizing). Such
# a run reports no figure of this script.
if {[info exists ::env(FLAT_HOOK)] && $::env(FLAT_HOOK) ne ""} {
    close $report
    source $::env(FLAT_HOOK)
    exit 0
}

# CLOCKS
section "CLOCKS"
set unclocked [captured check_setup -verbose -no_clock]
if {[string trim $unclocked] ne ""} {
    puts $report $unclocked
    lappend failures "clocks $mode $corner registers without a clock"
} else {
    puts $report "every register clock pin has a clock"
}
set untimed [captured check_setup -verbose -unconstrained_endpoints]
if {[string trim $untimed] ne ""} {
    puts $report [join [lrange [split $untimed \n] 0 50] \n]
    lappend failures "clocks $mode $corner [lindex [split [string trim $untimed] \n] 0]"
} else {
    puts $report "every endpoint is constrained"
}

# SLACK
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set hold_tns [sta::total_negative_slack_cmd min]

proc worst_path {side} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} { return "none" }
    set end [lindex $ends 0]
    return "[get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
}

section "SETUP PATHS"
puts $report [captured report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1]
section "HOLD PATHS"
puts $report [captured report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1]

set summary [format "flat_timing %s %s setup WNS %s ps TNS %s ps hold WNS %s ps TNS %s ps" $mode $corner \
    [ps $setup_wns] [ps $setup_tns] [ps $hold_wns] [ps $hold_tns]]
set worst_setup "flat_timing $mode $corner worst setup [worst_path max]"
set worst_hold "flat_timing $mode $corner worst hold [worst_path min]"
puts $summary
puts $worst_setup
puts $worst_hold

phase slack

# Setup counts at the slow corner, hold at both.
if {$corner eq "SS" && $setup_wns < 0} { lappend failures "setup $mode $corner WNS [ps $setup_wns] ps" }
if {$hold_wns < 0} { lappend failures "hold $mode $corner WNS [ps $hold_wns] ps" }

# FUNCTIONAL SRAM PATHS
# Address, control and write data into every macro, and the bank macros' read data into the
# tag compare, launched at the macro's clock pin. The margin is a func requirement at SS only.
# It is measured ahead of the boundary section, which propagates the clocks of a run on ideal clocks.
proc worst_slack {args} {
    set worst ""
    foreach end [find_timing_paths {*}$args -path_delay max -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc slack_text {slack} {
    if {$slack eq ""} { return "-" }
    return [format %.1f $slack]
}

if {$mode eq "func" && $corner eq "SS"} {
    section "SRAM PATHS"
    set failures_before [llength $failures]
    set memories {}
    foreach cell [get_cells -hierarchical *] {
        if {[get_property $cell ref_name] in $macro_cells} { lappend memories $cell }
    }
    set memory_count 22
    if {[llength $memories] != $memory_count} {
        lappend failures "sram_paths $mode $corner [llength $memories] macros found, not $memory_count"
    }

    set short {}
    set worst_into ""
    set worst_out ""
    foreach memory $memories {
        set name [get_full_name $memory]
        set label [string map {\\ ""} $name]
        set inputs {}
        set memory_clocks {}
        foreach pin [get_pins -of_objects $memory -filter "direction == input"] {
            if {[get_property $pin is_clock]} { lappend memory_clocks $pin } else { lappend inputs $pin }
        }
        set into [worst_slack -to $inputs]
        set out ""
        set in_bank [regexp $bank_pattern $name]
        if {$in_bank} { set out [worst_slack -from $memory_clocks] }
        set line [format "flat_sram_paths: %s into %s ps, out of %s ps" $label [slack_text $into] [slack_text $out]]
        puts $line
        puts $report $line

        if {$into eq ""} { lappend failures "sram_paths $mode $corner $label has no timed path into it" }
        if {$in_bank && $out eq ""} { lappend failures "sram_paths $mode $corner $label has no timed path out of it" }
        foreach slack [list $into $out] {
            if {$slack ne "" && $slack < $sram_bar && $label ni $short} { lappend short $label }
        }
        if {$into ne "" && ($worst_into eq "" || $into < $worst_into)} { set worst_into $into; set worst_into_pins $inputs }
        if {$out ne "" && ($worst_out eq "" || $out < $worst_out)} { set worst_out $out; set worst_out_pins $memory_clocks }
    }

    if {[llength $short]} {
        lappend failures "sram_paths $mode $corner [llength $short] of [llength $memories] macros under the $sram_bar ps bar, first [lindex $short 0]"
    }
    set verdict [expr {[llength $failures] > $failures_before ? "FAIL" : "PASS"}]
    set line [format "flat_sram_paths: worst into the SRAMs %s ps, out of the SRAMs %s ps, bar %s ps, %s" \
        [slack_text $worst_into] [slack_text $worst_out] $sram_bar $verdict]
    puts $line
    puts $report $line

    if {$worst_into ne ""} {
        puts $report "\nworst path into an SRAM"
        puts $report [captured report_checks -path_delay max -to $worst_into_pins -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1]
    }
    if {$worst_out ne ""} {
        puts $report "\nworst path out of an SRAM"
        puts $report [captured report_checks -path_delay max -from $worst_out_pins \
            -format full_clock_expanded -fields {slew cap fanout} -digits 1]
    }
    phase sram_paths
}

# BOUNDARY CLOCKS
# For each partition instance, the registers on its port paths: top registers that launch into
# its inputs or capture from its outputs, and its own registers behind those pins, in all and by
# interface (the port name's prefix). Only registers on clk count, because the banks' paths to
# hclk registers are clock-domain crossings. A pin that case analysis holds constant carries no
# path. Each register's arrival is the mean of its early and late clock arrival.
set clock_pins {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set cell [string range $name 0 [expr {[string last / $name] - 1}]]
    if {[get_property [get_cells $cell] ref_name] in $macro_cells} continue
    dict set clock_pins $cell $pin
}

proc registers_of {pins side} {
    set found {}
    foreach pin $pins {
        set name [get_full_name $pin]
        set cell [string range $name 0 [expr {[string last / $name] - 1}]]
        if {![dict exists $::clock_pins $cell]} continue
        set owner [expr {[regexp $::bank_pattern $cell -> bank] ? $bank : "top"}]
        if {$owner eq $side} { dict set found $cell [dict get $::clock_pins $cell] }
    }
    return [dict values $found]
}

proc constant {pins} {
    foreach pin $pins {
        if {[sta::pin_sim_logic_value $pin] in {0 1}} { return 1 }
    }
    return 0
}

# {group {top_registers bank_registers}} for one instance
proc boundary_registers {bank} {
    set pins {}
    foreach port [get_pins $bank/*] {
        set name [get_full_name $port]
        if {$name eq "$bank/clk"} continue
        set inner [get_nets -quiet $name]
        set outer [get_nets -quiet -of_objects $port]
        if {$inner eq "" || $outer eq ""} continue
        set inside [leaf_pins $inner]
        if {[constant $inside]} continue
        regexp {^[a-z]+} [string range $name [string length $bank/] end] group
        set direction [get_property $port direction]
        foreach pin $inside {
            if {[get_property $pin direction] eq $direction} { dict lappend pins [list $group $direction inside] $pin }
        }
        foreach pin [leaf_pins $outer] {
            if {[regexp "^$bank/" [get_full_name $pin]] || [get_property $pin direction] eq $direction} continue
            dict lappend pins [list $group $direction outside] $pin
        }
    }
    set found {}
    foreach group [lsort -unique [lmap key [dict keys $pins] { lindex $key 0 }]] {
        set top_registers {}
        set bank_registers {}
        foreach {direction side search owner} [list \
            input outside [list get_fanin -flat -startpoints_only -to] top \
            input inside [list get_fanout -flat -endpoints_only -from] $bank \
            output inside [list get_fanin -flat -startpoints_only -to] $bank \
            output outside [list get_fanout -flat -endpoints_only -from] top] {
            set key [list $group $direction $side]
            if {![dict exists $pins $key]} continue
            set registers [registers_of [{*}$search [dict get $pins $key]] $owner]
            if {$owner eq "top"} { lappend top_registers {*}$registers } else { lappend bank_registers {*}$registers }
        }
        dict set found $group [list [lsort -unique $top_registers] [lsort -unique $bank_registers]]
    }
    return $found
}

proc clock_arrival {pin} {
    set clock [sta::find_clock clk]
    set vertex [lindex [$pin vertices] 0]
    set early ""
    set late ""
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ clk \^ \(clock prop} [$path tag]]} continue
            set time [expr {[$path arrival] - [$clock time rise]}]
            if {$side eq "min" && ($early eq "" || $time < $early)} { set early $time }
            if {$side eq "max" && ($late eq "" || $time > $late)} { set late $time }
        }
        $paths finish
    }
    if {$early eq "" || $late eq ""} { error "no propagated clk arrival at [get_full_name $pin]" }
    return [expr {($early + $late) / 2}]
}

proc statistics {times} {
    set count [llength $times]
    if {!$count} { return {0 0 0 0} }
    set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
    return [list $count $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

sta::worst_slack_cmd max
set boundary {}
foreach bank $banks { dict set boundary $bank [boundary_registers $bank] }

# Without the top's tree, every top register is at its ideal arrival of zero. The banks' trees
# are then timed from their clock pins, which are given the slew that the partition's clock port
# has in its own sign-off (its BUFx4 driving cell).
set arrival {}
if {$clocks eq "ideal"} {
    set root_slew [dict get {SS 14 FF 7} $corner]
    set roots {}
    foreach bank $banks {
        dict set roots $bank {}
        foreach pin [leaf_pins [get_nets $bank/clk]] {
            if {[get_property $pin direction] eq "input"} { dict lappend roots $bank $pin }
        }
        set_assigned_transition -rise -fall $root_slew [dict get $roots $bank]
    }
    set_propagated_clock [all_clocks]
    captured report_clock_latency
}
dict for {bank groups} $boundary {
    set offset 0.0
    if {$clocks eq "ideal"} {
        set offset [expr {[tcl::mathop::+ {*}[lmap pin [dict get $roots $bank] { clock_arrival $pin }]] / \
            [llength [dict get $roots $bank]]}]
    }
    dict for {group registers} $groups {
        lassign $registers top_registers bank_registers
        foreach pin $top_registers {
            if {![dict exists $arrival $pin]} {
                dict set arrival $pin [expr {$clocks eq "ideal" ? 0.0 : [clock_arrival $pin]}]
            }
        }
        foreach pin $bank_registers {
            if {![dict exists $arrival $pin]} { dict set arrival $pin [expr {[clock_arrival $pin] - $offset}] }
        }
    }
}

proc side_line {label pins} {
    lassign [statistics [lmap pin $pins { dict get $::arrival $pin }]] count mean low high
    return [list $count $mean $low $high [format "%s %d registers mean %s ps spread %s ps (%s to %s)" \
        $label $count [ps $mean] [ps [expr {$high - $low}]] [ps $low] [ps $high]]]
}

section "BOUNDARY CLOCKS"
puts $report "registers on the port paths of each instance, arrival in ps, skew = bank mean - top mean"
if {$clocks eq "ideal"} {
    puts $report "top clock ideal (no tree), bank arrivals from the bank clock pin at a $root_slew ps slew"
}
dict for {bank groups} $boundary {
    set every_top {}
    set every_bank {}
    dict for {group registers} $groups {
        lappend every_top {*}[lindex $registers 0]
        lappend every_bank {*}[lindex $registers 1]
    }
    lassign [side_line top [lsort -unique $every_top]] top_count top_mean top_low top_high top_text
    lassign [side_line bank [lsort -unique $every_bank]] bank_count bank_mean bank_low bank_high bank_text
    if {!$top_count || !$bank_count} { lappend failures "boundary $bank has no registers on one side" }
    set line [format "boundary %s %s top_mean %s ps top_spread %s ps bank_mean %s ps bank_spread %s ps skew %s ps" \
        $bank $corner [ps $top_mean] [ps [expr {$top_high - $top_low}]] [ps $bank_mean] \
        [ps [expr {$bank_high - $bank_low}]] [ps [expr {$bank_mean - $top_mean}]]]
    puts $line
    puts $report $line
    puts $report [format "  widest skew %s ps (latest bank to earliest top), %s ps (earliest bank to latest top)" \
        [ps [expr {$bank_high - $top_low}]] [ps [expr {$bank_low - $top_high}]]]
    dict for {group registers} $groups {
        lassign [side_line top [lindex $registers 0]] top_count top_mean top_low top_high top_text
        lassign [side_line bank [lindex $registers 1]] bank_count bank_mean bank_low bank_high bank_text
        set skew [expr {$top_count && $bank_count ? "[ps [expr {$bank_mean - $top_mean}]] ps" : "none"}]
        puts $report [format "  %-5s %s, %s, skew %s" $group $top_text $bank_text $skew]
    }
}

phase boundary

# SUMMARY
section "SUMMARY"
puts $report $summary
puts $report $worst_setup
puts $report $worst_hold
set runtime "flat_timing $mode $corner runtime [expr {[clock seconds] - $started}] s ([join $phases ", "])"
puts $report $runtime
puts $runtime
close $report

# REPORT SECTIONS
set handle [open $report_file]
set text [read $handle]
close $handle
foreach {title pattern} {
    "TOP CONSTRAINTS" {\nTOP CONSTRAINTS\nport budgets }
    "PARTITION CONSTRAINTS" {\nPARTITION CONSTRAINTS\n(applied|dropped) }
    "ANNOTATION" {\nANNOTATION\nunannotated drivers }
    "CLOCKS" {\nCLOCKS\n}
    "SETUP PATHS" {\nSETUP PATHS\n\s*Startpoint: }
    "HOLD PATHS" {\nHOLD PATHS\n\s*Startpoint: }
    "SUMMARY" {\nSUMMARY\nflat_timing \S+ \S+ setup WNS -?\d}
} {
    if {![regexp $pattern $text]} { lappend failures "report section $title missing from $report_file" }
}
if {$mode eq "func" && $corner eq "SS"} {
    if {![regexp {\nSRAM PATHS\nflat_sram_paths: \S+ into } $text] ||
        ![regexp {\nflat_sram_paths: worst into the SRAMs \S+ ps, out of the SRAMs \S+ ps, bar \S+ ps, (PASS|FAIL)\n} $text]} {
        lappend failures "report section SRAM PATHS missing from $report_file"
    }
}
foreach bank $banks {
    if {![regexp "\nboundary $bank $corner top_mean" $text]} { lappend failures "report section BOUNDARY CLOCKS has no line for $bank" }
}

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} { exit 1 }
puts "flat_timing $mode $corner PASS"
