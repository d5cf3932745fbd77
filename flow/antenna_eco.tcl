# Opah-TRK antenna ECO round
#
# The router's antenna check, like the kit's deck, counts a driver's diffusion on the net as a
# diode wherever it joins, and OpenROAD's abstract of a partition carries no antenna values, so
# a few gates pass the flow and sign-off yet read over the limit of 200 on the stricter copy of
# the deck (scripts/strict_antenna.sh), which credits a diffusion only where the metal up to the
# gate's own layer joins it. This round reads that deck's list of such gates from the final GDS
# (ANTENNA_ITEMS: ratio, rule and bounding box in microns a line), finds the input pin of each,
# puts a diode on the free site nearest it and reroutes the net, so that the diode joins on low
# metal beside the gate. It changes nothing else: no cell moves, and only the diodes' nets are
# rerouted.

source $::env(FLOW_DIR)/lib.tcl

read_db $::env(ANTENNA_ODB)
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

# The signal input pins on which a listed gate may stand: those of the standard cell that holds
# it, or a hard block's pins within reach of it along the block's edge (a memory's input gates
# stand up to 40 um inward of its pins, and within 7 um of them along the edge). The gate's own pin is the one on the longest
# net, since the ratio grows with the net's metal; pins whose nets span at least half as much
# are taken too, since the layout gives no name to the gate.
proc antenna_net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [iterm_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![llength $xs]} { return 0 }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

proc antenna_gate_pins {x y reach} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
    if {[[$inst getMaster] getName] in $::antenna_partitions} { return [list partition $inst] }
    set is_block [[$inst getMaster] isBlock]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {$is_block} {
        # A block's input gate stands inward of its pin: count the distance along the edge
        lassign [iterm_centre $iterm] px py
        set across [expr {min($px - [$box xMin], [$box xMax] - $px)}]
        set up [expr {min($py - [$box yMin], [$box yMax] - $py)}]
        set along [expr {$up < $across ? abs($px - $x) : abs($py - $y)}]
        if {$along > $reach} continue
      }
      lappend candidates [list [antenna_net_span $net] $iterm]
    }
  }
  if {![llength $candidates]} { return {} }
  set candidates [lsort -integer -decreasing -index 0 $candidates]
  set longest [lindex $candidates 0 0]
  set pins {}
  foreach candidate $candidates {
    if {2 * [lindex $candidate 0] >= $longest} { lappend pins [lindex $candidate 1] }
  }
  return $pins
}

# Rows, and the spans that placed cells, blocks and hard blockages take in each, fillers
# removed, kept by row bottom
proc antenna_row_spans {} {
  set block [ord::get_db_block]
  set ::antenna_rows {}
  set height 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::antenna_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
    set height [expr {[$box yMax] - [$box yMin]}]
    set bottom [$box yMin]
  }
  set ::antenna_row_height $height
  set ::antenna_row_origin [expr {$bottom % $height}]
  set ::antenna_spans [dict create]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    lappend boxes [$inst getBBox]
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend boxes [$blockage getBBox] }
  }
  foreach box $boxes {
    antenna_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Mark a box as taken in every row that it covers
proc antenna_take {x0 y0 x1 y1} {
  set h $::antenna_row_height
  set y [expr {$::antenna_row_origin + (($y0 - $::antenna_row_origin) / $h) * $h}]
  for {} {$y < $y1} {incr y $h} {
    if {$y + $h <= $y0} continue
    dict lappend ::antenna_spans $y [list $x0 $x1]
  }
}

# The free site nearest a place (dbu), within a window in both directions; the site is then
# taken. A memory's pin edge has a 20 um placement blockage in front of it.
proc antenna_free_site {tx ty width window} {
  set best {}
  foreach row $::antenna_rows {
    lassign $row rx0 ry0 rx1 ry1 step orient
    set dy [expr {abs(($ry0 + $ry1) / 2 - $ty)}]
    if {$dy > $window} continue
    if {$tx + $window < $rx0 || $tx - $window > $rx1} continue
    set spans [expr {[dict exists $::antenna_spans $ry0] ? [dict get $::antenna_spans $ry0] : {}}]
    set x [expr {$rx0 + (($tx - $rx0) / $step) * $step}]
    for {set k 0} {$k * $step <= $window} {incr k} {
      foreach cx [list [expr {$x + $k * $step}] [expr {$x - $k * $step}]] {
        if {$cx < $rx0 || $cx + $width > $rx1} continue
        set cost [expr {abs($cx + $width / 2 - $tx) + $dy}]
        if {$best ne {} && $cost >= [lindex $best 0]} continue
        set free 1
        foreach span $spans {
          if {[lindex $span 0] < $cx + $width && [lindex $span 1] > $cx} { set free 0; break }
        }
        if {$free} { set best [list $cost $cx $ry0 $orient] }
      }
    }
  }
  if {$best eq {}} { return {} }
  lassign $best cost cx cy orient
  antenna_take $cx $cy [expr {$cx + $width}] [expr {$cy + $::antenna_row_height}]
  return [list $cx $cy $orient $cost]
}

# Partitions, whose gates their own antenna round protects: the top sees none of their nets
set ::antenna_partitions [expr {[info exists ::env(ANTENNA_PARTITIONS)] ? $::env(ANTENNA_PARTITIONS) : {}}]

# Read the list
set items {}
set file [open $::env(ANTENNA_ITEMS)]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] eq ""} continue
  if {[llength $line] != 6 || ![string is double [lindex $line 0]]} { error "antenna eco: cannot read '$line'" }
  lappend items $line
}
close $file
puts "antenna eco: [llength $items] gate shapes over the limit"

