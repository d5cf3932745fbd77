# Opah-TRK pin placement

source $::env(FLOW_DIR)/lib.tcl

# Return the ports whose names match a pattern and whose bit lies in one lane
proc lane_ports {pattern width lane} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![regexp "^${pattern}\\\[(\[0-9\]+)\\\]$" $name -> bit]} continue
    if {$bit >= $lane * $width && $bit < ($lane + 1) * $width} { lappend found [list $bit $name] }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Return the ports whose names match any of the patterns
proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName]; break }
    }
  }
  return [lsort -dictionary $found]
}

# Line ports up along an edge from a starting point, one pitch apart
# place_pin centres a pin on its location, so each one is moved inward by half its length
# to keep its metal inside the outline. inward is 1 where the die lies toward larger
# coordinates from the edge, and -1 where it lies toward smaller ones.
proc line_up {names layer x y step_x step_y inward} {
  set size [expr {$step_x == 0 ? {0.6 0.3} : {0.3 0.6}}]
  if {$step_x == 0} {
    set x [expr {$x + 0.3 * $inward}]
  } else {
    set y [expr {$y + 0.3 * $inward}]
  }
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
    set x [expr {$x + $step_x}]
    set y [expr {$y + $step_y}]
  }
}

# Bring each sample lane in on the west edge beside its partition
set pitch_y 2.52
set pitch_x 2.40
for {set lane 0} {$lane < 4} {incr lane} {
  set box [[find_macro tone_engine *u_engine$lane] getBBox]
  set names [concat [lane_ports smp_valid 1 $lane] [lane_ports smp_i 16 $lane] [lane_ports smp_q 16 $lane] [lane_ports smp_tone 8 $lane]]
  set y [expr {([ord::dbu_to_microns [$box yMin]] + [ord::dbu_to_microns [$box yMax]]) / 2 - [llength $names] * $pitch_y / 2}]
  line_up $names Metal3 0 $y 0 $pitch_y 1
}

# Place tone lanes 0 and 1 on the notch's west edge beside their partitions' update pins,
# and lanes 2 and 3 on its south edge next to the inner corner
for {set lane 0} {$lane < 4} {incr lane} {
  set names [concat [lane_ports tone_valid 1 $lane] [lane_ports tone_index 10 $lane] [lane_ports tone_word 32 $lane]]
  if {$lane < 2} {
    set box [[find_macro tone_engine *u_engine$lane] getBBox]
    set y [expr {[ord::dbu_to_microns [$box yMax]] - 60}]
    line_up $names Metal3 $::env(NOTCH_X) $y 0 -$pitch_y -1
  } else {
    set x [expr {$::env(NOTCH_X) + 30 + ($lane - 2) * ([llength $names] * $pitch_x + 30)}]
    line_up $names Metal2 $x $::env(NOTCH_Y) $pitch_x 0 -1
  }
}

# Put clocks, resets and test ports on the south edge next to the column, then the result
# stream and APB under the arm
set x [expr {$::env(NOTCH_X) - 150}]
line_up [ports_matching {clk pclk rst_n presetn test_mode scan_* mbist_*}] Metal2 $x 0 $pitch_x 0 1
set x [expr {$::env(NOTCH_X) + 60}]
line_up [ports_matching {res_*}] Metal2 $x 0 $pitch_x 0 1
set x [expr {$::env(NOTCH_X) + 260}]
line_up [ports_matching {apb_*}] Metal2 $x 0 $pitch_x 0 1
