source $::env(FLOW_SETTINGS)
source flow/libs.tcl
set corner $::env(CORNER)
set views $::env(BANK_VIEWS)
set name [dict get {SS slow TT typical FF fast} $corner]

foreach lib [concat [cell_libs $corner] [macro_libs]] { read_liberty $lib }
read_db $::env(BANK_DB)

# CONSTRAINTS WITHOUT THE INPUT DRIVER
# write_timing_model counts the driving cell of the clock port into every arc, so the views
# come from the mbist constraints with set_driving_cell turned into a no-op, in every file
# that they source. The mbist mode leaves the BIST select free, so the functional and the BIST
# arcs are both kept.
rename set_driving_cell ""
proc set_driving_cell {args} {}

# A routed partition comes with its extracted parasitics and its built tree, so the views carry
# its clock insertion delay (min and max clock tree path) for the top's tree builder. A placed
# one is timed on estimates with ideal clocks.
if {[info exists ::env(BANK_SPEF)] && $::env(BANK_SPEF) ne ""} {
    set ::clock_tree_built 1
    source constraints/${design}_mbist.sdc
    set_propagated_clock [all_clocks]
    read_spef $::env(BANK_SPEF)
} else {
    source constraints/${design}_mbist.sdc
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

# VIEWS
# One corner a session, so the fast view keeps its own clock-to-output. The top adds its own
# source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$name $views/${design}_$name.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
