# Tone engine global route follow-up

source $::env(FLOW_DIR)/lib.tcl

# Take out the chains of buffers that setup repair strung at global route. Its estimate reads
# setup about 0.6 ns worse than extraction, and where it could not mend a path it left up to 19
# buffers in a row on it: 2.2 ns on the worst path of signoff-te-5 (0.016 ns of slack). With
# the chains taken out of te-route-2's global-route database, placement's estimate put that
# path's slack from 0.14 ns to over 0.19 ns. The ECO round repairs what extraction shows.
global_route -start_incremental
if {[remove_buffer_chains 3]} {
  detailed_placement
}
global_route -end_incremental

# Repair antennas with a 30% margin on the ratio, so that the detailed route's
# small changes in wire length don't bring violations back
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Connect the supplies of the diodes
global_connect

# Report congestion and timing at global route
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
