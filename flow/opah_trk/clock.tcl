# Opah-TRK clock tree follow-up

source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/opah_trk/clock_procs.tcl
set block [ord::get_db_block]

# Bring far leaf buffers back to their sinks
# In release-8 a leaf of tap_east_3_2 stood 280 um from its five registers, across frame buffer
# bank 0, and their clock pins saw 169 ps of slew at the typical corner (sign-off allows 150)
move_far_leaves 200
detailed_placement

# Time the built tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock each frame buffer at least 30 ps ahead of the registers that capture its read data
hang_memories $::frame_buffer_clock_pins 0.03

# Find the registers behind each tap
set tap_pins {}
foreach name $::clock_taps {
  dict set tap_pins $name [registers_below [[[$block findInst $name] findITerm X] getNet]]
}
set target 0.0
dict for {name pins} $tap_pins {
  set arrival [mean_arrival $pins]
  set target [expr {max($target, $arrival)}]
  puts [format "clock taps: %-32s %4d registers at %.3f ns" $name [llength $pins] $arrival]
}

# Pad every tap up to the latest one, then trim it by its own size
set ::clock_inserted 0
dict for {name pins} $tap_pins {
  pad_to [$block findInst $name] $pins $target
}
dict for {name pins} $tap_pins {
  set arrival [trim_buffer [$block findInst $name] {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4} $pins $target]
  puts [format "clock taps: %-32s %4d registers at %.3f ns, target %.3f, %s" $name [llength $pins] $arrival $target \
    [[[$block findInst $name] getMaster] getName]]
}

# Delay the register trunk so that the top's registers see the clock when the partitions'
# registers do: the partitions' clock pins plus the mean latency of the registers inside them,
# from the partition's slow timing view, which already carries the late derate
set inside_sum 0.0
set inside_count 0
set table [open $::env(PARTITION_CLOCKS)]
foreach line [split [read $table] \n] {
  lassign [split $line \t] kind clock pin cell latency
  if {$kind eq "sink" && $cell eq "register"} {
    set inside_sum [expr {$inside_sum + $latency}]
    incr inside_count
  }
}
close $table
set inside [expr {$inside_sum / $inside_count}]
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm clk] ne "NULL"} { lappend partition_pins [$inst getName]/clk }
}
set register_pins [concat {*}[dict values $tap_pins]]
set wanted [expr {[mean_arrival $partition_pins] + $inside}]
set delay [expr {$wanted - [mean_arrival $register_pins]}]
puts [format "clock trunk: partition pins at %.3f ns, %.3f ns inside, registers at %.3f ns, %.3f ns short" \
  [mean_arrival $partition_pins] $inside [mean_arrival $register_pins] $delay]

# Make up the shortfall with delay cells and buffers, and trim with the trunk buffer's size
set trunk [$block findInst clkbuf_trunk_registers]
pad_to $trunk $register_pins $wanted
trim_buffer $trunk {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} $register_pins $wanted
puts [format "clock trunk: registers at %.3f ns against %.3f" [mean_arrival $register_pins] $wanted]

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Repair setup and hold against the propagated clock
repair_timing_helper
detailed_placement
check_placement -verbose

# Connect the supplies of the tree and repair buffers
global_connect
report_worst_slack -max
report_worst_slack -min
