# Opah-TRK clock tree procedures

# Place a clock buffer at a point in microns, fed from a net, and return the net that it drives
proc add_clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block clknet_[string range $name 7 end]]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  return $output
}

# Run a straight trunk wire from one point toward another and return the net that reaches the
# end. The wire gets a driver of its own at its start and a repeater every pitch, so that no
# buffer drives more than one pitch of wire. A wire up to a quarter pitch longer than a whole
# number of pitches takes no extra repeater, so that legs a few microns apart get the same
# count, and a wire under a quarter pitch takes none at all.
proc trunk_wire {name input from to pitch} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$length < $pitch / 4} { return $input }
  set count [expr {max(1, int(ceil($length / $pitch - 0.25)))}]
  set start [expr {min(10.0, $length / 2) / $length}]
  set net $input
  for {set k 0} {$k < $count} {incr k} {
    set share [expr {$k == 0 ? $start : double($k) / $count}]
    set net [add_clock_buffer clkbuf_${name}_$k sg13g2_buf_16 \
      [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}] $net]
  }
  return $net
}

# Return the register clock pins below a clock net, through buffers and clock gates
proc registers_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst findITerm GCLK] ne "NULL"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[$inst findITerm Q] ne "NULL"} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[$inst findITerm X] ne "NULL" && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

# Return the mean late clock arrival over a list of pins
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [clock_arrival $pin]}] }
  return [expr {$sum / [llength $pins]}]
}

