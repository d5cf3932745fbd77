# Partition abstract views

# Read one corner only, so that each view keeps its own clock-to-output
set corner $::env(ABSTRACT_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }
read_db $::env(ABSTRACT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the routed block's extracted parasitics, or estimate them before routing
if {$::env(ABSTRACT_SPEF) ne ""} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}

# Read the flow's constraints against the built tree
# They leave the test inputs free, so that the view holds the arcs of every mode. A Liberty view
# has no modes, and the level above times its shift and BIST modes against the same view. The
# functional constraints would drop the partition's setup and hold checks on the BIST bus,
# scan_en and test_mode.
# The port drivers are left out: write_timing_model counts a driving cell into every arc, the
# clock's too, where the level above drives the port itself. The partition's sign-off constraints
# drive every input from sg13g2_buf_2, which put the partition's registers 0.51 ns late at the slow
# corner in its views (2.200 ns against 1.690 at one register). set_drive 0 does not take a driving
# cell away (the arrival stayed at 2.200 ns), so set_driving_cell is a no-op while the file is read.
# Each call is kept, and applied once the view is written, for the table of register clocks
# with the drivers that sign-off reads (below).
set ::clock_tree_built 1
set ::port_drivers {}
rename set_driving_cell opah_set_driving_cell
proc set_driving_cell {args} { lappend ::port_drivers $args }
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename opah_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# Write the timing view, and the layout view once
set stem $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $stem\_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stem.lef
}
puts "abstract: $stem\_$corner.lib"

# Measure each register's clock, midway between its early and late arrival
# write_timing_model takes a partition's clock tree path from the arrival at its clock pin
# alone, without the partition's own tree, so the view's clock tree paths are written again
# from these arrivals. A memory or partition clock pin is listed under its cell, and
# liberty_view.py adds a partition's own tree from its view and leaves memories out, as the
# mean register clock that the port budgets count from does.
proc write_clock_table {path} {
  set table [open $path w]
  foreach clock [all_clocks] {
    set source [get_full_name [lindex [get_property $clock sources] 0]]
    puts $table [join [list clock [get_name $clock] $source [expr {[$clock time fall] * 1e9}]] "\t"]
  }
  set sinks 0
  foreach pin [all_registers -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    set kind [expr {[$master isBlock] ? [$master getName] : "register"}]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      puts "abstract: [get_full_name $pin] is reached by [llength $clocks] clocks, left out"
      continue
    }
    set arrivals {}
    foreach edge {rise fall} {
      lappend arrivals [expr {([get_property $pin arrival_min_$edge] + [get_property $pin arrival_max_$edge]) / 2}]
    }
    puts $table [join [list sink [get_name $clocks] [get_full_name $pin] $kind {*}$arrivals] "\t"]
    incr sinks
  }
  close $table
  puts "abstract: $sinks clock pins measured in $path"
}
write_clock_table $stem\_$corner\_clocks.tsv

# Give the view its supply pins and its clock tree paths
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type in {POWER GROUND}} { lappend supplies --[string tolower $type] [$bterm getName] }
}
set libs $::env([string toupper $corner]_LIB_FILES)
set partitions [expr {$::env(PARTITION) eq "" ? {} : [list $::env(PARTITION)_$corner.lib]}]
# The check arcs take the block's own clock tree at its nominal delay, and the level above derates cell
# delays but not checks: liberty_view.py adds the 5% on-chip variation of the specification's clocking
# section to them. Without it the top's hold into a partition read +0.063 ns by the views and +0.031 ns
# in the flat run (top-route-11, u_sample_ingress/lane_q[60] to u_engine3's slot_q[12], fast corner).
exec python3 $::env(FLOW_DIR)/liberty_view.py $stem\_$corner.lib --cell-library [lindex $libs 0] {*}$supplies \
  --clocks $stem\_$corner\_clocks.tsv --partitions {*}$partitions --check-ocv 0.05 >@ stdout 2>@ stderr

# The same table with the constraints' port drivers applied, as sign-off reads them: make
# clock-tree-paths holds it to sign-off's register clocks, and the view to the table above, so that
# each comparison is made under one set of drivers. The view is written before this.
foreach call $::port_drivers { set_driving_cell {*}$call }
puts "abstract: [llength $::port_drivers] set_driving_cell calls applied"
write_clock_table $stem\_$corner\_clocks_driven.tsv
