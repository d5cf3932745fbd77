# Opah-TRK global placement follow-up

# Stitch the chains, then add the spares off them
source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/spares.tcl