remove_fillers
antenna_row_spans
global_route -start_incremental

# One diode for each pin found, however many gate shapes stand on it
set protected {}
# Search 60 um around the pin: in front of a memory, the 20 um blockage and the pin diodes and
# logic beyond it left no free site within 30 um of u_phase_memory's A_BIST_ADDR[0] (rc-1)
set window [ord::microns_to_dbu 60]
set reach [ord::microns_to_dbu 12]
set count 0
while {[$block findInst "gate_antenna_diode_$count"] ne "NULL"} { incr count }
foreach item $items {
  lassign $item ratio rule x0 y0 x1 y1
  set x [ord::microns_to_dbu [expr {($x0 + $x1) / 2.0}]]
  set y [ord::microns_to_dbu [expr {($y0 + $y1) / 2.0}]]
  set pins [antenna_gate_pins $x $y $reach]
  if {![llength $pins]} { error "antenna eco: no input pin at ($x0, $y0) for $ratio on $rule" }
  if {[lindex $pins 0] eq "partition"} {
    puts [format "antenna eco: %.1f on %s at (%.2f, %.2f): inside partition %s, left to its own round" \
      $ratio $rule $x0 $y0 [[lindex $pins 1] getName]]
    continue
  }
  foreach iterm $pins {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$name in $protected} continue
    lappend protected $name
    set net [$iterm getNet]
    lassign [iterm_centre $iterm] px py
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lassign [beside_block_pin $iterm $diode_master [ord::microns_to_dbu 1.0]] px py
    }
    set site [antenna_free_site $px $py [$diode_master getWidth] $window]
    if {![llength $site]} { error "antenna eco: no free site within [ord::dbu_to_microns $window] um of $name" }
    lassign $site sx sy orient cost
    set diode [odb::dbInst_create $block $diode_master "gate_antenna_diode_$count"]
    incr count
    [$diode findITerm A] connect $net
    $diode setOrient $orient
    $diode setLocation $sx $sy
    $diode setPlacementStatus PLACED
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts [format "antenna eco: %.1f on %s at (%.2f, %.2f): diode on %s (%s, span %.0f um) %.2f um from the pin" \
      $ratio $rule $x0 $y0 $name [$net getName] [ord::dbu_to_microns [antenna_net_span $net]] [ord::dbu_to_microns $cost]]
  }
}
puts "antenna eco: [llength $protected] diodes"

global_connect
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/antenna_eco_drc.rpt

# The router may move neighbouring nets while it clears its violations, and a moved net can break
# the kit's rule (release-4: u_apb_bridge_core/net5726 at 530 on Metal4), so repair as the ECO
# rounds do, and stop if a violation is left
for {set round 0} {$round < 3} {incr round} {
  set before [count_masters sg13g2_antennanp]
  repair_antennas -iterations 5 -ratio_margin 30
  set added [expr {[count_masters sg13g2_antennanp] - $before}]
  puts "antenna eco: repair round $round added $added diodes"
  if {!$added && ![check_antennas]} break
  detailed_route -output_drc $::env(REPORTS_DIR)/antenna_eco_drc.rpt
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/antenna_eco_antennas.log]} {
  error "antenna eco: the router's antenna check fails after the round"
}
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_OUT)
