# Hand-off read-back session

set dir $::env(READBACK_DIR)
set problems 0

proc problem {message} {
  puts "readback: FAIL $message"
  incr ::problems
}

# Return the pins of a LEF master, each with its direction or supply type
proc lef_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    dict set pins [$mterm getName] [expr {$type in {POWER GROUND} ? [string tolower $type] : [string tolower [$mterm getIoType]]}]
  }
  return $pins
}

# Return the pins of a Liberty cell, one a bit, each with its direction
proc liberty_pins {cell} {
  set pins {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} continue
    if {![$port is_bus]} {
      dict set pins [get_name $port] [sta::liberty_port_direction $port]
      continue
    }
    set bits [$port member_iterator]
    while {[$bits has_next]} {
      set bit [$bits next]
      dict set pins [get_name $bit] [sta::liberty_port_direction $bit]
    }
    $bits finish
  }
  $ports finish
  return $pins
}

# Return the ports of the linked design, each with its direction
proc design_ports {} {
  set pins {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    dict set pins [$bterm getName] [string tolower [$bterm getIoType]]
  }
  return $pins
}

# Compare two pin lists by name and direction
# The timing views give the supply pins as pg_pins, which are not listed among their pins, and the
# netlist has none, so a difference on a supply pin of the abstract is noted and not counted.
proc compare_pins {label first_name first second_name second supplies} {
  set differences {}
  dict for {name direction} $first {
    if {![dict exists $second $name]} {
      lappend differences $name "$name only in $first_name"
    } elseif {[dict get $second $name] ne $direction} {
      lappend differences $name "$name $direction in $first_name, [dict get $second $name] in $second_name"
    }
  }
  dict for {name direction} $second {
    if {![dict exists $first $name]} { lappend differences $name "$name only in $second_name" }
  }
  set count 0
  foreach {name difference} $differences {
    if {$name in $supplies} {
      puts "readback: $label: note: supply pin $difference"
    } elseif {[incr count] <= 5} {
      problem "$label: $difference"
    }
  }
  puts "readback: $label: [dict size $first] pins in $first_name, [dict size $second] in $second_name, $count differences on signal pins"
}

# Return the supply pins of a block's abstract
proc supplies {block} {
  set pins {}
  dict for {name type} [lef_pins [[ord::get_db] findMaster $block]] {
    if {$type in {power ground}} { lappend pins $name }
  }
  return $pins
}

# Read the kit's views and the blocks' abstracts
foreach lef $::env(READBACK_KIT_LEFS) { read_lef $lef }
foreach block $::env(READBACK_LEF_BLOCKS) {
  read_lef $dir/$block/$block.lef
  set master [[ord::get_db] findMaster $block]
  if {$master eq "NULL"} {
    problem "$block.lef holds no macro $block"
    continue
  }
  set layers [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
  set pins [llength [$master getMTerms]]
  puts "readback: $block.lef: [$master getType], [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um, $pins pins, supplies [join [supplies $block] {, }]"
  puts "readback: $block.lef: obstructions on [join $layers {, }]"
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] ne "OVERLAP"} continue
    puts "readback: $block.lef: OVERLAP [join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]]"
  }
}

# Read each block's timing view of the corner beside the kit's, and match it to the abstract
if {[info exists ::env(READBACK_CORNER)]} {
  set corner $::env(READBACK_CORNER)
  foreach lib $::env(READBACK_KIT_LIBS) { read_liberty $lib }
  foreach block $::env(READBACK_LEF_BLOCKS) {
    read_liberty $dir/$block/${block}_$corner.lib
    set cell [get_lib_cells -quiet ${block}_$corner/$block]
    if {$cell eq ""} {
      problem "${block}_$corner.lib holds no cell $block"
      continue
    }
    set pins [liberty_pins $cell]
    puts "readback: ${block}_$corner.lib: cell $block, [dict size $pins] pins, [llength [$cell timing_arc_sets]] timing arc sets"
    compare_pins "$block at $corner" "${block}_$corner.lib" $pins "$block.lef" [lef_pins [[ord::get_db] findMaster $block]] [supplies $block]
  }
}

# Link a block's netlist over the views
if {[info exists ::env(READBACK_NETLIST)]} {
  set block $::env(READBACK_NETLIST)
  read_verilog $dir/$block/$block.v
  link_design $block
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    dict incr counts [expr {[$master isBlock] ? [$master getName] : "cells"}]
  }
  puts "readback: $block.v: linked, [join [lmap {name count} $counts {format "%d %s" $count $name}] {, }]"
  if {[dict exists $counts tone_engine] && [dict get $counts tone_engine] != 4} {
    problem "$block.v holds [dict get $counts tone_engine] tone_engine instances, not 4"
  }
  set ports [design_ports]
  if {[info exists cell] && $cell ne "" && $block in $::env(READBACK_LEF_BLOCKS)} {
    compare_pins "$block ports" "$block.v" $ports "${block}_$corner.lib" [liberty_pins [get_lib_cells ${block}_$corner/$block]] [supplies $block]
  }
  if {$block in $::env(READBACK_LEF_BLOCKS)} {
    compare_pins "$block ports" "$block.v" $ports "$block.lef" [lef_pins [[ord::get_db] findMaster $block]] [supplies $block]
  }
}

# Read the parasitics of the linked netlist, and count the drivers left without them
# Drivers whose nets have no load, such as the clock tree's dummy loads, need none.
if {[info exists ::env(READBACK_SPEF)]} {
  read_spef $dir/$block/$block.spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set floating 0
  set loaded {}
  foreach line [split $report "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [$pin net]}]
    if {$net in {"" NULL}} {
      incr floating
      continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                 [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {![llength $loads]} {
      incr floating
    } else {
      lappend loaded $name
    }
  }
  puts "readback: $block.spef: [lindex [split [string trim $report] "\n"] 0] [llength $loaded] of them drive a load, $floating none"
  foreach name [lrange $loaded 0 4] { problem "$block.spef: no parasitics for the net that $name drives" }
}

# Read a mode's constraints on their own
if {[info exists ::env(READBACK_SDC)]} {
  set sdc $dir/$block/$::env(READBACK_SDC)
  read_sdc $sdc
  set clocks [lmap clock [all_clocks] {format "%s %.3f ns" [get_name $clock] [get_property $clock period]}]
  puts "readback: [file tail $sdc]: clocks [join $clocks {, }]"
  set file [open $sdc]
  set text [read $file]
  close $file
  set statements {}
  foreach command {set_case_analysis set_input_delay set_output_delay set_max_delay set_false_path set_timing_derate} {
    lappend statements "[regexp -all -line "^$command\\M" $text] $command"
  }
  puts "readback: [file tail $sdc]: [join $statements {, }]"
}

puts "readback: session ended with $problems problems"
if {$problems} { exit 1 }
