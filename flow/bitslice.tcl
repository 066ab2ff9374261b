source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(RESULTS_DIR)/3_scan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# Nets into a cell that carry data, not clocks, scan or ties
proc data_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm isClocked] || [[$iterm getMTerm] getName] in {SE SI}} {
      continue
    }
    set driver [net_driver [$iterm getNet]]
    if {$driver ne "" && ![string match TIE* [[$driver getMaster] getName]]} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Cells whose data inputs are on the nets
proc loads_of {nets} {
  set loads {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![$iterm isClocked] && [[$iterm getMTerm] getName] ni {SE SI}} {
        lappend loads [$iterm getInst]
      }
    }
  }
  return $loads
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

# ROWS AND WHAT STANDS IN THEM
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_pieces([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}
set site_width [[[$db findMaster TAPCELL_ASAP7_75t_R] getSite] getWidth]
set row_height [[[$db findMaster TAPCELL_ASAP7_75t_R] getSite] getHeight]

# Puts a cell in the row nearest the target height that has room for it. The band command,
# given a row, returns the x range and the wanted x of the cell's west side in that row.
set sites {}
proc place_cell {inst target_y row_reach kind bit band} {
  global taken row_pieces row_height site_width sites block
  set width [[$inst getMaster] getWidth]
  set base [expr {int(round(double($target_y - $row_height / 2) / $row_height)) * $row_height}]
  set steps 0
  for {set step 1} {$step <= $row_reach} {incr step} {
    lappend steps $step -$step
  }
  foreach step $steps {
    set y [expr {$base + $step * $row_height}]
    if {![info exists row_pieces($y)]} {
      continue
    }
    lassign [{*}$band $y $width] low high wanted
    set spans [lsort -integer -index 0 [expr {[info exists taken($y)] ? $taken($y) : {}}]]
    set best ""
    foreach piece $row_pieces($y) {
      lassign $piece row_x0 row_x1 orient
      set gap_x0 [expr {max($low, $row_x0)}]
      foreach span [concat $spans [list [list $row_x1 $row_x1]]] {
        set gap_x1 [expr {min([lindex $span 0], $high, $row_x1)}]
        set start [expr {$row_x0 + (($gap_x0 - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
        if {$gap_x1 - $start >= $width} {
          set x [expr {min(max($wanted, $start), $gap_x1 - $width)}]
          set x [expr {$row_x0 + (($x - $row_x0) / $site_width) * $site_width}]
          if {$x >= $start && ($best eq "" || abs($x - $wanted) < abs([lindex $best 0] - $wanted))} {
            set best [list $x $orient]
          }
        }
        set gap_x0 [expr {max($gap_x0, [lindex $span 1])}]
      }
    }
    if {$best eq ""} {
      continue
    }
    lassign $best x orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend taken($y) [list $x [expr {$x + $width}]]
    lappend sites [list $inst $x $y $orient $kind $bit]
    return
  }
  error "no room for [$inst getName] ($kind, $bit) near y [expr {$target_y / double([$block getDbUnitsPerMicron])}] um"
}

proc fixed_band {low high wanted y width} {
  return [list $low $high $wanted]
}

# A column register stands within the column reach of its line, centred on it, and an output
# register within the reach west of the edge. In a row whose east piece is cut short by a
# macro (beside u_fill1), every column shares that piece, the deeper ones to the west.
proc column_band {level y width} {
  global row_pieces east_x west_x spacing column_reach
  set line_x [expr {$east_x - $level * $spacing}]
  foreach piece $row_pieces($y) {
    lassign $piece row_x0 row_x1
    if {$row_x1 >= $east_x && $row_x0 > $west_x} {
      return [list $row_x0 $east_x [expr {$level == 0 ? $east_x - $width : max($row_x0, $line_x - $width / 2)}]]
    }
  }
  if {$level == 0} {
    return [list [expr {$east_x - $column_reach}] $east_x [expr {$east_x - $width}]]
  }
  return [list [expr {$line_x - $column_reach - $width / 2}] [expr {$line_x + $column_reach + $width / 2}] [expr {$line_x - $width / 2}]]
}

# MACROS AND PINS
foreach inst [$block getInsts] {
  if {[regexp {u_data([0-3])\.u_macro$} [$inst getName] -> quarter]} {
    set data_macro($quarter) $inst
  }
}
set halo [expr {int(round(0.54 * $dbu))}]
if {[array size data_macro] != 4} {
  error "found [array size data_macro] data macros, not 4"
}
set macro_east 0
foreach quarter {0 1 2 3} {
  set macro_east [expr {max($macro_east, [[$data_macro($quarter) getBBox] xMax])}]
}

set ports {}
for {set bit 0} {[set bterm [$block findBTerm "rs_data\[$bit\]"]] ne "NULL"} {incr bit} {
  lappend ports $bterm
}
lappend ports [$block findBTerm rs_valid]
foreach bterm $ports {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lappend port_y [expr {([$box yMin] + [$box yMax]) / 2}]
}

# DATA REGISTERS
# Each read data pin of a data SRAM feeds, through its fill mux, exactly one register.
foreach quarter {0 1 2 3} {
  foreach pin [$data_macro($quarter) getITerms] {
    if {![regexp {^rd_out\[([0-9]+)\]$} [[$pin getMTerm] getName] -> bit]} {
      continue
    }
    set nets [list [$pin getNet]]
    set found {}
    for {set i 0} {$i < [llength $nets]} {incr i} {
      foreach inst [loads_of [list [lindex $nets $i]]] {
        if {[[$inst getMaster] isBlock] || $inst in $found} {
          continue
        }
        if {[is_register $inst]} {
          lappend found $inst
        } elseif {![[$inst getMaster] isSequential]} {
          lappend nets {*}[output_nets $inst]
        }
      }
    }
    if {[llength $found] != 1} {
      error "read data bit $bit of u_data$quarter reaches [llength $found] registers"
    }
    set register [lindex $found 0]
    set data_pin($register) [list $quarter $bit $pin]
    set forward($register) 1
  }
}

# REGISTERS ON THE PATHS TO THE PORT
# Forward from the data registers and backward from the ports. A register reached both ways
# lies between the read data pins and the output port.
set nets {}
foreach register [array names data_pin] {
  lappend nets {*}[output_nets $register]
}
for {set i 0} {$i < [llength $nets]} {incr i} {
  foreach inst [loads_of [list [lindex $nets $i]]] {
    if {[info exists forward($inst)] || [[$inst getMaster] isBlock]} {
      continue
    }
    set forward($inst) 1
    if {[is_register $inst] || ![[$inst getMaster] isSequential]} {
      lappend nets {*}[output_nets $inst]
    }
  }
}

# Depth counts the registers after a register up to the port, which picks its column.
set nets {}
foreach bterm $ports {
  lappend nets [$bterm getNet]
}
set level 0
while {$nets ne ""} {
  set registers {}
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set inst [net_driver [lindex $nets $i]]
    if {$inst eq "" || [info exists depth($inst)] || [[$inst getMaster] isBlock]} {
      continue
    }
    set depth($inst) $level
    if {[is_register $inst]} {
      lappend registers $inst
    } elseif {![[$inst getMaster] isSequential]} {
      lappend nets {*}[data_nets $inst]
    }
  }
  set nets {}
  foreach register $registers {
    lappend nets {*}[data_nets $register]
  }
  incr level
}

set data_depth 1000
foreach register [array names data_pin] {
  if {[info exists depth($register)]} {
    set data_depth [expr {min($data_depth, $depth($register))}]
    set traced($register) 1
  }
}

# Clock gate of a register
proc clock_gate {register} {
  set driver [net_driver [[$register findITerm CLK] getNet]]
  while {$driver ne "" && [is_repeater $driver]} {
    set driver [net_driver [lindex [data_nets $driver] 0]]
  }
  return $driver
}

# Every register on the paths takes a column. So do the other registers behind the same clock
# gates (the tile origin and the last flag), which complete the pipeline words.
set column_registers {}
foreach inst [array names depth] {
  if {![info exists forward($inst)] || ![is_register $inst] || [info exists data_pin($inst)]} {
    continue
  }
  if {$depth($inst) >= $data_depth} {
    error "[$inst getName] lies after the data registers but [expr {$depth($inst) + 1}] registers before the port"
  }
  lappend column_registers $inst
  set traced($inst) 1
  set word_gate([clock_gate $inst]) 1
}
foreach inst [array names depth] {
  if {![info exists forward($inst)] && [is_register $inst] && $depth($inst) < $data_depth \
    && [info exists word_gate([clock_gate $inst])]} {
    lappend column_registers $inst
  }
}

# HEIGHTS IN THE COLUMNS
# A search from all ports at once gives each cell the output bit it reaches through the
# fewest cells, not counting buffers and inverters.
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
    foreach net [data_nets $inst] {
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

# A register stands at the median height of the pins that its loads reach first. A register
# with loads in many bits (a multiplicand or the tile origin) thus sits among most of them,
# with the multiply-add that it feeds rather than the one pass-through register.
foreach inst $column_registers {
  set heights {}
  set nets [output_nets $inst]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach load [loads_of [list [lindex $nets $i]]] {
      if {[is_repeater $load]} {
        lappend nets {*}[output_nets $load]
      } elseif {[info exists nearest($load)]} {
        lappend heights [lindex $port_y $nearest($load)]
      }
    }
  }
  if {$heights eq ""} {
    set height [lindex $port_y $nearest($inst)]
  } else {
    set height [lindex [lsort -integer $heights] [expr {([llength $heights] - 1) / 2}]]
  }
  set bit 0
  while {$bit < [llength $port_y] - 1 && abs([lindex $port_y [expr {$bit + 1}]] - $height) < abs([lindex $port_y $bit] - $height)} {
    incr bit
  }
  lappend column($depth($inst),$height) $inst
  set column_pin($depth($inst),$height) [[lindex $ports $bit] getName]
}

# PLACEMENT
# Data registers stand at their pin's height beside the macro, in the channel it faces.
set channel_share [expr {9 * $dbu}]
foreach register [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [array names data_pin]] {
  lassign $data_pin($register) quarter bit pin
  set macro_box [$data_macro($quarter) getBBox]
  set pin_box [$pin getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set width [[$register getMaster] getWidth]
  if {[$pin_box xMin] > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x_low [expr {[$macro_box xMax] + $halo}]
    set x_high [expr {[$macro_box xMax] + $channel_share}]
    set x_wanted $x_low
  } else {
    set x_low [expr {[$macro_box xMin] - $channel_share}]
    set x_high [expr {[$macro_box xMin] - $halo}]
    set x_wanted [expr {$x_high - $width}]
  }
  place_cell $register $pin_y 1 data "u_data$quarter/rd_out\[$bit\]" [list fixed_band $x_low $x_high $x_wanted]
}

# Columns run from the east edge (output registers) to 3 um east of the data macros, evenly
# spaced by depth, the deepest first.
set deepest 0
foreach inst $column_registers {
  set deepest [expr {max($deepest, $depth($inst))}]
}
set east_x [expr {[[$block getCoreArea] xMax] - $halo}]
set west_x [expr {$macro_east + 3 * $dbu}]
set spacing [expr {$deepest > 0 ? ($east_x - $west_x) / $deepest : 0}]
set column_reach [expr {9 * $dbu}]
for {set level $deepest} {$level >= 0} {incr level -1} {
  set heights {}
  foreach key [array names column $level,*] {
    lappend heights [lindex [split $key ,] 1]
  }
  foreach height [lsort -integer $heights] {
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $column($level,$height)] {
      place_cell $inst $height 6 "column $level" $column_pin($level,$height) [list column_band $level]
    }
    incr per_column($level) [llength $column($level,$height)]
  }
}

# TABLE AND REPORT
set table [open $::env(RESULTS_DIR)/bitslice.tsv w]
puts $table "instance\tmaster\tx_um\ty_um\torient\tkind\tbit"
foreach site $sites {
  lassign $site inst x y orient kind bit
  puts $table [format "%s\t%s\t%.3f\t%.3f\t%s\t%s\t%s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient $kind $bit]
  regexp {^[^./]+} [$inst getName] unit
  incr placed([list $kind $unit [expr {[info exists traced($inst)] ? "traced" : "word"}]])
  set groups([list $kind $unit]) 1
}
close $table

set report [open $::env(REPORTS_DIR)/bitslice.txt w]
puts $report "data registers [array size data_pin]"
puts $report "column registers [llength $column_registers] in [expr {$deepest + 1}] columns"
for {set level 0} {$level <= $deepest} {incr level} {
  puts $report [format "column %d at x %.3f um: %d registers" $level \
    [expr {($east_x - $level * $spacing) / double($dbu)}] $per_column($level)]
}
puts $report ""
puts $report [format "%-10s %-14s %7s %7s" stage unit traced "in word"]
foreach key [lsort -dictionary [array names groups]] {
  set values {}
  foreach field {traced word} {
    lappend values [expr {[info exists placed([list {*}$key $field])] ? $placed([list {*}$key $field]) : 0}]
  }
  puts $report [format "%-10s %-14s %7d %7d" {*}$key {*}$values]
}
close $report

write_db $::env(RESULTS_DIR)/4_bitslice.odb
