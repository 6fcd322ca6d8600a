# CLOCK TREE
# The victim-buffer macros hang on the register tree, as the partition's SRAMs do. The four
# partitions stay on the tree, which allows for the insertion delay in their timing views.
set cts_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_cluster_size 20
set cts_cluster_diameter 40
set cts_register_tree_macros {fakeregfile_64x64}
set cts_macro_buffer BUFx8_ASAP7_75t_L

# REPAIR
# mbist times every functional path and the BIST paths besides, and the free scan enable
# adds the shift paths for hold.
set repair_mode mbist
set repair_free_ports {scan_en}
set setup_margin 30
set hold_margin 15

# ECO ON THE ROUTED DATABASE
set eco_setup_margin 10
set eco_hold_margin 5

# ROUTING
set route_repair_first 1
set route_adjustment 0.25
set route_iterations 64

# FILL
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
