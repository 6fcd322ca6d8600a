# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 and M6 straps over the top's own rows, and the mesh on M7 to M9 over
# the whole L. M7 is also the top's only signal layer over a bank: its straps, a pair every
# 10.8 um, take about 11% of its tracks, where global routing used 9% of them. M8 and M9 carry
# no signals, so their straps are as wide as the deck allows (2 um) and a pair stands every
# 5.4 um, 1 um from the next. Each bank draws about 38 mA through its M6 pins; with a pair every
# 21.6 um on M7 to M9 (1.6 um wide on M8 and M9) the static drop read 5.1% in the middle of the
# banks, and 1.7% with this grid on the same routed database and the same bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 0.4 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 0.4 -pitch 5.4 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between M6 and M7 and between M8 and M9 break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# BANKS
# Each bank brings its grid up to M6 power pins, which the M7 straps above cross. The halo
# stops the core grid's M5 and M6 straps 1 um or more short of every bank (the rails still
# reach its edge): without it the straps under bank 3 ended 0.126 um from its pin edge, and
# the detailed route kept about 30 spacing violations there between strap ends and the wires
# into pins above them. Rows in the gap would hang on their rails alone, so the floorplan
# leaves none along a pin edge.
define_pdn_grid -name banks -macro -cells l2c_tag_bank -grid_over_boundary -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.34 0.08}

# VICTIM BUFFER
# The macros' supply bars run east-west on M4, and the macros are narrower than the M7 pitch,
# so each carries its own M5 to M7 straps up to the M8 mesh.
define_pdn_grid -name victim -macro -cells fakeregfile_64x64 -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid victim -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid victim -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid victim -layer M7 -width 0.544 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_connect -grid victim -layers {M4 M5}
add_pdn_connect -grid victim -layers {M5 M6}
add_pdn_connect -grid victim -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid victim -layers {M7 M8}
