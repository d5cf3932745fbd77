# Opah-TRK 1.2 metal-only ECO

# Load 1.1's routed top
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set changed [dict create]

# Return a net by name, and fail on a name that the database lacks
proc existing_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name" }
  return $net
}

# Connect an instance pin to a net, creating the net where asked, and note both nets as changed
proc move_pin {inst_name pin net_name {create 0}} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: no pin $pin on $inst_name" }
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    if {!$create} { error "eco: no net $net_name" }
    set net [odb::dbNet_create $::block $net_name]
  }
  # Spares are kept from repair by dont_touch, which also bars a new connection
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::changed [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  dict set ::changed $net_name 1
  puts "eco: $inst_name/$pin from [expr {$old eq "NULL" ? "none" : [$old getName]}] to $net_name"
}

# Give a spare cell's output a new net and its inputs the nets named
proc use_spare {inst_name output net_name inputs} {
  move_pin $inst_name $output $net_name 1
  foreach {pin net} $inputs { move_pin $inst_name $pin $net }
}

# Clear FRAMES_DROPPED on a register write to index 3
# The decode comes from the error logic's index terms (index 1, 2 or above 6, and index 0, 4 or
# 6), from the access-and-write term and from index 5, so that no net of the read data path to
# response_rdata[6] or [3] takes a load. The counter's 16 reset terms then take the clear.
use_spare spare_6_nor Y eco_index_3_or_5 {A u_top_registers/_176_ B u_top_registers/_175_}
use_spare spare_1_nor Y eco_write_not_index_5 {A u_top_registers/_149_ B u_top_registers/net4917}
use_spare spare_1_aoi Y eco_dropped_run {A1 eco_index_3_or_5 A2 eco_write_not_index_5 B1 u_buffer_control/_116_}
use_spare spare_1_inverter0 Y eco_dropped_clear {A eco_dropped_run}
foreach pin {_333_/A _361_/A _364_/A _367_/A _369_/A _498_/B1 place4940/A} {
  move_pin u_buffer_control/[file dirname $pin] [file tail $pin] eco_dropped_clear
}
foreach pin {_318_/B1 _328_/B} {
  move_pin u_buffer_control/[file dirname $pin] [file tail $pin] eco_dropped_run
}

# Clear SLOT_ERRORS on a register write to index 5
# The lanes' reset terms hang on one inverter and one buffer apart from five gates, which take
# a spare buffer, since the existing buffer already drives the fanout limit of eight.
use_spare spare_6_inverter0 Y eco_write {A u_top_registers/_149_}
use_spare spare_6_aoi Y eco_slot_run {A1 eco_write A2 u_top_registers/net4917 B1 u_buffer_control/_116_}
use_spare spare_6_buffer X eco_slot_run_lanes {A eco_slot_run}
move_pin u_sample_ingress/_340_ A eco_slot_run
move_pin u_sample_ingress/place4987 A eco_slot_run
foreach inst {_428_ _433_ _442_ _467_ _477_} {
  foreach iterm [[$block findInst u_sample_ingress/$inst] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq "net4987"} {
      move_pin u_sample_ingress/$inst [[$iterm getMTerm] getName] eco_slot_run_lanes
    }
  }
}

# End writes to FRAMES_DROPPED and SLOT_ERRORS without an error
# The error term took index 0, 3, 4, 5 or 6 from a gate that adds 3 and 5 to the term for 0, 4
# and 6, so an inverter of that term takes its place.
use_spare spare_1_inverter1 Y eco_error_index {A u_top_registers/_175_}
move_pin u_top_registers/_415_ A eco_error_index

# Read revision 0x02 from ID
# Bit 8 took index 0 from the gate that also selects FRAMES_SENT bit 8 at index 4, and bit 9 has
# a gate for FRAMES_SENT bit 9 alone, so the two gates swap their data inputs and their bits.
move_pin u_top_registers/_324_ A2 {frames_sent\[9\]}
move_pin u_top_registers/_320_ B {frames_sent\[8\]}
move_pin u_top_registers/_325_ C u_top_registers/_100_
move_pin u_top_registers/_321_ C u_top_registers/_103_

# Remove the wiring of every changed net for the router to lay again
set names [lsort [dict keys $changed]]
set out [open $::env(ECO_CHANGED_NETS) w]
foreach name $names {
  set net [existing_net $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  puts $out $name
}
close $out
puts "eco: [llength $names] nets changed"

# Report each spare used and its reach to the pins it drives
foreach name [lsort [dict keys $changed]] {
  set net [existing_net $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "" || ![string match spare_* [[$driver getInst] getName]]} continue
  lassign [$driver getAvgXY] found dx dy
  set reach {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    lassign [$iterm getAvgXY] found x y
    lappend reach [format "%s/%s %.1f" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [ord::dbu_to_microns [expr {abs($x - $dx) + abs($y - $dy)}]]]
  }
  puts "eco: spare [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName]) drives $name: [join $reach {, }]"
}

write_db $::env(ECO_PATCHED_ODB)
write_def $::env(ECO_PATCHED_DEF)
