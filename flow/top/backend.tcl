# CLOCK TREE
# The victim-buffer macros hang on the register tree, as the partition's SRAMs do. The four
# partitions stay on the tree, which allows for the insertion delay in their timing views.
set cts_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_cluster_size 20
set cts_cluster_diameter 40
set cts_register_tree_macros {fakeregfile_64x64}
set cts_macro_buffer BUFx8_ASAP7_75t_L
# hclk has 44 registers spread over the spine and the strip south of bank 0, and its leaves
# reached 173 um: 37 of their clock pins were over the clock slew limit at TT.
set cts_leaf_span 90
# On the routed top of 47f65fc, an hclk leaf of 16 clock pins within 78 um had 87 ps of clock
# slew at SS and 90 ps at TT, against sign-off's 60 ps.
set cts_leaf_span_nets {*hclk* 60}

# REPAIR
# mbist times every functional path and the BIST paths besides, and the free scan enable
# adds the shift paths for hold.
set repair_mode mbist
set repair_free_ports {scan_en}
# Only shift times the reset pins' removal at their synchronizers, so the repair mode adds
# that check and the tree's repair places its buffers before routing. Placed after the
# route, they cost the ECO a whole reroute.
set repair_extra_sdc flow/top/repair_removal.sdc
set setup_margin 30
set hold_margin 15

# ECO ON THE ROUTED DATABASE
set eco_setup_margin 10
set eco_hold_margin 5
# The first routed top had 273 pins over the slew limit at SS on long wires, which the
# estimates at global route had kept under it.
set eco_repair_design 1

# ROUTING
# The banks' abstract blocks M6, which the global router would take as M7 too (see
# lift_macro_obstructions), so it routes with their M6 obstruction on the block.
set route_block_obstructions {l2c_tag_bank M6}
set route_repair_first 1
set route_fresh_guides 1
# Every net between the west half and the pocket crosses x = 145.8 um in the 71 um between
# the spine's foot and the notch, about 2,000 nets, which a 0.25 adjustment overflows.
set route_adjustment 0.1
# The first detailed route reached 33 violations after twelve iterations, and iterations 13 and
# 14 (about 5 minutes each) left 31: past 20 the router's stubborn rounds only cost time.
set route_iterations 20
# On the tree of 47f65fc, global routing ended at +10.8 ps in the repair mode with this and at
# -7.0 ps without, with no overflow either way. The worst paths are the lookups from the
# banks to the match hub.
set route_resistance_aware 1

# FILL
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
