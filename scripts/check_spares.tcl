# Spare cells of a finished level against the count of release 1.1 (run spares-1)
#
# SPARE_ODB names the level's final database and SPARE_GROUPS the number of groups that it must
# hold. Each group spare_N (N from 0) must have its twelve cells with their masters, each logic
# cell's inputs held by a tie cell and its outputs open, and the flop's clock, reset and scan
# inputs tied too. A cell that an ECO has reconnected is not spare any more, and fails here.
# Prints one line a fault and ends with PASS or FAIL; exit 1 on FAIL.

set roles {
  inverter0 sg13g2_inv_1  inverter1 sg13g2_inv_1  nand sg13g2_nand2_1  nor sg13g2_nor2_1
  aoi sg13g2_a21oi_1  mux sg13g2_mux2_1  buffer sg13g2_buf_1  flop sg13g2_sdfrbp_1
  tie_low0 sg13g2_tielo  tie_low1 sg13g2_tielo  tie_low2 sg13g2_tielo  tie_high sg13g2_tiehi
}
set ties {sg13g2_tielo sg13g2_tiehi}

read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set expected $::env(SPARE_GROUPS)
set faults 0
proc fault {text} {
  global faults
  puts "check_spares: $text"
  incr faults
}

# Every instance named as a spare must belong to a group within the count
set found 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(.+)$} [$inst getName] -> group role]} continue
  incr found
  if {$group >= $expected || ![dict exists $roles $role]} { fault "[$inst getName]: not a cell of the $expected groups" }
}

set logic 0
for {set group 0} {$group < $expected} {incr group} {
  dict for {role master} $roles {
    set name spare_${group}_$role
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { fault "$name: missing"; continue }
    if {[[$inst getMaster] getName] ne $master} { fault "$name: [[$inst getMaster] getName], not $master"; continue }
    if {$master in $ties} continue
    incr logic
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      set pin $name/[$mterm getName]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { fault "$pin: drives [$net getName]" }
        continue
      }
      if {$net eq "NULL"} { fault "$pin: open input"; continue }
      set tied 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] in $ties} { set tied 1 }
      }
      if {!$tied} { fault "$pin: on [$net getName], which no tie cell drives" }
    }
  }
}

set cells [expr {$expected * [dict size $roles]}]
puts "check_spares: $found spare cells in [$block getName], $cells expected ($expected groups), $logic logic cells checked"
if {$found != $cells} { fault "$found spare cells, not $cells" }
if {$faults} {
  puts "check_spares: FAIL, $faults faults"
  exit 1
}
puts "check_spares: PASS"
