# Opah-TRK clock tree follow-up

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Repair setup and hold against the propagated clock
repair_timing_helper
detailed_placement
check_placement -verbose

# Connect the supplies of the tree and repair buffers
global_connect
report_worst_slack -max
report_worst_slack -min
