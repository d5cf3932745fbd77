# Scan chain stitching

source $::env(FLOW_DIR)/lib.tcl

# Stitch by the rough placement
if {[env_var_equals DESIGN_NAME opah_trk]} {
  stitch_top_chains $::env(SCAN_CHAINS) scan_en {scan_in[%d]} {scan_out[%d]}
} else {
  stitch_scan_chains $::env(SCAN_CHAINS) scan_en {scan_in[%d]} {scan_out[%d]}
}
