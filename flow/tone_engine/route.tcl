# Tone engine global route follow-up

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
