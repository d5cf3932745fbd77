# Floorplan and scan check

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures 0
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# Report one rule
proc expect {ok text} {
  if {$ok} {
    puts "  pass  $text"
  } else {
    puts "  FAIL  $text"
    incr ::failures
  }
}

# Return the macro whose instance name matches a pattern
proc macro {pattern} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { return $inst }
  }
  error "no macro matches $pattern"
}

# Return the edge of a macro that its signal pins lie on
proc pin_edge {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  set x [expr {($sum_x / $count - [$box xMin]) / double([$box getDX])}]
  set y [expr {($sum_y / $count - [$box yMin]) / double([$box getDY])}]
  if {$y < 0.1} { return south }
  if {$y > 0.9} { return north }
  if {$x < 0.1} { return west }
  if {$x > 0.9} { return east }
  return none
}

# Return the edge and position (um) of a port
proc port_place {name} {
  set bterm [$::block findBTerm $name]
  set die [$::block getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x <= [$die xMin] + 1000} { return [list west [um $y] [[$box getTechLayer] getName]] }
      if {$x >= [$die xMax] - 1000} { return [list east [um $y] [[$box getTechLayer] getName]] }
      if {$y <= [$die yMin] + 1000} { return [list south [um $x] [[$box getTechLayer] getName]] }
      if {$y >= [$die yMax] - 1000} { return [list north [um $x] [[$box getTechLayer] getName]] }
      if {[on_die_edge $x $y]} { return [list notch [um $y] [[$box getTechLayer] getName]] }
      return [list inside 0 [[$box getTechLayer] getName]]
    }
  }
  return [list unplaced 0 none]
}

# Tell whether a point (dbu) lies on an edge of the die outline, notch included
proc on_die_edge {x y} {
  set corners [[$::block getDieAreaPolygon] getPoints]
  for {set index 1} {$index < [$corners size]} {incr index} {
    set a [$corners get [expr {$index - 1}]]
    set b [$corners get $index]
    set on_x [expr {abs($x - [$a x]) <= 1000 && abs($x - [$b x]) <= 1000 && $y >= min([$a y], [$b y]) && $y <= max([$a y], [$b y])}]
    set on_y [expr {abs($y - [$a y]) <= 1000 && abs($y - [$b y]) <= 1000 && $x >= min([$a x], [$b x]) && $x <= max([$a x], [$b x])}]
    if {$on_x || $on_y} { return 1 }
  }
  return 0
}

# Check that ports matching a pattern sit on one edge between two heights or widths
proc expect_ports {pattern edge low high} {
  set wrong {}
  set count 0
  foreach bterm [$::block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getSigType] ne "SIGNAL"} continue
    incr count
    lassign [port_place [$bterm getName]] side position
    if {$side ne $edge || $position < $low || $position > $high} { lappend wrong "[$bterm getName] ($side [format %.1f $position])" }
  }
  expect [expr {$count > 0 && [llength $wrong] == 0}] \
    "$count ports $pattern on the $edge edge within [format %.0f $low] to [format %.0f $high] um [lrange $wrong 0 3]"
}

# Measure utilization and keep-outs
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} { lappend macros $inst }
}
set utilization [expr {100.0 * $used / $core_area}]
puts "$env(BLOCK): core [format %.1f [um [$core dx]]] x [format %.1f [um [$core dy]]] um, utilization [format %.1f $utilization]%"

puts "utilization"
if {$env(BLOCK) eq "tone_engine"} {
  expect [expr {$env(CORE_UTILIZATION) == 54}] "core sized for 54% of cells and macros (CORE_UTILIZATION $env(CORE_UTILIZATION))"
  expect [expr {$utilization >= 54.0 && $utilization <= 75.0}] "placed utilization [format %.1f $utilization]% within 54 to 75%"
} else {
  expect [expr {$utilization <= 75.0}] "placed utilization [format %.1f $utilization]% at most 75%, the outline following the partitions"
}

