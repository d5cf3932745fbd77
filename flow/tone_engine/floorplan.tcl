# Tone engine floorplan

source $::env(FLOW_DIR)/lib.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set left [ord::dbu_to_microns [$core xMin]]
set right [ord::dbu_to_microns [$core xMax]]
set bottom [ord::dbu_to_microns [$core yMin]]
set top [ord::dbu_to_microns [$core yMax]]

# Find the four memories
set nco_phase [find_macro RM_IHPSG13_2P_256x32_c2_bm_bist *phase*]
set tone_word [find_macro RM_IHPSG13_2P_256x32_c2_bm_bist *word*]
set loop_state [find_macro RM_IHPSG13_2P_256x32_c2_bm_bist *loop*]
set circle_fit [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist *]

# Place the north row with its pins facing down into the logic band
set height [ord::dbu_to_microns [[$nco_phase getMaster] getHeight]]
place_macro_at $nco_phase $left [expr {$top - $height}] R0
set width [ord::dbu_to_microns [[$circle_fit getMaster] getWidth]]
set height [ord::dbu_to_microns [[$circle_fit getMaster] getHeight]]
place_macro_at $circle_fit [expr {$right - $width}] [expr {$top - $height}] R0

# Place the south row mirrored, its pins facing up
# Loop state stops short of the east edge, so that the cells behind the lowest east pins
# (reports, host access, BIST) sit beside them rather than behind a macro.
place_macro_at $tone_word $left $bottom MX
set width [ord::dbu_to_microns [[$loop_state getMaster] getWidth]]
place_macro_at $loop_state [expr {$right - $::env(EAST_POCKET) - $width}] $bottom MX

# Keep cells off the macro borders
foreach inst [list $nco_phase $circle_fit $tone_word $loop_state] {
  add_keepout $inst $::env(MACRO_KEEPOUT) [pin_edge $inst] $::env(MACRO_PIN_KEEPOUT)
}
