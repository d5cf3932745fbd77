# Opah-TRK 1.2 ECO: tapped nets and the paths beside them

# Load one top at the slow corner with its extracted parasitics
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $::env(TAP_ODB)
read_spef $::env(TAP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TAP_SDC)
set_propagated_clock [all_clocks]
set_cmd_units -capacitance fF

# Report the load of each net that the patch taps
foreach name $::env(TAP_NETS) {
  report_net -digits 2 $name
}

# Report the worst setup path into response_rdata[6] and [3], and hold into frames_dropped[15]
foreach bit {6 3} {
  report_checks -path_delay max -to [get_pins u_apb_bridge_core/response_rdata\[$bit\]\$_DFFE_PP_/D] -format full_clock_expanded -digits 3
}
report_checks -path_delay min -to [get_pins u_buffer_control/frames_dropped\[15\]\$_SDFFE_PN0P_/D] -format full_clock_expanded -digits 3
