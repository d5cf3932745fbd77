# Tone engine pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set height [ord::dbu_to_microns [$die yMax]]
set middle [expr {$height / 2.0}]

# Find the macro rows that bound the logic band
set band_bottom 0.0
set band_top $height
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  if {$y1 < $middle} { set band_bottom [expr {max($band_bottom, $y1)}] }
  if {$y0 > $middle} { set band_top [expr {min($band_top, $y0)}] }
}
puts "logic band $band_bottom to $band_top um"

# Group the ports by where their logic sits
set samples {}
set updates {}
set others {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL"} continue
  if {[string match smp_* $name]} {
    lappend samples $name
  } elseif {[string match upd_* $name]} {
    lappend updates $name
  } elseif {$name ne "clk"} {
    lappend others $name
  }
}

# Bring samples in on the west edge of the logic band
set_io_pin_constraint -pin_names $samples -region left:[expr {$band_bottom + 20}]-[expr {$band_top - 20}]

# Send tone updates from the upper half of the east edge
set_io_pin_constraint -pin_names $updates -region right:[expr {$middle + 20}]-[expr {$band_top - 10}]

# Take the clock in at the middle of the east edge
set_io_pin_constraint -pin_names clk -region right:[expr {$middle - 5}]-[expr {$middle + 5}]

# Keep every other port low on the east edge, below the notch beside u_engine1 at the top
set_io_pin_constraint -pin_names $others -region right:10-$::env(EAST_PIN_SPAN)
puts "pins: [llength $samples] west, [llength $updates] updates, [llength $others] low east"
