# Flat timing of opah_trk

# Name the run
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set check "flat_timing: $mode $corner"
set started [clock seconds]

# Print a progress line
proc progress {text} {
  puts "$::check: $text ([expr {[clock seconds] - $::started}] s)"
  flush stdout
}

# Read the corner's Liberty
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
progress "read [llength $::env(FLAT_LIBERTY)] Liberty files"

# Link the top over the partition's netlist
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -no_black_boxes opah_trk
set partitions [lmap instance [get_cells -quiet -filter "ref_name == tone_engine" *] { get_full_name $instance }]
if {![llength $partitions]} {
  error "no instance of tone_engine in the top's netlist"
}
progress "linked [sta::network_leaf_instance_count] cells, tone_engine as [join $partitions {, }]"

# Read the top's parasitics first. A partition's port net joins the top net that it hangs on
# only in this order, since a later read of the top net replaces the partition's part of it.
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $partitions {
  read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
}
progress "read the parasitics of the top and of [llength $partitions] partition copies"

# Tell whether a driver reaches a load on any level
proc loaded {driver} {
  set found 0
  set pins [$driver connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_load] && ([$pin is_leaf] || [$pin is_top_level_port])} {
      set found 1
      break
    }
  }
  $pins finish
  return $found
}

# Count drivers with loads that lack parasitics, in whole or in part. Unloaded outputs (the
# tree's dummy loads, unused macro outputs) have no wire and do not count, and a driver that
# cannot be found again by its name does.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
set section ""
set unannotated {}
set partial {}
foreach line $annotation {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section whole
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section part
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    if {$section eq "part"} {
      lappend partial $name
      continue
    }
    set driver [get_pins -quiet $name]
    if {![llength $driver] && [llength [get_ports -quiet $name]]} {
      set driver [sta::get_port_pin [get_ports $name]]
    }
    if {![llength $driver] || [loaded [lindex $driver 0]]} {
      lappend unannotated $name
    }
  }
}
set nets [sta::network_net_count]
set missing [expr {[llength $unannotated] + [llength $partial]}]
set limit $::env(FLAT_MAX_UNANNOTATED)
progress "unannotated: [llength $unannotated] loaded drivers without parasitics and [llength $partial] in part, of $nets nets"
foreach name [lrange [concat $unannotated $partial] 0 19] {
  puts "$check: unannotated driver $name"
}
if {$missing > $limit * $nets} {
  error "$missing unannotated drivers, over [expr {$limit * 100}]% of $nets nets"
}

# Name the level that holds a pin: a partition instance or the top
proc level {pin} {
  set name [get_full_name $pin]
  foreach instance $::partitions {
    if {[string first "$instance/" $name] == 0} {
      return $instance
    }
  }
  return top
}

# Count the port budgets from the top's own registers, as the top's sign-off does with the
# partitions and SRAMs as macros. Flat, the SDC's helper would take the mean over every partition
# register and SRAM clock pin as well, and move the budgets by the partitions' clock trees.
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
  set found [::sta::all_registers_flat {*}$args]
  if {"-clock_pins" ni $args} {
    return $found
  }
  lmap pin $found {
    if {[level $pin] ne "top" || [get_property [[$pin instance] liberty_cell] is_memory]} {
      continue
    }
    set pin
  }
}

# Apply the mode's constraints from the project's root, with the tree built
set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set_operating_conditions -analysis_type on_chip_variation
set here [pwd]
cd $::env(FLAT_ROOT)
puts "$check: reading $::env(FLAT_SDC)"
read_sdc $::env(FLAT_SDC)
puts "$check: SDC read"
cd $here
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers

# Propagate every clock
set_propagated_clock [get_clocks -quiet -filter "is_virtual == false" *]
progress "constrained, clocks [lmap clock [all_clocks] { get_name $clock }] propagated"

# Name the registers that the port budgets count from
foreach key [array names ::clock_arrival::chosen] {
  lassign [split $key ,] clock pin
  puts "$check: port budgets of $clock count from $pin"
}

# Find the worst path across a partition boundary, starting and ending in different levels, or
# the worst one inside a partition
proc worst_path {delay where} {
  set inside [lmap instance $::partitions { string cat $instance /* }]
  if {$where eq "boundary"} {
    set points [list -through [get_pins -quiet $inside]]
  } else {
    set points [list -from [get_cells -quiet $inside] -to [get_cells -quiet $inside]]
  }
  foreach path [find_timing_paths -path_delay $delay {*}$points -group_path_count 50 -endpoint_path_count 1 \
                  -sort_by_slack] {
    set from [level [get_property $path startpoint]]
    set to [level [get_property $path endpoint]]
    if {($from ne $to) == ($where eq "boundary")} {
      return $path
    }
  }
  return ""
}

# Time setup and hold
set report $::env(FLAT_REPORT)
set result [open $::env(FLAT_RESULT) w]
foreach {kind delay} {setup max hold min} {
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  set failing [sta::endpoint_violation_count $delay]
  puts $result "${kind}_wns [format %.3f $worst]"
  puts $result "${kind}_tns [format %.3f $total]"
  puts $result "${kind}_failing $failing"
  progress "$kind: WNS [format %.3f $worst] ns, TNS [format %.3f $total] ns, $failing failing endpoints"
  report_checks -path_delay $delay -format full_clock_expanded -fields {capacitance slew fanout} \
    -digits 3 >> $report

  # Report the worst paths across a boundary and inside a partition
  foreach where {boundary inside} {
    set path [worst_path $delay $where]
    if {$path eq ""} {
      puts $result "${kind}_$where none"
      progress "$kind $where: no path"
      continue
    }
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set slack [format %.3f [get_property $path slack]]
    puts $result "${kind}_$where $slack [level $start] [level $end] [get_full_name $start] [get_full_name $end]"
    progress "$kind $where: $slack ns from [get_full_name $start] to [get_full_name $end]"
    report_checks -path_delay $delay -from $start -to $end -format full_clock_expanded \
      -fields {capacitance slew fanout} -digits 3 >> $report
  }
}
close $result
progress "done"
