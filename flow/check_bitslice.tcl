read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TOLERANCES
# Read data pins stand 0.288 um apart on 0.27 um rows, so two pins now and then share a row and
# one register takes the next. 0.6 um keeps every register within two pins of its own.
set data_height_tolerance 0.6
# A data register stands in the half of the 18 um channel that its macro faces.
set data_channel_share 9.0
# rs_data pins stand 0.192 um apart on 0.27 um rows, so the four flops of a bit often find
# their row full and move up to six rows away. 2 um (ten pins) allows that and no more. A
# register whose loads reach several bits may stand anywhere between them, because timing
# repair remaps the logic behind it and so moves the median that placed it.
set column_height_tolerance 2.0
# Column lines are about 18 um apart, so a register within 9 um of its own line cannot be
# taken for a neighbour's.
set column_width_tolerance 9.0

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && [$master findMTerm D] ne "NULL"}]
}

proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    incr inputs [$iterm isInputSignal]
    incr outputs [$iterm isOutputSignal]
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isSequential]}]
}

# Clock, scan and tie pins carry no data.
proc is_data_input {iterm} {
  if {![$iterm isInputSignal] || [$iterm isClocked]} {
    return 0
  }
  if {[[$iterm getMTerm] getName] in {SE SI}} {
    return 0
  }
  set driver [net_driver [$iterm getNet]]
  return [expr {$driver eq "" || ![string match TIE* [[$driver getMaster] getName]]}]
}

proc net_driver {net} {
  global driver_of
  if {$net in {NULL ""}} {
    return ""
  }
  if {![info exists driver_of($net)]} {
    set driver_of($net) ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_of($net) [$iterm getInst]
        break
      }
    }
  }
  return $driver_of($net)
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[is_data_input $iterm] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc repeater_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Clock gate of a register, through the buffers and inverters of the tree
proc clock_gate {register} {
  set driver [net_driver [[$register findITerm CLK] getNet]]
  while {$driver ne "" && [is_repeater $driver]} {
    set driver [net_driver [repeater_input $driver]]
  }
  return $driver
}

proc centre_y {box} {
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# DATA MACROS
foreach inst [$block getInsts] {
  if {[regexp {u_data([0-3])[./]u_macro$} [$inst getName] -> quarter]} {
    set data_macro($quarter) $inst
  }
}
if {[array size data_macro] != 4} {
  puts "found [array size data_macro] data macros, not 4"
  exit 1
}

# FORWARD FROM THE READ DATA PINS
# The first level is traced pin by pin, so that each data register knows the pin that feeds it.
set data_registers {}
foreach quarter {0 1 2 3} {
  foreach pin [$data_macro($quarter) getITerms] {
    if {![regexp {^rd_out\[([0-9]+)\]$} [[$pin getMTerm] getName] -> bit] || [$pin getNet] eq "NULL"} {
      continue
    }
    set nets [list [$pin getNet]]
    array unset seen
    for {set i 0} {$i < [llength $nets]} {incr i} {
      foreach iterm [[lindex $nets $i] getITerms] {
        set inst [$iterm getInst]
        if {![is_data_input $iterm] || [info exists seen($inst)] || [[$inst getMaster] isBlock]} {
          continue
        }
        set seen($inst) 1
        set forward($inst) 1
        if {[is_register $inst]} {
          if {![info exists source_pins($inst)]} {
            lappend data_registers $inst
          }
          lappend source_pins($inst) [list $quarter $bit $pin]
        } elseif {![[$inst getMaster] isSequential]} {
          lappend nets {*}[output_nets $inst]
        }
      }
    }
  }
}

set registers $data_registers
while {$registers ne ""} {
  set nets {}
  foreach register $registers {
    lappend nets {*}[output_nets $register]
  }
  set registers {}
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {![is_data_input $iterm] || [info exists forward($inst)] || [[$inst getMaster] isBlock]} {
        continue
      }
      set forward($inst) 1
      if {[is_register $inst]} {
        lappend registers $inst
      } elseif {![[$inst getMaster] isSequential]} {
        lappend nets {*}[output_nets $inst]
      }
    }
  }
}

