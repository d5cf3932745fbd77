# Partition abstract views

# Read one corner only, so that each view keeps its own clock-to-output
set corner $::env(ABSTRACT_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }
read_db $::env(ABSTRACT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the routed block's extracted parasitics, or estimate them before routing
if {$::env(ABSTRACT_SPEF) ne ""} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}

# Read the flow's constraints against the built tree
# They leave the test inputs free, so that the view holds the arcs of every mode. A Liberty view
# has no modes, and the level above times its shift and BIST modes against the same view. The
# functional constraints would drop the partition's setup and hold checks on the BIST bus,
# scan_en and test_mode.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Drop the port drivers, which write_timing_model would count into every arc
set_drive 0 [all_inputs]

# Write the timing view, and the layout view once
set stem $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $stem\_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stem.lef
}
puts "abstract: $stem\_$corner.lib"
