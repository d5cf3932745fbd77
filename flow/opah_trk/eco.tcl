# Opah-TRK timing ECO

source $::env(FLOW_DIR)/lib.tcl

# Load the routed block and its constraints against the built tree
read_views
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Repair from sign-off's own parasitics, with slew and capacitance repair on the long nets
# across the die, which the estimate before routing reads short
repair_round $::env(ECO_SPEF_DIR) 25
report_worst_slack -max
report_worst_slack -min
write_db $::env(ECO_OUT)
