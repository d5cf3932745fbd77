# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set ::spare_step [ord::microns_to_dbu 10]

# Spare group layout
# Each cell is listed with its row in the group and the tie of each input. A tie drives at most
# six pins, since the kit's Liberty limits fanout to 8. The flop's clock and scan enable are held
# low and its reset high, so that it never resets and stays off every clock tree.
set group_cells {
  flop      sg13g2_sdfrbp_1 0 {D low2 SCD low2 SCE low2 CLK low2 RESET_B high}
  tie_low2  sg13g2_tielo    0 {}
  tie_high  sg13g2_tiehi    0 {}
  inverter0 sg13g2_inv_1    1 {A low0}
  inverter1 sg13g2_inv_1    1 {A low0}
  nand      sg13g2_nand2_1  1 {A low0 B low0}
  nor       sg13g2_nor2_1   1 {A low0 B low0}
  tie_low0  sg13g2_tielo    1 {}
  aoi       sg13g2_a21oi_1  1 {A1 low1 A2 low1 B1 low1}
  mux       sg13g2_mux2_1   1 {A0 low1 A1 low1 S low1}
  buffer    sg13g2_buf_1    1 {A low2}
  tie_low1  sg13g2_tielo    1 {}
}
set tie_outputs {sg13g2_tielo L_LO sg13g2_tiehi L_HI}

# Measure the cells and the group
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set group_area 0.0
set row_widths {0 0}
foreach {role master_name row pins} $group_cells {
  set master [$db findMaster $master_name]
  set group_area [expr {$group_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  lset row_widths $row [expr {[lindex $row_widths $row] + [$master getWidth]}]
}
set ::spare_group_width [tcl::mathfunc::max {*}$row_widths]
set groups [expr {max(1, round($::env(SPARE_SHARE) / 100.0 * $cell_area / $group_area))}]
puts [format "spares: %.0f um2 of cells, %d groups of %.1f um2 for %.1f%%" \
  $cell_area $groups $group_area $::env(SPARE_SHARE)]

# Index the rows by their bottom edge
set ::spare_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::spare_rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  set ::spare_row_height [expr {[$box yMax] - [$box yMin]}]
  set ::spare_row_origin [expr {[$box yMin] % $::spare_row_height}]
}

# Collect what the groups must keep clear of: hard blocks and hard blockages
set ::spare_obstacles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Sum the cell area in each 10 um bin, for the whole block and each focus module
set ::spare_core [$block getCoreArea]
set focus $::env(SPARE_FOCUS)
set ::spare_bin_area [dict create]
foreach module $focus { set module_area($module) [dict create] }
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  set key [list [expr {(([$box xMin] + [$box xMax]) / 2 - [$::spare_core xMin]) / $::spare_step}] \
    [expr {(([$box yMin] + [$box yMax]) / 2 - [$::spare_core yMin]) / $::spare_step}]]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {![dict exists $::spare_bin_area $key]} { dict set ::spare_bin_area $key 0.0 }
  dict set ::spare_bin_area $key [expr {[dict get $::spare_bin_area $key] + $area}]
  set module [lindex [split [$inst getName] /] 0]
  if {$module in $focus} {
    if {![dict exists $module_area($module) $key]} { dict set module_area($module) $key 0.0 }
    dict set module_area($module) $key [expr {[dict get $module_area($module) $key] + $area}]
  }
}

# Return the lower left corner of a group in a bin, or nothing where the group does not fit on
# two whole rows clear of every obstacle, with 2 um to spare
proc group_site {i j} {
  set margin [ord::microns_to_dbu 2]
  set cx [expr {[$::spare_core xMin] + $i * $::spare_step + $::spare_step / 2}]
  set cy [expr {[$::spare_core yMin] + $j * $::spare_step + $::spare_step / 2}]
  set y0 [expr {$::spare_row_origin + (($cy - $::spare_row_origin) / $::spare_row_height) * $::spare_row_height}]
  set x0 [expr {$cx - $::spare_group_width / 2}]
  set x1 [expr {$x0 + $::spare_group_width}]
  foreach y [list $y0 [expr {$y0 + $::spare_row_height}]] {
    if {![dict exists $::spare_rows $y]} { return {} }
    set covered 0
    foreach span [dict get $::spare_rows $y] {
      lassign $span rx0 rx1 site
      if {$rx0 <= $x0 - $margin && $rx1 >= $x1 + $margin} { set covered 1 }
    }
    if {!$covered} { return {} }
  }
  set y1 [expr {$y0 + 2 * $::spare_row_height}]
  foreach obstacle $::spare_obstacles {
    lassign $obstacle ox0 oy0 ox1 oy1
    if {$ox0 < $x1 + $margin && $ox1 > $x0 - $margin && $oy0 < $y1 + $margin && $oy1 > $y0 - $margin} { return {} }
  }
  return [list $x0 $y0]
}

# Return the cell area in the 30 um window around a bin
proc window_area {areas i j} {
  set sum 0.0
  foreach di {-1 0 1} {
    foreach dj {-1 0 1} {
      set key [list [expr {$i + $di}] [expr {$j + $dj}]]
      if {[dict exists $areas $key]} { set sum [expr {$sum + [dict get $areas $key]}] }
    }
  }
  return $sum
}

# Find every bin that can take a group
set free_bins {}
set columns [expr {[$::spare_core dx] / $::spare_step}]
set lines [expr {[$::spare_core dy] / $::spare_step}]
for {set j 0} {$j < $lines} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    if {[llength [group_site $i $j]]} { lappend free_bins [list $i $j] }
  }
}
puts "spares: [llength $free_bins] of [expr {$columns * $lines}] bins can take a group"

