# Scan flop swap

source $::env(FLOW_DIR)/lib.tcl

# Swap flops before the grid, since scan_replace fails once it is built
swap_scan_flops

# Read the constraints again, because the swap replaces every flop and an exception that
# named a replaced pin would otherwise be written out without that end, far wider. The
# stale bounds on the asynchronous resets are removed first.
if {[env_var_exists_and_non_empty ASYNC_RESETS]} {
  unset_path_exceptions -from [get_ports $::env(ASYNC_RESETS)]
  unset_path_exceptions -hold -from [get_ports $::env(ASYNC_RESETS)]
}
read_sdc $::env(FLOW_SDC)
