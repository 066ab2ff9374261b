# One corner a run, so that no arrival mixes the delays of two corners
set libraries $::env(PLATFORM_DIR)/lib/NLDM
set process $::env(CORNER)
foreach vt {RVT LVT SLVT} {
  read_liberty $libraries/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  read_liberty $libraries/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $libraries/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $libraries/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $libraries/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
}
foreach macro {fakeram7_64x21 fakeram7_256x256 fakeram7_64x256} {
  read_liberty $libraries/$macro.lib
}
read_db $::env(DESIGN_DB)
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# First register behind a read data pin, through the fill mux and any buffers
proc first_register {iterm} {
  set nets [list [$iterm getNet]]
  set seen {}
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach load [[lindex $nets $i] getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || [$inst getName] in $seen || [[$inst getMaster] isBlock]} {
        continue
      }
      lappend seen [$inst getName]
      if {[[$inst getMaster] isSequential]} {
        return $load
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return ""
}

# Late delay from the macro pin to the register pin on the worst path through both, read from the
# path report's time column
proc pin_to_register {from to from_name to_name} {
  sta::redirect_string_begin
  report_checks -through $from -to $to -path_delay max -digits 1
  set text [sta::redirect_string_end]
  set times {}
  foreach name [list $from_name $to_name] {
    set found ""
    foreach line [split $text \n] {
      if {[string first "[string map {\\ {}} $name] " $line] >= 0 && [regexp {^\s*(?:[-0-9.]+\s+){1,4}([-0-9.]+)\s+[v^]} $line -> time]} {
        set found $time
      }
    }
    if {$found eq ""} {
      error "no time for $name in the path report:\n$text"
    }
    lappend times $found
  }
  return [expr {[lindex $times 1] - [lindex $times 0]}]
}

# READ DATA PINS
# For every rd_out pin of the data SRAMs: the Manhattan distance to its register's data pin, the
# routed length of the net that the pin drives, and the late delay from the pin to the register.
set report [open $::env(REPORT) w]
puts $report "corner $process, design $::env(DESIGN_DB), parasitics $::env(SPEF_FILE)"
# The pins are counted before any is traced or timed, so that a database with other data SRAMs
# stops on their pin count and not on a missing view.
set pins {}
foreach half {0 1} {
  set macro [$block findInst u_data_store.u_data$half.u_macro]
  if {$macro eq "NULL"} {
    error "no data SRAM u_data_store.u_data$half.u_macro"
  }
  foreach iterm [$macro getITerms] {
    if {[string match rd_out* [[$iterm getMTerm] getName]]} {
      lappend pins [list $half $macro $iterm]
    }
  }
}
if {[llength $pins] != 512} {
  error "found [llength $pins] read data pins, expected 512"
}
set rows {}
foreach pin $pins {
  lassign $pin half macro iterm
  set pin_name [[$iterm getMTerm] getName]
  set register [first_register $iterm]
  if {$register eq ""} {
    error "rd_out pin $pin_name of u_data$half reaches no register"
  }
  lassign [centre [$iterm getBBox]] pin_x pin_y
  lassign [centre [$register getBBox]] register_x register_y
  set distance [microns [expr {abs($pin_x - $register_x) + abs($pin_y - $register_y)}]]
  set wire [$iterm getNet]
  set length [microns [expr {[$wire getWire] eq "NULL" ? 0 : [[$wire getWire] getLength]}]]
  set from [get_pins "[$macro getName]/$pin_name"]
  set to [get_pins "[[$register getInst] getName]/[[$register getMTerm] getName]"]
  set delay [pin_to_register $from $to [$macro getName]/$pin_name [[$register getInst] getName]/[[$register getMTerm] getName]]
  lappend rows [list u_data$half/$pin_name [[$register getInst] getName] $distance $length $delay]
}

foreach {title index} {"longest distance" 2 "longest routed net" 3 "largest delay" 4} {
  puts $report "$title:"
  foreach row [lrange [lsort -real -decreasing -index $index $rows] 0 4] {
    puts $report [format "  %-22s -> %-40s %7.2f um apart, net %7.2f um, %6.1f ps" {*}$row]
  }
}
close $report
