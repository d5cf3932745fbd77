# Opah-TRK supply taps

# Expose five taps a rail on TopMetal2, three on the west edge at the middles of
# u_engine0 to u_engine2 and two on the south edge of the arm, none at the notch
source $::env(FLOW_DIR)/lib.tcl
set block [ord::get_db_block]
set west {}
foreach lane {0 1 2} {
  set box [[find_macro tone_engine *u_engine$lane] getBBox]
  lappend west [expr {([$box yMin] + [$box yMax]) / 2}]
}
set arm [expr {$::env(DIE_WIDTH) - $::env(NOTCH_X)}]
# Round them to whole microns, so that the tap shapes stay on the 5 nm drawing grid
set south [lmap fraction {0.3 0.75} {ord::microns_to_dbu [expr {round($::env(NOTCH_X) + $fraction * $arm)}]}]
set offset [ord::microns_to_dbu 40]
add_supply_taps [$block findNet VDD] TopMetal2 $west $south
add_supply_taps [$block findNet VSS] TopMetal2 $west [lmap x $south {expr {$x + $offset}}]
