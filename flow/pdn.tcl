# Power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Rails on M1 and M2 follow the rows. M5 and M6 straps carry the current up to a mesh on M8 and M9, whose M9
# straps are the block's supply pins. The pitches keep the estimated static drop under 1%.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 0.8 -spacing 1.0 -pitch 21.6 -offset 2.0
# The M9 offset puts the last pair over the east column of command queues, which at an offset of 2.0 um drew
# their current 6 um along M6 to the nearest M9 strap and dropped 2.3% of VSS at sign-off.
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 1.0 -pitch 10.8 -offset 6.9

# Join the layers
# M6 and M8 run the same way, so M6 reaches the mesh through via stacks where it crosses M9. The generator's
# own cut pitch breaks the V6 spacing rule, so the stacks and the M8 to M9 vias get 0.114 um. Its wide V6
# cuts (0.288 um long, 0.034 um apart) break the same rule, so the stacks use plain cuts. Five columns of
# cuts keep the stack's M7 pad under the 0.64 um width limit of M7. The mesh straps stay under 1 um wide,
# because wider M8 takes 1 um of spacing and then blocks the stacks beside it.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.114 0.114} -dont_use_vias {M7_M6wide.*} -max_columns 5
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Build the macro grid
# The macros' supply pins are M4 rails across their whole width. M5 straps over each macro join them to the
# core grid's M6. The grid's halo stays inside the rows' halo, or the rails beside a macro lose their vias.
# The straps are 2.7 um apart, because a register file's current flows along its thin rails to the nearest
# strap, and at 5.4 um the register files had the worst drop of the block.
define_pdn_grid -name memories -macro -default -voltage_domains CORE -halo 0.54
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.2
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
