# Deliberately broken partition floorplan

# Turn the loop-state memory's pins away from the logic band
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *loop_memory* [$inst getName]]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation [$box xMin] [$box yMin]
  }
}

# Move a sample pin to the east edge
set die [$block getDieArea]
place_pin -pin_name smp_valid -layer Metal3 -location [list [ord::dbu_to_microns [$die xMax]] 300] -pin_size {0.6 0.3}

# Take the first spare flop's scan input off its tie, which puts it among the chained flops
[[$block findInst spare_0_flop] findITerm SCD] disconnect

write_db $::env(BROKEN_ODB)