# BACKWARD FROM THE OUTPUT PORTS
# Depth counts the registers between a register and the port, so the output register has 0.
set ports {}
for {set bit 0} {[set bterm [$block findBTerm "rs_data\[$bit\]"]] ne "NULL"} {incr bit} {
  lappend ports $bterm
}
if {$ports eq ""} {
  puts "no rs_data port"
  exit 1
}
lappend ports [$block findBTerm rs_valid]
foreach bterm $ports {
  lappend port_y [centre_y [[lindex [$bterm getBPins] 0] getBBox]]
}

set nets {}
foreach bterm $ports {
  lappend nets [$bterm getNet]
}
set level 0
while {$nets ne ""} {
  set registers {}
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set inst [net_driver [lindex $nets $i]]
    if {$inst eq "" || [info exists backward($inst)] || [[$inst getMaster] isBlock]} {
      continue
    }
    set backward($inst) $level
    if {[is_register $inst]} {
      lappend registers $inst
    } elseif {![[$inst getMaster] isSequential]} {
      lappend nets {*}[input_nets $inst]
    }
  }
  set nets {}
  foreach register $registers {
    lappend nets {*}[input_nets $register]
  }
  incr level
}

# NEAREST OUTPUT BIT OF EVERY CELL
# A search from all ports at once, in bit order, through the fewest cells other than
# buffers and inverters
set current {}
for {set index 0} {$index < [llength $ports]} {incr index} {
  set inst [net_driver [[lindex $ports $index] getNet]]
  if {$inst ne "" && ![info exists nearest($inst)]} {
    set nearest($inst) $index
    lappend current $inst
  }
}
while {$current ne ""} {
  set next {}
  for {set i 0} {$i < [llength $current]} {incr i} {
    set inst [lindex $current $i]
    if {[[$inst getMaster] isBlock] || ([[$inst getMaster] isSequential] && ![is_register $inst])} {
      continue
    }
    foreach net [input_nets $inst] {
      set driver [net_driver $net]
      if {$driver eq "" || [info exists nearest($driver)]} {
        continue
      }
      set nearest($driver) $nearest($inst)
      if {[is_repeater $driver]} {
        lappend current $driver
      } else {
        lappend next $driver
      }
    }
  }
  set current $next
}

# Lowest and highest pins that a register's loads reach first, seen through buffers and
# inverters
proc load_span {register} {
  global nearest port_y
  set heights {}
  set nets [output_nets $register]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {![is_data_input $iterm]} {
        continue
      }
      if {[is_repeater $inst]} {
        lappend nets {*}[output_nets $inst]
      } elseif {[info exists nearest($inst)]} {
        lappend heights [lindex $port_y $nearest($inst)]
      }
    }
  }
  if {$heights eq ""} {
    lappend heights [lindex $port_y $nearest($register)]
  }
  return [list [tcl::mathfunc::min {*}$heights] [tcl::mathfunc::max {*}$heights]]
}

# REGISTERS ON THE PATHS
# Columns take registers from the port back to the data registers. A register that shares
# its clock gate with a traced column register belongs to the same pipeline word (tile
# origin, last flag) and is checked with it.
set data_depth 1000
foreach register $data_registers {
  if {[info exists backward($register)]} {
    set data_depth [expr {min($data_depth, $backward($register))}]
  }
}
if {$data_depth == 1000} {
  puts "no data register reaches the output ports"
  exit 1
}

