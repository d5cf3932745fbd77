# Opah-TRK global route hooks

source $::env(FLOW_DIR)/lib.tcl

# The flow sources this file both before and after global routing
if {![grt::have_routes]} {
  # Move the ports onto the tracks, since the router stops on a pin shape off the
  # manufacturing grid (DRT-0416) where the pin placer left them between tracks
  snap_pins_to_tracks

  # Put diodes on the nets across the partitions' edges, whose gates and drivers the
  # partition abstract hides from the router's antenna check: one fixed beside each pin, with
  # the cells in its way moved aside by the legalization below, and one beside each gate that
  # a partition drives
  place_block_pin_diodes tone_engine sg13g2_antennanp $::env(PARTITION_KEEPOUT)
  add_block_diodes tone_engine sg13g2_antennanp $::env(PARTITION_KEEPOUT)

  # Put a diode beside each frame-buffer memory input driven from over 300 um away. The BIST
  # broadcast reached two memories' address inputs over 349 um of Metal5, 214.4 on the
  # stricter deck (release-2), which the router rated with the distant driver's diffusion.
  place_block_pin_diodes RM_IHPSG13_2P_512x32_c2_bm_bist sg13g2_antennanp $::env(MACRO_PIN_KEEPOUT) \
    {A_CLK B_CLK} 300 input memory

  # Connect the diodes' supplies and legalize them
  global_connect
  detailed_placement
  check_placement -verbose

  # Derate Metal2 to Metal4 less than in the partition. The ingress logic and its hold
  # buffers fill the 40 um west strip, where every net runs along the strip and overflows
  # the upright tracks at the partition's derates.
  set_global_routing_layer_adjustment Metal2 0.2
  set_global_routing_layer_adjustment Metal3 0.3
  set_global_routing_layer_adjustment Metal4 0.1
  return
}

# Repair antennas with a 30% margin on the ratio, so that the detailed route's
# small changes in wire length don't bring violations back
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Connect the supplies of the repair diodes
global_connect

# Report timing at global route
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
