# Opah-TRK clock tree follow-up

# Clock each frame buffer ahead of the registers that capture its read data
source $::env(FLOW_DIR)/lib.tcl
hang_on_register_tree $::frame_buffer_clock_pins

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Feed the ingress strip's leaf buffers along the channels between the partitions. The tree
# builder fed them across the partitions from the east of the column, about 1 ns after the
# other registers, which the port budgets and the hold repair of the sample inputs then paid for.
set strip_edge [ord::microns_to_dbu [expr {$::env(WEST_STRIP) + 10}]]
west_clock_ribs $strip_edge [ord::microns_to_dbu 250]
set search [ord::microns_to_dbu 1200]
balance_clock_ribs $search 1
balance_clock_ribs $search
balance_clock_ribs $search

# Give registers left on long branch nets a leaf buffer of their own, and bring the clock
# gates' branches back toward the mean
buffer_branch_sinks [ord::microns_to_dbu 400]
advance_clock_gates 0.15

# Repair setup and hold against the propagated clock
repair_timing_helper
detailed_placement
check_placement -verbose

# Connect the supplies of the tree and repair buffers
global_connect
report_worst_slack -max
report_worst_slack -min
