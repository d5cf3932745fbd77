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
if {![check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -multiple_clock \
  -loops -generated_clocks]} {
  puts "FAIL: check_setup"
  incr failures
}

# Leave out of the unclocked registers only the spare flops whose clock a tie cell holds
set block [ord::get_db_block]
with_output_to_variable report { check_setup -verbose -no_clock }
set unclocked 0
set spares 0
foreach line [split $report "\n"] {
  if {![regexp {^\s+(\S+)/(\S+)$} $line -> name pin]} continue
  set inst [$block findInst $name]
  set driver ""
  if {$inst ne "NULL" && [string match spare_* $name] && [[$inst findITerm $pin] getNet] ne "NULL"} {
    foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [[[$iterm getInst] getMaster] getName] }
    }
  }
  if {[string match sg13g2_tie* $driver]} {
    incr spares
  } else {
    puts "FAIL: unclocked register pin $name/$pin"
    incr unclocked
  }
}
puts "unclocked: $spares spare flops with their clocks tied, $unclocked other register pins"
if {$unclocked} { incr failures }

# Fail on a macro that is off the grid, outside the core or overlapping another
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