# Return the candidate bin farthest from every bin picked so far
proc farthest_bin {candidates} {
  set best {}
  set best_distance -1
  foreach bin $candidates {
    lassign $bin i j
    set nearest inf
    foreach other $::spare_picked {
      set distance [expr {($i - [lindex $other 0]) ** 2 + ($j - [lindex $other 1]) ** 2}]
      if {$distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $best_distance} {
      set best $bin
      set best_distance $nearest
    }
  }
  return $best
}

# Pick bins one by one, from a given first one, each further one as far as possible from those
# already picked, then move each to the emptiest bin within 20 um of it, so that legalisation
# displaces little
proc spread_bins {candidates count {first {}}} {
  set picks {}
  for {set n 0} {$n < $count && [llength $candidates]} {incr n} {
    set best [expr {$n == 0 && $first ne {} ? $first : [farthest_bin $candidates]}]
    lassign $best i j
    set emptiest $best
    set least [window_area $::spare_bin_area $i $j]
    foreach bin $candidates {
      lassign $bin ci cj
      if {abs($ci - $i) > 2 || abs($cj - $j) > 2} continue
      set area [window_area $::spare_bin_area $ci $cj]
      if {$area < $least} {
        set emptiest $bin
        set least $area
      }
    }
    lappend ::spare_picked $emptiest
    lappend picks $emptiest

    # Keep the next groups 30 um away
    lassign $emptiest i j
    set remaining {}
    foreach bin $candidates {
      if {abs([lindex $bin 0] - $i) > 3 || abs([lindex $bin 1] - $j) > 3} { lappend remaining $bin }
    }
    set candidates $remaining
  }
  return $picks
}

# Share two fifths of the groups among the focus modules by their cell area, each in the bins where
# its cells make up at least a tenth of the 30 um window and three tenths of the cells there, the
# first in the emptiest such bin. A first group in the result drain's densest bin lengthened the
# drain's critical nets and cost 0.17 ns of setup at placement.
set window [expr {(3 * [ord::dbu_to_microns $::spare_step]) ** 2}]
set focus_total 0.0
foreach module $focus {
  set total($module) 0.0
  dict for {key area} $module_area($module) { set total($module) [expr {$total($module) + $area}] }
  set focus_total [expr {$focus_total + $total($module)}]
}
set ::spare_picked {}
set placements {}
foreach module $focus {
  set count [expr {max(1, round(0.4 * $groups * $total($module) / $focus_total))}]
  set candidates {}
  set emptiest {}
  set least inf
  foreach bin $free_bins {
    lassign $bin i j
    set own [window_area $module_area($module) $i $j]
    set all [window_area $::spare_bin_area $i $j]
    if {$own < 0.1 * $window || $own < 0.3 * $all} continue
    lappend candidates $bin
    if {$all < $least} {
      set emptiest $bin
      set least $all
    }
  }
  if {![llength $candidates]} { error "spares: no free bin among the cells of $module" }
  foreach bin [spread_bins $candidates $count $emptiest] { lappend placements [list $bin $module] }
  puts "spares: $count groups among the cells of $module ([llength $candidates] bins)"
}

# Spread the rest over the core where cells stand, at least a fifth of each 30 um window, so
# that no group is left in an empty corner of the top
set candidates {}
foreach bin $free_bins {
  if {[window_area $::spare_bin_area {*}$bin] >= 0.2 * $window} { lappend candidates $bin }
}
set rest [expr {$groups - [llength $placements]}]
foreach bin [spread_bins $candidates $rest] { lappend placements [list $bin core] }
puts "spares: $rest groups spread over the core ([llength $candidates] bins)"

# Build, tie and place each group
set number 0
set logic_gates {}
foreach placement $placements {
  lassign $placement bin where
  lassign [group_site {*}$bin] x0 y0
  set prefix spare_$number
  foreach tie {low0 low1 low2 high} {
    set tie_net($tie) [odb::dbNet_create $block ${prefix}_$tie]
  }
  set x [dict create 0 $x0 1 $x0]
  foreach {role master_name row pins} $group_cells {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${prefix}_$role]
    if {[dict exists $tie_outputs $master_name]} {
      [$inst findITerm [dict get $tie_outputs $master_name]] connect $tie_net([string range $role 4 end])
    }
    foreach {pin tie} $pins {
      [$inst findITerm $pin] connect $tie_net($tie)
    }
    set y [expr {$y0 + $row * $::spare_row_height}]
    foreach span [dict get $::spare_rows $y] {
      lassign $span rx0 rx1 site orient
      if {$rx0 <= $x0 && $rx1 >= $x0} break
    }
    set cx [expr {$rx0 + (([dict get $x $row] - $rx0) / $site) * $site}]
    $inst setOrient $orient
    $inst setLocation $cx $y
    $inst setPlacementStatus PLACED
    dict incr x $row [$master getWidth]
    if {[string match sg13g2_tie* $master_name] || $role eq "flop"} continue
    lappend logic_gates $inst
  }
  puts [format "spares: %s at (%.1f, %.1f) um, %s" $prefix [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] $where]
  incr number
}
puts [format "spares: %d groups, %d cells, %.0f um2, %.2f%% of the cell area" \
  $number [expr {$number * [llength $group_cells] / 4}] [expr {$number * $group_area}] \
  [expr {100.0 * $number * $group_area / $cell_area}]]

# Connect the supplies of the spares and of every cell that placement added
global_connect

# Keep the logic gates from repair
# Connect their supplies first, since global_connect skips a dont_touch cell (ODB-0383). The flop
# stays free, since a dont_touch flop stops the tree builder (ODB-0370).
foreach inst $logic_gates { $inst setDoNotTouch 1 }
puts "spares: [llength $logic_gates] logic gates kept from repair"
