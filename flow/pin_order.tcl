read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# SIGNAL PINS BY EDGE
# Pins are listed clockwise from the north edge, each edge in ascending coordinate. Tcl's
# lsort is stable, so sorting by position and then by edge keeps that order within an edge.
set rank {north 0 east 1 south 2 west 3}
set rows {}
set stray 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  set pins [$term getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    puts "not one pin shape: $name"
    incr stray
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMax] == [$die yMax]} {
    set edge north
    set position $x
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set position $y
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set position $x
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
    set position $y
  } else {
    puts "off the boundary: $name"
    incr stray
    continue
  }
  lappend rows [list [dict get $rank $edge] $position $name $edge [[$box getTechLayer] getName] \
    [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]]
}

if {$stray > 0 || [llength $rows] == 0} {
  puts "pin order not written: $stray stray pins, [llength $rows] placed"
  exit 1
}

set table [open $::env(PIN_FILE) w]
puts $table "pin,edge,layer,x,y"
foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
  puts $table [join [lrange $row 2 end] ,]
}
close $table
puts "pins listed [llength $rows]"
