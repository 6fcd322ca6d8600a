source flow/common.tcl
read_stage $results/2_floorplan.odb

# TAPS
set vt [lindex $vt_list 0]
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_$vt -endcap_master TAPCELL_ASAP7_75t_$vt \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# GRID
source $pdn_script
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/3_pdn.odb