puts "keep-outs"
foreach inst $macros {
  set box [$inst getBBox]
  set edge [pin_edge $inst]
  set keepout [expr {[[$inst getMaster] getName] eq "tone_engine" ? $env(PARTITION_KEEPOUT) : $env(MACRO_KEEPOUT)}]
  set margin [ord::microns_to_dbu $keepout]
  set wide [ord::microns_to_dbu [expr {$edge eq "none" ? $keepout : $env(MACRO_PIN_KEEPOUT)}]]
  set x0 [expr {[$box xMin] - ($edge eq "west" ? $wide : $margin)}]
  set y0 [expr {[$box yMin] - ($edge eq "south" ? $wide : $margin)}]
  set x1 [expr {[$box xMax] + ($edge eq "east" ? $wide : $margin)}]
  set y1 [expr {[$box yMax] + ($edge eq "north" ? $wide : $margin)}]
  set inside 0
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || [[$other getMaster] isFiller]} continue
    set o [$other getBBox]
    if {[$o xMin] < $x1 && [$o xMax] > $x0 && [$o yMin] < $y1 && [$o yMax] > $y0} { incr inside }
  }
  set text [expr {$edge eq "none" ? "" : " ($env(MACRO_PIN_KEEPOUT) um on its $edge pin edge)"}]
  expect [expr {$inside == 0}] "no cell within $keepout um of [$inst getName]$text: $inside found"
}

# Check the partition's macro rows and pins
if {$env(BLOCK) eq "tone_engine"} {
  puts "macros"
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set center [expr {([$core xMin] + [$core xMax]) / 2}]
  foreach {pattern row side orient facing} {
    *phase* north west R0 south
    *fit*   north east R0 south
    *word*  south west MX north
    *loop*  south east MX north
  } {
    set inst [macro $pattern]
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set at_row [expr {$row eq "north" ? $y > $middle : $y < $middle}]
    set at_side [expr {$side eq "west" ? $x < $center : $x > $center}]
    expect [expr {$at_row && $at_side && [$inst getOrient] eq $orient && [pin_edge $inst] eq $facing}] \
      "[$inst getName] in the $row row, $side, $orient, pins facing $facing ([$inst getOrient], [pin_edge $inst])"
  }

  puts "pins"
  set height [um [[$block getDieArea] yMax]]
  set band_bottom [um [[[macro *word*] getBBox] yMax]]
  set band_top [um [[[macro *phase*] getBBox] yMin]]
  expect_ports smp_* west $band_bottom $band_top
  expect_ports upd_* east [expr {$height / 2}] $height
  expect_ports clk east [expr {$height / 2 - 20}] [expr {$height / 2 + 20}]
  foreach pattern {rpt_* cfg_* bist_* frame_start rst_n test_mode scan_*} {
    expect_ports $pattern east 0 $env(EAST_PIN_SPAN)
  }
}

