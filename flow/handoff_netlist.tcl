# Hand-off netlist

read_db $::env(NETLIST_ODB)

# Leave out only the cells without signal pins (fill and decap)
# The flow's own final netlist also drops the antenna diodes, whose pins the SPEF still
# names, so that some nets of that netlist lose part of their parasitics when it is read.
set removed {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set types [lmap mterm [$master getMTerms] {$mterm getSigType}]
    if {![llength [lsearch -all -inline -not -regexp $types {^(POWER|GROUND)$}]]} { lappend removed [$master getName] }
  }
}
write_verilog -remove_cells $removed $::env(NETLIST_OUT)
puts "handoff_netlist: wrote $::env(NETLIST_OUT) without [join [lsort $removed] {, }]"