set checked {}
foreach inst [array names forward] {
  if {![is_register $inst]} {
    continue
  }
  if {[info exists backward($inst)]} {
    set traced($inst) 1
  }
  if {[info exists source_pins($inst)]} {
    lappend checked $inst
  } elseif {[info exists traced($inst)]} {
    lappend checked $inst
    set gate [clock_gate $inst]
    if {$gate ne ""} {
      set word_gate($gate) 1
    }
  }
}
foreach inst [array names backward] {
  if {[info exists forward($inst)] || ![is_register $inst] || $backward($inst) >= $data_depth} {
    continue
  }
  if {[info exists word_gate([clock_gate $inst])]} {
    lappend checked $inst
  }
}

# COLUMN LINES
# The output column stands at the east edge and the others at even steps west of it, the
# last 3 um east of the data macros. In a row whose east piece a macro cuts short (beside
# u_fill1), the columns share that piece.
set deepest 0
foreach inst $checked {
  if {![info exists source_pins($inst)] && $backward($inst) < $data_depth} {
    set deepest [expr {max($deepest, $backward($inst))}]
  }
}
set macro_east 0
foreach quarter {0 1 2 3} {
  set macro_east [expr {max($macro_east, [[$data_macro($quarter) getBBox] xMax])}]
}
set east_x [expr {[[$block getCoreArea] xMax] - int(round(0.54 * $dbu))}]
set west_x [expr {$macro_east + 3 * $dbu}]
set spacing [expr {$deepest > 0 ? ($east_x - $west_x) / $deepest : 0}]

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] >= $east_x} {
    set east_piece([$box yMin]) [$box xMin]
  }
}

# PLACEMENT TABLE
if {[info exists ::env(BITSLICE_TABLE)] && $::env(BITSLICE_TABLE) ne ""} {
  set table [open $::env(BITSLICE_TABLE)]
  gets $table header
  while {[gets $table line] >= 0} {
    if {[llength [split $line \t]] != 7} {
      puts "unreadable line in $::env(BITSLICE_TABLE): $line"
      exit 1
    }
    lassign [split $line \t] name master x y orient kind bit
    set recorded($name) [list $master [expr {int(round($x * $dbu))}] [expr {int(round($y * $dbu))}] $orient]
  }
  close $table
}