# Check the top's notched outline, partition column, frame buffers, pins and taps
if {$env(BLOCK) eq "opah_trk"} {
  puts "outline"
  set corners [[$block getDieAreaPolygon] getPoints]
  set points {}
  for {set index 0} {$index < [$corners size]} {incr index} {
    set point [list [um [[$corners get $index] x]] [um [[$corners get $index] y]]]
    if {$point ni $points} { lappend points $point }
  }
  set width [um [[$block getDieArea] xMax]]
  set height [um [[$block getDieArea] yMax]]
  set notch_x [expr {0.6 * $width}]
  set notch_y [expr {0.55 * $height}]
  set inner 0
  foreach point $points {
    if {abs([lindex $point 0] - $notch_x) < 1.0 && abs([lindex $point 1] - $notch_y) < 1.0} { set inner 1 }
  }
  expect [expr {[llength $points] == 6 && $inner}] \
    "outline notched at the northeast, 40% of the width by 45% of the height ($points)"

  puts "partitions"
  set partitions {}
  set banks {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "tone_engine"} { lappend partitions $inst } else { lappend banks $inst }
  }
  set partitions [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $partitions]
  set names [lmap inst $partitions {$inst getName}]
  expect [expr {$names eq {u_engine0 u_engine1 u_engine2 u_engine3}}] "partitions stacked u_engine0 at the top to u_engine3 ($names)"
  set west [lsort -unique [lmap inst $partitions {[$inst getBBox] xMin}]]
  expect [expr {[llength $west] == 1 && [lsort -unique [lmap inst $partitions {$inst getOrient}]] eq "R0"}] "one west column, all R0"
  set column_right 0
  for {set index 0} {$index < [llength $partitions]} {incr index} {
    set box [[lindex $partitions $index] getBBox]
    set column_right [expr {max($column_right, [um [$box xMax]])}]
    if {$index == 0} continue
    set channel [expr {[um [[[lindex $partitions [expr {$index - 1}]] getBBox] yMin]] - [um [$box yMax]]}]
    expect [expr {$channel >= 40.0 && $channel <= 50.0}] "channel above [[lindex $partitions $index] getName] [format %.2f $channel] um, within 40 to 50"
  }
  expect [expr {abs([um [lindex $west 0]] - 40.0) < 1.0}] "40 um ingress strip west of the column ([format %.2f [um [lindex $west 0]]] um)"
  set strip [expr {$notch_x - $column_right}]
  expect [expr {$strip >= 119.0}] "[format %.1f $strip] um strip between the column and the notch"
  set highest 0
  foreach iterm [[lindex $partitions 1] getITerms] {
    set mterm [$iterm getMTerm]
    set name [$mterm getName]
    if {[$mterm getSigType] ne "SIGNAL" || [string match smp_* $name] || [string match upd_* $name] || $name eq "clk"} continue
    set highest [expr {max($highest, [um [[$iterm getBBox] yMax]])}]
  }
  expect [expr {$highest > 0 && $highest < $notch_y}] \
    "u_engine1 pins to the top logic end at [format %.2f $highest] um, under the notch's bottom edge at [format %.2f $notch_y] um"

  puts "frame buffers"
  set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $banks]
  set orients [lmap inst $banks {$inst getOrient}]
  set facing [lmap inst $banks {pin_edge $inst}]
  expect [expr {$orients eq {MX R0 MX R0} && $facing eq {north south north south}}] "two face-to-face pairs, R0 over MX ($orients, pins $facing)"
  foreach {lower upper} $banks {
    set channel [expr {[um [[$upper getBBox] yMin]] - [um [[$lower getBBox] yMax]]}]
    expect [expr {$channel >= 80.0 && $channel < 90.0}] "channel [format %.2f $channel] um between [$lower getName] and [$upper getName]"
  }
  set east [lsort -unique [lmap inst $banks {[$inst getBBox] xMax}]]
  expect [expr {[llength $east] == 1 && [um [lindex $east 0]] > $width - 20}] "one column at the east side of the arm"

  puts "pins"
  for {set lane 0} {$lane < 4} {incr lane} {
    set box [[lindex $partitions $lane] getBBox]
    expect_ports "smp_valid\\\[$lane\\\]" west [um [$box yMin]] [um [$box yMax]]
  }
  foreach {lanes edge} {{0 1} west {2 3} south} {
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
      if {![regexp {^tone_[a-z]+\[([0-9]+)\]$} [$bterm getName] -> bit]} continue
      set lane [expr {[string match tone_valid* [$bterm getName]] ? $bit : ([string match tone_index* [$bterm getName]] ? $bit / 10 : $bit / 32)}]
      if {$lane ni $lanes} continue
      incr count
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {$edge eq "west" && (abs($x - $notch_x) > 1 || $y < $notch_y)} { lappend wrong [$bterm getName] }
      if {$edge eq "south" && (abs($y - $notch_y) > 1 || $x < $notch_x)} { lappend wrong [$bterm getName] }
    }
    expect [expr {$count == 86 && [llength $wrong] == 0}] "$count ports of tone lanes $lanes on the notch's $edge edge [lrange $wrong 0 3]"
  }
  foreach pattern {res_* apb_* clk pclk rst_n presetn test_mode scan_* mbist_*} {
    expect_ports $pattern south 0 $width
  }

  puts "supply taps"
  foreach net_name {VDD VSS} {
    set west_taps 0
    set south_taps 0
    set other 0
    foreach bterm [[$block findNet $net_name] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne "TopMetal2"} {
            incr other
          } elseif {[$box xMin] == 0} {
            incr west_taps
          } elseif {[$box yMin] == 0} {
            incr south_taps
          } else {
            incr other
          }
        }
      }
    }
    expect [expr {$west_taps == 4 && $south_taps == 1 && $other == 0}] \
      "$net_name taps on TopMetal2: $west_taps west, $south_taps south, $other elsewhere"
  }
}

