source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(RESULTS_DIR)/3_scan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Registers that may go into a column belong to the datapath units. A register that drives
# more loads than this is a control or broadcast register (stage enable, tile origin) and
# is left to the placer.
set datapath_pattern {^u_(data_store|decode|rebase|out_port)[./]}
set fanout_limit 16

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && [$master findMTerm D] ne "NULL"}]
}

# Inputs that carry data, not clocks or scan
proc data_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm isClocked]} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {SE SI}} {
      continue
    }
    lappend pins $iterm
  }
  return $pins
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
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

# Loads of a cell's outputs, counted through buffers and inverters, so that a control
# register behind a buffer tree is seen as one.
proc output_loads {inst} {
  set count 0
  set frontier [list $inst]
  while {$frontier ne "" && $count <= 1000} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set load_inst [$load getInst]
          if {[is_repeater $load_inst]} {
            lappend next $load_inst
          } else {
            incr count
          }
        }
      }
    }
    set frontier $next
  }
  return $count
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

# Free x for a cell of the given width in the row piece at y that holds x (or ends within
# reach of it), searching away from x in the given direction (-1 west, 1 east), or "" if the
# piece has no room.
set reach [expr {2 * $dbu}]
proc free_x {y x width direction} {
  global row_pieces taken site_width reach
  if {![info exists row_pieces($y)]} {
    return ""
  }
  # Where a macro covers the column, the search goes on in the next piece along.
  set pieces [lsort -integer -index 0 $row_pieces($y)]
  if {$direction < 0} {
    set pieces [lreverse $pieces]
  }
  set first 1
  foreach piece $pieces {
    lassign $piece row_x0 row_x1 orient
    set holds [expr {$x >= $row_x0 - $reach && $x < $row_x1 + $reach}]
    set ahead [expr {$direction > 0 ? $row_x0 > $x : $row_x1 <= $x}]
    if {!$holds && !($ahead && $first)} {
      continue
    }
    if {$ahead && !$holds} {
      set x [expr {$direction > 0 ? $row_x0 : $row_x1 - $width}]
    }
    set first 0
    set x [expr {min(max($x, $row_x0), $row_x1 - $width)}]
    set x [expr {$row_x0 + (($x - $row_x0) / $site_width) * $site_width}]
    while {$x >= $row_x0 && $x + $width <= $row_x1} {
      set clash ""
      foreach span [expr {[info exists taken($y)] ? $taken($y) : {}}] {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set clash $span
          break
        }
      }
      if {$clash eq ""} {
        return [list $x $orient]
      }
      if {$direction < 0} {
        set x [expr {$row_x0 + (([lindex $clash 0] - $width - $row_x0) / $site_width) * $site_width}]
      } else {
        set x [expr {$row_x0 + (([lindex $clash 1] - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
      }
    }
  }
  return ""
}

# Puts the cells side by side in the row nearest the target height that has room at the
# column, moving out one row at a time.
set sites {}
proc place_slice {cells x target_y direction kind bit} {
  global taken row_height sites block
  set base [expr {int(round(double($target_y) / $row_height)) * $row_height}]
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
    set y [expr {$base + $step * $row_height}]
    set spots {}
    set next $x
    set fits 1
    foreach inst $cells {
      set width [[$inst getMaster] getWidth]
      set start [expr {$direction < 0 ? $next - $width : $next}]
      set spot [free_x $y $start $width $direction]
      if {$spot eq ""} {
        set fits 0
        break
      }
      lappend spots [lindex $spot 0] [lindex $spot 1]
      lappend taken($y) [list [lindex $spot 0] [expr {[lindex $spot 0] + $width}]]
      set next [expr {$direction < 0 ? [lindex $spot 0] : [lindex $spot 0] + $width}]
    }
    if {!$fits} {
      foreach inst [lrange $cells 0 [expr {[llength $spots] / 2 - 1}]] {
        set taken($y) [lrange $taken($y) 0 end-1]
      }
      continue
    }
    foreach inst $cells {spot_x orient} $spots {
      $inst setOrient $orient
      $inst setLocation $spot_x $y
      $inst setPlacementStatus PLACED
      lappend sites [list [$inst getName] $spot_x $y $orient $kind $bit]
    }
    return
  }
  error "no room for the $kind slice of bit $bit near y [expr {$target_y / double([$block getDbUnitsPerMicron])}] um"
}

# MACROS AND PINS
foreach inst [$block getInsts] {
  if {[regexp {u_data([0-3])\.u_macro$} [$inst getName] -> quarter]} {
    set data_macro($quarter) $inst
  }
}
set halo [expr {int(round(0.54 * $dbu))}]
set macro_east 0
foreach quarter {0 1 2 3} {
  set macro_east [expr {max($macro_east, [[$data_macro($quarter) getBBox] xMax])}]
}

# DATA REGISTERS
# Each read data pin of a data SRAM feeds, through its fill mux, exactly one register. The
# register sits at the pin's height beside the macro, in the channel it faces.
set data_registers 0
foreach quarter {0 1 2 3} {
  set macro $data_macro($quarter)
  set box [$macro getBBox]
  set faces_east [expr {[$macro getOrient] in {MY R180}}]
  for {set bit 0} {$bit < 128} {incr bit} {
    set pin [$macro findITerm "rd_out\[$bit\]"]
    set pin_box [$pin getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set frontier [list [$pin getNet]]
    set found {}
    for {set level 0} {$level < 4 && $found eq "" && $frontier ne ""} {incr level} {
      set next_frontier {}
      foreach net $frontier {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal] || [$iterm isClocked]} {
            continue
          }
          set inst [$iterm getInst]
          if {[[$inst getMaster] isBlock]} {
            continue
          }
          if {[is_register $inst]} {
            if {[[$iterm getMTerm] getName] ni {SE SI} && $inst ni $found} {
              lappend found $inst
            }
            continue
          }
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next_frontier [$out getNet]
            }
          }
        }
      }
      set frontier $next_frontier
    }
    if {[llength $found] != 1} {
      error "read data bit $bit of u_data$quarter reaches [llength $found] registers"
    }
    set register [lindex $found 0]
    set bit_of($register) data
    if {$faces_east} {
      place_slice $found [expr {[$box xMax] + $halo}] [expr {$pin_y - $row_height / 2}] 1 data [expr {128 * $quarter + $bit}]
    } else {
      place_slice $found [expr {[$box xMin] - $halo}] [expr {$pin_y - $row_height / 2}] -1 data [expr {128 * $quarter + $bit}]
    }
    incr data_registers
  }
}

