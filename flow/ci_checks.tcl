# Placed-design checks for CI

# Load the views at both corners
source $::env(FLOW_DIR)/lib.tcl
read_views
read_db $::env(CHECK_ODB)
set failures 0

# Read one mode's constraints
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Fail on an unconstrained endpoint, an unclocked register or a port without a delay
puts "constraints: $::env(CHECK_SDC)"
if {![check_setup -verbose]} {
  puts "FAIL: check_setup"
  incr failures
}

# Fail on a macro that is off the grid, outside the core or overlapping another
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    puts "FAIL: $name is not fixed"
    incr failures
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "FAIL: $name is off the manufacturing grid"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL: $name lies outside the core"
    incr failures
  }
  foreach other $macros {
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      puts "FAIL: $name overlaps [$other getName]"
      incr failures
    }
  }
  lappend macros $inst
}
puts "macros checked: [llength $macros]"

# Fail on a supply pin that is not on a supply net
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open < 10} { puts "FAIL: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
      incr open
    }
  }
}
if {$open} { incr failures }

# Fail on a grid that does not hold together
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "FAIL: grid of $net: $message"
    incr failures
  }
}

puts "ci checks: $failures failed"
exit [expr {$failures > 0}]
