# Tone engine memory pin diodes

source $::env(FLOW_DIR)/lib.tcl

# Put a diode beside each memory input driven from over 300 um away, where the router credits
# the distant driver's diffusion and the stricter deck does not
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  place_block_pin_diodes $master sg13g2_antennanp $::env(MACRO_PIN_KEEPOUT) \
    {A_CLK B_CLK} 300 input memory_[string tolower [string range $master 11 12]]
}

# Connect and legalize them
global_connect
detailed_placement
check_placement -verbose