# DATAPATH REGISTERS BY DISTANCE FROM THE PORT
# A search backwards from all rs_data ports at once gives each cell its nearest output bit
# and the number of registers on the way, which picks the column.
set queue {}
for {set bit 0} {$bit < 544} {incr bit} {
  set net [[$block findBTerm "rs_data\[$bit\]"] getNet]
  set driver [net_driver $net]
  while {$driver ne "" && ![is_register $driver] && [data_inputs $driver] ne ""} {
    set driver [net_driver [[lindex [data_inputs $driver] 0] getNet]]
  }
  if {$driver eq "" || ![is_register $driver]} {
    error "rs_data\[$bit\] is not driven by a register"
  }
  set nearest($driver) $bit
  set depth($driver) 0
  lappend queue $driver
}
for {set head 0} {$head < [llength $queue]} {incr head} {
  set inst [lindex $queue $head]
  foreach iterm [data_inputs $inst] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || [info exists nearest($driver)] || [[$driver getMaster] isBlock]} {
      continue
    }
    set nearest($driver) $nearest($inst)
    set depth($driver) [expr {$depth($inst) + [is_register $driver]}]
    lappend queue $driver
  }
}

foreach bit {0 1} {
  set box [[lindex [[$block findBTerm "rs_data\[$bit\]"] getBPins] 0] getBBox]
  set port_y($bit) [expr {([$box yMin] + [$box yMax]) / 2}]
}
set pin_pitch [expr {$port_y(1) - $port_y(0)}]

# Only registers between the data registers and the port take a column.
set data_depth 1000
foreach inst [array names bit_of] {
  if {[info exists depth($inst)]} {
    set data_depth [expr {min($data_depth, $depth($inst))}]
  }
}
set deepest 0
foreach inst [array names nearest] {
  if {![is_register $inst] || [info exists bit_of($inst)] || $depth($inst) >= $data_depth} {
    continue
  }
  if {![regexp $datapath_pattern [$inst getName]] || [output_loads $inst] > $fanout_limit} {
    continue
  }
  lappend column($depth($inst),$nearest($inst)) $inst
  set deepest [expr {max($deepest, $depth($inst))}]
}

# Columns run from the east edge (output registers) to just east of the macros (decode
# operands), evenly spaced by register depth. The output column fills westward from the
# edge, the others eastward from their line.
set core [$block getCoreArea]
set east_x [expr {[$core xMax] - $halo}]
set west_x [expr {$macro_east + 3 * $dbu}]
set spacing [expr {$deepest > 0 ? ($east_x - $west_x) / $deepest : 0}]
set datapath_registers 0
for {set level 0} {$level <= $deepest} {incr level} {
  set column_x [expr {$east_x - $level * $spacing}]
  for {set bit 0} {$bit < 544} {incr bit} {
    if {![info exists column($level,$bit)]} {
      continue
    }
    set cells [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $column($level,$bit)]
    set direction [expr {$level == 0 ? -1 : 1}]
    place_slice $cells $column_x [expr {$port_y(0) + $bit * $pin_pitch - $row_height / 2}] $direction column$level $bit
    incr datapath_registers [llength $cells]
    incr per_level($level) [llength $cells]
  }
}

# FIX AND RECORD
foreach site $sites {
  set inst [$block findInst [lindex $site 0]]
  $inst setPlacementStatus FIRM
}

if {$data_registers != 512} {
  error "found $data_registers data registers, not 512"
}
set table [open $::env(RESULTS_DIR)/bitslice.tsv w]
puts $table "instance\tmaster\tx_um\ty_um\torient\tkind\tbit"
foreach site $sites {
  lassign $site name x y orient kind bit
  set master [[[$block findInst $name] getMaster] getName]
  puts $table [format "%s\t%s\t%.3f\t%.3f\t%s\t%s\t%d" $name $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient $kind $bit]
}
close $table

set report [open $::env(REPORTS_DIR)/bitslice.txt w]
puts $report "data registers $data_registers"
puts $report "datapath registers $datapath_registers in [expr {$deepest + 1}] columns"
foreach level [lsort -integer [array names per_level]] {
  puts $report [format "column %d at x %.3f um: %d registers" $level \
    [expr {($east_x - $level * $spacing) / double($dbu)}] $per_level($level)]
}
close $report

write_db $::env(RESULTS_DIR)/4_bitslice.odb
