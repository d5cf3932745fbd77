# Opah-TRK floorplan

source $::env(FLOW_DIR)/lib.tcl

set block [ord::get_db_block]
set gap $::env(PARTITION_GAP)
set strip $::env(WEST_STRIP)

# Skip the stock macro placer, which stops on the notched core with MPL-0065 even when
# every macro is fixed
proc rtl_macro_placer {args} {
  puts "macros placed by the floorplan script"
}

# Place the macros and pins once, at the floorplan's start
if {[[find_macro tone_engine *u_engine0] getPlacementStatus] ne "FIRM"} {
  # Stand the partitions in one west column, u_engine3 at the bottom, each at least the gap
  # above the one below
  set y $strip
  for {set lane 3} {$lane >= 0} {incr lane -1} {
    set partition [find_macro tone_engine *u_engine$lane]
    place_macro_at $partition $strip $y R0 ceil
    add_keepout $partition $::env(PARTITION_KEEPOUT) none $::env(PARTITION_KEEPOUT)
    set y [expr {[ord::dbu_to_microns [[$partition getBBox] yMax]] + $gap}]
  }

  # Remove the rows above the column, which no logic needs and no TopMetal1 strap reaches
  set column_top [[[find_macro tone_engine *u_engine0] getBBox] yMax]
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] >= $column_top} { odb::dbRow_destroy $row }
  }

  # Stack the frame buffers at the east side of the arm in two face-to-face pairs
  # Each pair faces its pins into an 80 um channel for the read and write registers, and the
  # channels open west toward the drain logic.
  set banks [lmap bank {0 1 2 3} {find_macro RM_IHPSG13_2P_512x32_c2_bm_bist *bank*$bank*}]
  set width [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getWidth]]
  set height [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getHeight]]
  set column [expr {4 * $height + 2 * $::env(BUFFER_CHANNEL) + $gap}]
  set x [expr {$::env(DIE_WIDTH) - 6 - $width}]
  set y [expr {($::env(NOTCH_Y) - $column) / 2}]
  foreach {bank orient space} {3 MX BUFFER_CHANNEL 2 R0 PARTITION_GAP 1 MX BUFFER_CHANNEL 0 R0 PARTITION_GAP} {
    set memory [lindex $banks $bank]
    place_macro_at $memory $x $y $orient ceil
    set y [expr {[ord::dbu_to_microns [[$memory getBBox] yMax]] + $::env($space)}]
  }
  foreach memory $banks {
    add_keepout $memory $::env(MACRO_KEEPOUT) [pin_edge $memory] $::env(MACRO_PIN_KEEPOUT)
  }

  source $::env(FLOW_DIR)/opah_trk/pins.tcl
}
