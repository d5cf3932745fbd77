# Tone engine power grid

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid, whose TopMetal1 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Widen the three straps of each rail nearest the west edge, which faces the top's supply taps
# The top feeds each partition from one TopMetal2 tap strap at its west middle, and the straps
# under that strap carry most of the partition's current into its grid. At 4 um the first one
# read 1.16 of the 125 C current budget in the top's map (signoff-top-5).
add_pdn_stripe -grid core -layer TopMetal1 -width 14.0 -pitch 50.0 -offset 10.0 -number_of_straps 3 -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.0 -offset 160.0 -extend_to_boundary

# Keep every via stack down to Metal1 ten cuts wide, as under a 4 um strap, so that the wide
# straps block no more Metal2 to Metal5 tracks
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 10

# Cross the memories' upright Metal4 supply pins with Metal5
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
  -voltage_domains CORE -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