# Put a chain of cells ahead of a buffer's input, beside the buffer
proc insert_ahead {buffer masters prefix} {
  set input [$buffer findITerm A]
  set net [$input getNet]
  $input disconnect
  lassign [$buffer getLocation] x y
  foreach master $masters {
    set index [incr ::clock_inserted]
    set net [add_clock_buffer ${prefix}_$index $master [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $net]
  }
  $input connect $net
}

# Connect held-back memory clock pins to the register tree, on the net that feeds the leaf
# buffer of most of the registers capturing the memory's read data, or further up, until the
# memory is clocked a margin ahead of the earliest of those registers at both corners
proc hang_memories {pins margin} {
  set block [ord::get_db_block]
  # Take the memories by name: their handles sort by memory address, which differs between runs
  foreach memory [lsort -unique [lmap entry $pins {[lindex $entry 0] getName}]] {
    set inst [$block findInst $memory]
    set inst_pins [lmap entry $pins {expr {[[lindex $entry 0] getName] eq $memory ? [lindex $entry 1] : [continue]}}]
    set leaf [$block findInst [lindex [read_data_leaves $inst] 0]]
    set captures {}
    foreach name [read_data_leaves $inst] {
      foreach iterm [[[[$block findInst $name] findITerm X] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} { lappend captures [[$iterm getInst] getName]/CLK }
      }
    }
    set net [[$leaf findITerm A] getNet]
    while {1} {
      foreach pin $inst_pins { [$inst findITerm $pin] connect $net }
      estimate_parasitics -placement
      set late [expr {[tcl::mathfunc::min {*}[lmap pin $captures {get_property [sta::find_pin $pin] arrival_max_rise}]] \
        - [get_property [sta::find_pin [$inst getName]/A_CLK] arrival_max_rise]}]
      set early [expr {[tcl::mathfunc::min {*}[lmap pin $captures {get_property [sta::find_pin $pin] arrival_min_rise}]] \
        - [get_property [sta::find_pin [$inst getName]/A_CLK] arrival_min_rise]}]
      set driver ""
      foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
      set room [expr {[llength [$net getITerms]] <= 9}]
      if {$room && min($late, $early) >= $margin} break
      if {$driver eq "" || [$driver findITerm A] eq "NULL"} { error "no room on the tree for [$inst getName]" }
      foreach pin $inst_pins { [$inst findITerm $pin] disconnect }
      set net [[$driver findITerm A] getNet]
    }
    puts [format "clock sinks: %s from %s, %.3f ns ahead at the slow corner and %.3f at the fast" [$inst getName] [$net getName] $late $early]
  }
}

# Put delay cells and padding buffers ahead of a clock buffer until the mean arrival of a set of
# pins comes within one buffer of a target. A delay cell adds at least 0.6 ns and a buffer at
# least 0.11 ns at the slow corner, so no round overshoots.
proc pad_to {buffer pins target} {
  for {set round 0} {$round < 3} {incr round} {
    set short [expr {$target - [mean_arrival $pins]}]
    set cells [expr {max(0, int($short / 0.6))}]
    set count [expr {max(0, int(($short - 0.66 * $cells) / 0.11))}]
    if {$cells + $count == 0} break
    insert_ahead $buffer [concat [lrepeat $cells sg13g2_dlygate4sd3_1] [lrepeat $count sg13g2_buf_8]] clkbuf_pad
    estimate_parasitics -placement
  }
}

# Swap a clock buffer for the size among the given ones that brings the mean arrival of a set
# of pins closest to a target, and return that arrival
proc trim_buffer {buffer masters pins target} {
  set best ""
  foreach master $masters {
    $buffer swapMaster [[ord::get_db] findMaster $master]
    set arrival [mean_arrival $pins]
    if {$best eq "" || abs($arrival - $target) < abs($best_arrival - $target)} {
      set best $master
      set best_arrival $arrival
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster $best]
  return $best_arrival
}

# Move each leaf buffer that drives registers alone and stands more than a distance in microns
# from them onto the register nearest their centre, for detailed placement to legalize.
# A cluster in a channel between two memories can have its buffer legalized onto the rows past
# the memory, and its wire then crosses the memory.
# The tree builder's dummy loads (a cell whose outputs are left open) on such a leaf move with it,
# and the centre is the registers' alone. In release-11 every leaf of tap_east_3_2 that had a dummy
# stayed past frame buffer bank 1, since a dummy is no register, and one of them, 369 um from its
# three registers, gave their clock pins 204 ps of slew at the typical corner (sign-off allows 150).
# A dummy load: a standard cell with no connected output
proc is_dummy_load {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    if {[$iterm getNet] ne "NULL"} { return 0 }
  }
  expr {$outputs > 0}
}

proc move_far_leaves {distance} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $distance]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [$inst findITerm X] eq "NULL"} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set sinks {}
    set dummies {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      if {[[$sink getMaster] isBlock]} { set sinks {}; break }
      if {[$sink findITerm Q] ne "NULL"} {
        lappend sinks $sink
      } elseif {[is_dummy_load $sink]} {
        lappend dummies $sink
      } else {
        set sinks {}
        break
      }
    }
    if {![llength $sinks]} continue
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
      lassign [$sink getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $sinks]}]
    set centre_y [expr {$sum_y / [llength $sinks]}]
    lassign [$inst getLocation] x y
    if {abs($x - $centre_x) + abs($y - $centre_y) <= $limit} continue
    set nearest ""
    foreach sink $sinks {
      lassign [$sink getLocation] sink_x sink_y
      set gap [expr {abs($sink_x - $centre_x) + abs($sink_y - $centre_y)}]
      if {$nearest eq "" || $gap < $best} {
        set nearest $sink
        set best $gap
      }
    }
    lassign [$nearest getLocation] to_x to_y
    puts [format "clock leaves: %s moved %.0f um to %s, beside its %d sinks and with %d dummy loads" [$inst getName] \
      [ord::dbu_to_microns [expr {abs($x - $to_x) + abs($y - $to_y)}]] [$nearest getName] [llength $sinks] \
      [llength $dummies]]
    foreach cell [concat [list $inst] $dummies] {
      $cell setLocation $to_x $to_y
      $cell setPlacementStatus PLACED
    }
    incr moved
  }
  puts "clock leaves: $moved leaf buffers moved to their sinks"
}
