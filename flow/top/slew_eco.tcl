# SLEW FIX OF THE TOP (flow/slew_fix.tcl)
# An input of that stage only, so that a new value reruns it and the stages after it, and not
# the ECO before it. Slews in ps at SS, lengths in um.

# The library's max_transition on every cell pin, and the share below it that the stage aims
# for. The make signoff run at cd4723a read 49 pins over 320 ps at SS and 48 at FF on sign-off's
# own extraction, the worst at 373 ps; the flow's extraction of the same database reads slews a
# few percent apart from sign-off's, so the target keeps a tenth in hand.
set slew_limit 320
set slew_margin 10

# Sizes from flat timing (scripts/flat_sizing.tcl, make flat-sizing), which the top on the
# partitions' views does not see. Empty for none. The ECO's first pass applies them after its
# repair, so the list comes from the database before it, of the same netlist: the top's
# global-routed database on its global routes (make flat-sizing FLAT_TOP=placed
# FLAT_PLACED=build/flat/grt FLAT_CLOCKS=propagated FLAT_TOP_DB=build/moray_l2c/7_grt.odb).
# flow/top/flat_sizes_cd4723a.txt, from the final netlists of cd4723a, was applied by the
# slew fix stage up to ba7bed8 and names cells of that netlist only.
set slew_sizes flow/top/flat_sizes.txt

# High-fanout nets: at cd4723a, nets of 45, 43, 31 and 31 loads behind placement buffers ran
# about 200 um over M2 to M4 each, in routes of many short pieces, and gave 37 of the 49 pins.
# A buffer for each cluster of loads adds its own delay and takes the long wire and its slow
# edge off the far loads. The repair mode times the banks' arcs 27% slower, and there the four
# nets' drivers had 18.1 to 38.0 ps of setup slack; flat timing of the first run of this stage
# read 42 to 72 ps through them (func, SS). A net whose driver has less than split_min_slack
# in the repair mode has its long guides promoted instead (below), which adds no cell.
set split_min_loads 12
set split_cluster_loads 12
set split_buffer BUFx6f_ASAP7_75t_L
set split_min_slack 15

# Nets that a partition drives, which the top cannot size: bank 3's da_cmd_data outputs face
# the notch, and the top's wires run 138 to 143 um down M3 in the 6 um between the bank and the
# notch to their first repeaters, the nearest cells that have a row. M7 has a third of M3's resistance per um
# (ASAP7 platform RC: 12.5 and 36.3 ohm/um). Straight guides of promote_min_length or more move
# up to these layers.
set promote_vertical M7
set promote_horizontal M6
set promote_min_length 30

# Nets on partition pins promoted in any case, in both passes, by glob patterns of pins: bank
# 3's da_cmd_data outputs, for the wires above. Each bit has the same long wire to its first
# repeater, and the ECO's repair gives some of these nets new buffers, whose wires the pass
# judges on estimates only, so the whole bus goes up whatever the pass reads on it.
set promote_pins {u_bank3/da_cmd_data*}

# Nets promoted in any case, by name, each for a path that flat timing reads as failing.
# scan_out[44]: its output buffer stands 110 um east of the west column, which has no rows, and
# its wire runs 112 um over M2 and 146 um over M3 to the port, 297 ps of the path from bank 3's
# replay registers (flat timing at cd4723a, -18.6 ps; -13.9 ps with the sizes above).
set promote_nets {scan_out[44]}
