# CLOCK TREE
set cts_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_cluster_size 20
set cts_cluster_diameter 40

# REPAIR
# mbist times every functional path and the BIST paths besides, and the free scan enable
# adds the shift paths for hold.
set repair_mode mbist
set repair_free_ports {scan_en}
set setup_margin 45
set hold_margin 15

# ECO ON THE ROUTED DATABASE
set eco_setup_margin 10
set eco_hold_margin 12

# ROUTING
set route_adjustment 0.25
set route_iterations 64

# FILL
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
