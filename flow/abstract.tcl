source flow/common.tcl
source flow/corners.tcl
set corner $::env(FLOW_CORNER)
set view $::env(FLOW_VIEW)

# One corner a session, because with both loaded the fast view takes the slow clock to output.
read_one_corner $corner
read_db $results/final.odb
set_parasitics

# The SDC's driving cell on the clock port would be counted into every arc (about 25 ps),
# so the views are written without it.
rename set_driving_cell {}
proc set_driving_cell {args} {}

read_built_mode repair
read_spef $results/final_$view.spef

# TIMING VIEW
# The top adds its own source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$view -cell_name $design $results/${design}_$view.lib

# PHYSICAL VIEW
if {$view eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
