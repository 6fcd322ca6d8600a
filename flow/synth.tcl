yosys -import
source $::env(FLOW_SETTINGS)
source flow/libs.tcl
set results $::env(FLOW_RESULTS)
file mkdir $results/reports

# LIBRARIES
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }
foreach lib [concat [cell_libs SS] [macro_libs]] { read_liberty -lib -overwrite $lib }

# ELABORATION
read_slang --top $design -D SYNTHESIS --compat=vcs --ignore-assertions {*}$::env(FLOW_RTL)
hierarchy -check -top $design
synth -top $design -flatten -noabc -run :fine
opt -purge

# CLOCK GATES
if {$infer_clock_gates} {
    clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE
}
synth -top $design -noabc -run fine:
opt -purge

# Flops keep the RTL register names so that scan, sign-off and ECO scripts can find them.
yosys rename -wire

# FLOPS
dfflibmap -liberty [flop_lib SS] {*}$dont_use_args
opt
setundef -zero

# LOGIC
# ABC sees a BUFx2 driver and four BUFx2 inputs as the load on every output.
set constraints $results/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.898"
close $handle
set abc_libs {}
foreach lib [cell_libs SS] { lappend abc_libs -liberty $lib }
abc {*}$abc_libs {*}$dont_use_args -D $clock_period -constr $constraints

# NETLIST
splitnets
opt_clean -purge
set vt [lindex $vt_list 0]
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$vt H -locell TIELOx1_ASAP7_75t_$vt L
tee -o $results/reports/synth_check.txt check
set stat_libs $abc_libs
foreach lib [macro_libs] { lappend stat_libs -liberty $lib }
tee -o $results/reports/synth_stat.txt stat {*}$stat_libs
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