# EVERY REGISTER ON ITS SITE
set tolerance_data_y [expr {int(round($data_height_tolerance * $dbu))}]
set tolerance_data_x [expr {int(round($data_channel_share * $dbu))}]
set tolerance_column_y [expr {int(round($column_height_tolerance * $dbu))}]
set tolerance_column_x [expr {int(round($column_width_tolerance * $dbu))}]
set off 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $checked] {
  set name [$inst getName]
  set box [$inst getBBox]
  set at_y [centre_y $box]
  set at_x [expr {([$box xMin] + [$box xMax]) / 2}]
  regexp {^[^./]+} $name unit
  set faults {}

  if {[info exists source_pins($inst)]} {
    set stage data
    if {[llength $source_pins($inst)] != 1} {
      lappend faults "fed by [llength $source_pins($inst)] read data pins"
    }
    lassign [lindex $source_pins($inst) 0] quarter bit pin
    set macro_box [$data_macro($quarter) getBBox]
    set pin_box [$pin getBBox]
    set pin_y [centre_y $pin_box]
    if {[$pin_box xMin] > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
      set inside [expr {[$box xMin] >= [$macro_box xMax] && [$box xMax] <= [$macro_box xMax] + $tolerance_data_x}]
      set channel "[microns [$macro_box xMax]] to [microns [expr {[$macro_box xMax] + $tolerance_data_x}]]"
    } else {
      set inside [expr {[$box xMax] <= [$macro_box xMin] && [$box xMin] >= [$macro_box xMin] - $tolerance_data_x}]
      set channel "[microns [expr {[$macro_box xMin] - $tolerance_data_x}]] to [microns [$macro_box xMin]]"
    }
    if {!$inside} {
      lappend faults "x [microns $at_x] outside the channel of u_data$quarter (x $channel)"
    }
    if {abs($at_y - $pin_y) > $tolerance_data_y} {
      lappend faults "y [microns $at_y] but rd_out\[$bit\] of u_data$quarter at [microns $pin_y]"
    }
  } else {
    set depth $backward($inst)
    set stage "column $depth"
    set row_y [$box yMin]
    if {$depth >= $data_depth} {
      lappend faults "no column at depth $depth"
    } else {
      set line_x [expr {$east_x - $depth * $spacing}]
      lassign [load_span $inst] low_y high_y
      if {![info exists east_piece($row_y)]} {
        lappend faults "y [microns $row_y] on no row that reaches the east edge"
      } elseif {$east_piece($row_y) > $west_x} {
        if {[$box xMin] < $east_piece($row_y) || [$box xMax] > $east_x} {
          lappend faults "x [microns $at_x] outside the shared row from [microns $east_piece($row_y)] to [microns $east_x]"
        }
      } elseif {abs($at_x - $line_x) > $tolerance_column_x} {
        lappend faults "x [microns $at_x] but column $depth at [microns $line_x]"
      }
      if {$at_y < $low_y - $tolerance_column_y || $at_y > $high_y + $tolerance_column_y} {
        if {$low_y == $high_y} {
          lappend faults "y [microns $at_y] but its bit at [microns $low_y]"
        } else {
          lappend faults "y [microns $at_y] but its bits from [microns $low_y] to [microns $high_y]"
        }
      }
    }
  }

  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "[$inst getPlacementStatus], not fixed"
  }
  if {[array exists recorded]} {
    if {![info exists recorded($name)]} {
      lappend faults "not in the placement table"
    } else {
      lassign $recorded($name) master x y orient
      lassign [$inst getLocation] location_x location_y
      if {$location_x != $x || $location_y != $y || [$inst getOrient] ne $orient} {
        lappend faults "moved from its recorded site [microns $x] [microns $y] $orient"
      }
      if {[[$inst getMaster] getName] ne $master} {
        lappend faults "resized from $master"
      }
    }
  }

  set groups([list $stage $unit]) 1
  set kind [expr {[info exists traced($inst)] ? "traced" : "word"}]
  incr tally([list $stage $unit $kind])
  if {$faults ne ""} {
    puts "off its column: $name stage $stage unit $unit: [join $faults {; }]"
    incr tally([list $stage $unit $kind off])
    incr off
  }
}

# Every read data pin feeds exactly one register.
foreach quarter {0 1 2 3} {
  foreach pin [$data_macro($quarter) getITerms] {
    if {[string match rd_out* [[$pin getMTerm] getName]]} {
      set feeds($pin) 0
    }
  }
}
foreach register $data_registers {
  foreach source $source_pins($register) {
    incr feeds([lindex $source 2])
  }
}
foreach pin [array names feeds] {
  if {$feeds($pin) != 1} {
    puts "off its column: [[$pin getInst] getName]/[[$pin getMTerm] getName] feeds $feeds($pin) registers"
    incr off
  }
}

# COUNTS BY STAGE AND UNIT
puts [format "%-10s %-14s %7s %5s %8s %5s" stage unit traced off "in word" off]
foreach key [lsort -dictionary [array names groups]] {
  set values {}
  foreach field {traced {traced off} word {word off}} {
    lappend values [expr {[info exists tally([list {*}$key {*}$field])] ? $tally([list {*}$key {*}$field]) : 0}]
  }
  puts [format "%-10s %-14s %7d %5d %8d %5d" {*}$key {*}$values]
}
set lines {}
for {set depth 0} {$depth <= $deepest} {incr depth} {
  lappend lines [microns [expr {$east_x - $depth * $spacing}]]
}
puts "column lines at x [join $lines {, }] um"

set traced_count [llength [array names traced]]
if {$traced_count == 0} {
  puts "no register lies between the read data pins and the output ports"
  exit 1
}
puts "bit-slice registers traced $traced_count, checked [llength $checked], off their columns $off"
if {$off > 0} {
  exit 1
}
