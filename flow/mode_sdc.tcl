# Hand-off constraints of one mode

foreach lib $::env(MODE_SDC_LIBS) { read_liberty $lib }
read_db $::env(MODE_SDC_ODB)
read_spef $::env(MODE_SDC_SPEF)

# Set the variables that sign-off gives the constraints at its slow corner
foreach {name value} [list SIGNOFF_MODE $::env(MODE_SDC_MODE) SIGNOFF_CORNER $::env(MODE_SDC_CORNER) \
                        SIGNOFF_ROLE slow {*}$::env(MODE_SDC_VARS)] {
  set ::$name $value
  set ::env($name) $value
}

# Read the mode's constraints against the built tree, as sign-off sources them
set ::clock_tree_built 1
foreach file $::env(MODE_SDC_FILES) { source $file }
set_propagated_clock [all_clocks]

# Write them resolved, with a note of where they came from
set output $::env(MODE_SDC_OUT)
write_sdc -no_timestamp -digits 6 $output.body
set body [open $output.body]
set sdc [open $output w]
puts $sdc "# $::env(DESIGN_NAME) $::env(MODE_SDC_MODE) mode, from [join $::env(MODE_SDC_FILES) {, }] at the $::env(MODE_SDC_CORNER) corner"
puts $sdc "# Written by scripts/mode_sdc.sh on the routed database and its parasitics. Every port delay"
puts $sdc "# counts from the clock pin that -reference_pin names, the register nearest the mean clock"
puts $sdc "# arrival, so read it with the block's netlist and SPEF."
puts $sdc "set_units -time [sta::unit_scale_abbreviation time]s -capacitance [sta::unit_scale_abbreviation capacitance]F"
puts -nonewline $sdc [read $body]
close $body
close $sdc
file delete $output.body
puts "mode_sdc: wrote $output"