# Return the scan inputs and ports that a net reaches through buffers
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in(\[[0-9]+\])$} $pin -> bit]} {
        lappend found [list block $inst $bit]
      } elseif {$pin eq "A" && ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} { lappend nets $out }
      }
    }
  }
  return $found
}

# Tell whether a tie cell drives a pin
proc tie_driven {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# Trace every scan chain from its input port, leaving out the spare flops, whose scan input
# a tie cell holds
puts "scan chains"
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input eq "NULL"} continue
  if {[string match spare_* [$inst getName]] && [tie_driven $scan_input]} {
    incr spare_flops
    continue
  }
  dict set scan_flops [$inst getName] 0
}
puts "  $spare_flops spare flops with their scan inputs tied, off the chains"
set chained 0
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] scan_in*]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set end ""
  set clocks {}
  set partitions_crossed {}
  while {$length <= [dict size $scan_flops]} {
    set loads [chain_loads $net]
    set crossing [lsearch -inline -index 0 $loads block]
    if {$crossing ne ""} {
      lassign $crossing kind partition bit
      lappend partitions_crossed [$partition getName]
      set net [[$partition findITerm "scan_out$bit"] getNet]
      if {$net eq "NULL"} break
      continue
    }
    set flops [lsearch -all -inline -index 0 $loads flop]
    if {[llength $flops] != 1} {
      # Take the chain's own scan output where the last flop also drives a functional port
      set ports [lsearch -all -inline -index 0 $loads port]
      set end [lsearch -inline -exact -index 1 $ports "scan_out\[$chain\]"]
      if {$end eq ""} { set end [lindex $ports 0] }
      break
    }
    set last [lindex $flops 0 1]
    incr length
    dict incr scan_flops [$last getName]
    set clock_net [[$last findITerm CLK] getNet]
    if {$clock_net ne "NULL"} { dict set clocks [$clock_net getName] 1 }
    set net [[$last findITerm Q] getNet]
    if {$net eq "NULL"} break
  }
  set first_stage 0
  if {$last ne ""} {
    set d_net [[$last findITerm D] getNet]
    if {$d_net ne "NULL" && [llength [$d_net getBTerms]]} { set first_stage 1 }
  }
  incr chained $length
  expect [expr {$length > 0 && [lindex $end 1] eq "scan_out\[$chain\]" && !$first_stage}] \
    "chain $chain: $length flops from scan_in\[$chain\] to [expr {$end eq {} ? {no port} : [lindex $end 1]}] through [expr {[llength $partitions_crossed] ? $partitions_crossed : {no partition}}], last flop not fed from a port"
}
set twice [llength [dict filter $scan_flops value 2*]]
expect [expr {$chained == [dict size $scan_flops] && $twice == 0}] \
  "every one of [dict size $scan_flops] scan flops in exactly one chain ($chained chained)"

# Check routing layers and supply pins
puts "routing layers"
set top_layer [expr {$env(BLOCK) eq "tone_engine" ? "Metal5" : "TopMetal1"}]
set pin_layer [expr {$env(BLOCK) eq "tone_engine" ? "TopMetal1" : "TopMetal2"}]
expect [expr {$env(MAX_ROUTING_LAYER) eq $top_layer}] "signals routed up to $top_layer (MAX_ROUTING_LAYER $env(MAX_ROUTING_LAYER))"
foreach net_name {VDD VSS} {
  set layers {}
  set net [$block findNet $net_name]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { dict set layers [[$box getTechLayer] getName] 1 }
    }
  }
  expect [expr {[dict keys $layers] eq $pin_layer}] "$net_name block pins on $pin_layer ([dict keys $layers])"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  lassign [port_place [$bterm getName]] side position layer
  if {$side in {inside unplaced} || [[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]} {
    expect 0 "signal port [$bterm getName] on the die edge at or below $top_layer ($side, $layer)"
  }
}
if {$env(BLOCK) eq "tone_engine"} {
  foreach inst $macros {
    set box [$inst getBBox]
    set straps 0
    foreach swire [[$block findNet VDD] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "Metal5"} continue
        if {[$wire xMin] < [$box xMax] && [$wire xMax] > [$box xMin] && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} { incr straps }
      }
    }
    expect [expr {$straps > 0}] "Metal5 VDD straps across [$inst getName]: $straps"
  }
}

puts "check_floorplan: $failures failed"
exit [expr {$failures > 0}]
