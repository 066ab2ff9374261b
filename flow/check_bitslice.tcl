read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# COLUMN REGISTERS ON THEIR SITES
set table [open $::env(BITSLICE_TABLE)]
gets $table header
set checked 0
set misplaced 0
while {[gets $table line] >= 0} {
  lassign [split $line \t] name master x y orient kind bit
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "missing: $name ($kind, bit $bit)"
    incr misplaced
    continue
  }
  if {[[$inst getMaster] getName] ne $master} {
    puts "resized: $name ($kind, bit $bit) is [[$inst getMaster] getName], was $master"
    incr misplaced
  }
  lassign [$inst getLocation] at_x at_y
  set wanted_x [expr {int(round($x * $dbu))}]
  set wanted_y [expr {int(round($y * $dbu))}]
  if {$at_x != $wanted_x || $at_y != $wanted_y || [$inst getOrient] ne $orient || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    puts [format "off its site: %s (%s, bit %s) at %.3f %.3f %s %s, wanted %.3f %.3f %s FIRM" $name $kind $bit \
      [expr {$at_x / double($dbu)}] [expr {$at_y / double($dbu)}] [$inst getOrient] [$inst getPlacementStatus] $x $y $orient]
    incr misplaced
  }
  incr checked
}
close $table

if {$checked == 0} {
  puts "bit-slice table $::env(BITSLICE_TABLE) lists no register"
  exit 1
}
puts "bit-slice registers checked $checked, off their sites $misplaced"
if {$misplaced > 0} {
  exit 1
}
