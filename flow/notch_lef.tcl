# Notched top abstract

read_db $::env(NOTCH_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  regsub {\.?0+$} [format %.3f [expr {$value / double($::dbu)}]] {}
}

proc dbu {value} {
  expr {round($value * $::dbu)}
}

# Return the parts of a box, in database units, that lie inside the outline
proc clip {box} {
  lassign $box x0 y0 x1 y1
  set parts {}
  foreach rect $::outline_rects {
    lassign $rect left bottom right top
    set part [list [expr {max($x0, $left)}] [expr {max($y0, $bottom)}] [expr {min($x1, $right)}] [expr {min($y1, $top)}]]
    lassign $part a b c d
    if {$a < $c && $b < $d} { lappend parts $part }
  }
  return $parts
}

# Read the outline's corners from the database
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend outline [list [$point getX] [$point getY]]
}
if {[lindex $outline 0] eq [lindex $outline end]} { set outline [lrange $outline 0 end-1] }
puts "notch_lef: outline [join [lmap corner $outline {format (%s) [join [lmap value $corner {microns $value}] {, }]}] { }]"

# Cut the outline into one rectangle per horizontal band and span
set edges [lmap start $outline end [concat [lrange $outline 1 end] [list [lindex $outline 0]]] {list {*}$start {*}$end}]
foreach edge $edges {
  lassign $edge x0 y0 x1 y1
  if {$x0 != $x1 && $y0 != $y1} { error "notch_lef: outline edge $edge is not rectilinear" }
}
set levels [lsort -integer -unique [lmap corner $outline {lindex $corner 1}]]
set outline_rects {}
foreach bottom [lrange $levels 0 end-1] top [lrange $levels 1 end] {
  set middle [expr {($bottom + $top) / 2.0}]
  set crossings {}
  foreach edge $edges {
    lassign $edge x0 y0 x1 y1
    if {$x0 == $x1 && $middle > min($y0, $y1) && $middle < max($y0, $y1)} { lappend crossings $x0 }
  }
  foreach {left right} [lsort -integer $crossings] { lappend outline_rects [list $left $bottom $right $top] }
}
foreach rect $outline_rects {
  puts "notch_lef: outline rectangle [join [lmap value $rect {microns $value}]]"
}

# Copy the abstract, clipping pin shapes to the outline and replacing its obstructions
# Each pin is placed centred on its edge, so half its depth lies outside the outline and,
# on the notch's edges, inside the notch. Only the inner half is kept as the pin.
set input [open $::env(NOTCH_ABSTRACT)]
set output [open $::env(NOTCH_LEF) w]
set section header
set clipped 0
set obstructed {}
while {[gets $input line] >= 0} {
  if {$section eq "header" && [regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    set section pin
  } elseif {$section eq "pin" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set section header
  } elseif {$section eq "header" && [regexp {^\s*OBS\s*$} $line]} {
    set section obstruction
    continue
  } elseif {$section eq "obstruction"} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      lappend obstructed $layer
    } elseif {[regexp {^\s*END\s*$} $line]} {
      puts $output "  OBS"
      foreach layer $obstructed {
        puts $output "    LAYER $layer ;"
        foreach rect $outline_rects { puts $output "     RECT  [join [lmap value $rect {microns $value}]] ;" }
      }
      puts $output "    LAYER OVERLAP ;"
      puts $output "     POLYGON  [join [lmap corner $outline {join [lmap value $corner {microns $value}]}]] ;"
      puts $output "  END"
      set section header
    } elseif {![regexp {^\s*RECT\s} $line]} {
      error "notch_lef: unexpected obstruction line: $line"
    }
    continue
  }

  if {$section eq "pin" && [regexp {^\s*(POLYGON|PATH|VIA)\s} $line]} {
    error "notch_lef: pin $pin has a shape that is not a rectangle: $line"
  }
  if {$section eq "pin" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
    set box [lmap value [list $x0 $y0 $x1 $y1] {dbu $value}]
    set parts [clip $box]
    if {![llength $parts]} { error "notch_lef: pin $pin lies outside the outline" }
    if {[llength $parts] != 1 || [lindex $parts 0] ne $box} { incr clipped }
    foreach part $parts { puts $output "${indent}RECT  [join [lmap value $part {microns $value}]] ;" }
    continue
  }
  puts $output $line
}
close $input
close $output

if {![llength $obstructed]} { error "notch_lef: no obstructions in $::env(NOTCH_ABSTRACT)" }
puts "notch_lef: [llength $obstructed] layers obstructed over the outline: [join $obstructed]"
puts "notch_lef: $clipped pin shapes clipped to the outline"
puts "notch_lef: wrote $::env(NOTCH_LEF)"
