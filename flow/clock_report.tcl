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
foreach macro {fakeram7_64x21 fakeram_256x128 fakeram7_64x256} {
  read_liberty $libraries/$macro.lib
}
read_db $::env(DESIGN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report [open $::env(REPORT) w]
puts $report "corner $process, design $::env(DESIGN_DB), parasitics $::env(SPEF_FILE)"
puts $report "late rising arrivals from the clock port, derated as the constraints set"

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# Clock input of the cell that drives a macro pin: the gate's clock, or a buffer's input
proc driver_input {iterm} {
  set inst [[[$iterm getNet] getFirstOutput] getInst]
  set inputs {}
  foreach input [$inst getITerms] {
    if {[$input isClocked]} {
      return $input
    }
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      lappend inputs $input
    }
  }
  if {[llength $inputs] != 1} {
    error "no single clock input on [$inst getName], which drives [[$iterm getInst] getName]"
  }
  return [lindex $inputs 0]
}

proc arrival {inst pin_name} {
  set value [get_property [get_pins [$inst getName]/$pin_name] arrival_max_rise]
  if {![string is double -strict $value]} {
    error "no rising arrival at [$inst getName]/$pin_name"
  }
  return $value
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "min %.1f mean %.1f max %.1f spread %.1f ps" [lindex $sorted 0] $mean [lindex $sorted end] \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# TREE FROM EACH CLOCK PORT
# Buffers, inverters and clock gates are tree cells; a register or macro clock pin ends a branch.
foreach port {clk hclk} {
  set buffers 0
  set gates 0
  set depth 0
  set registers {}
  set gated_registers 0
  set macros {}
  set macro_drivers {}
  set queue [list [list [[$block findBTerm $port] getNet] 0 0]]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] net level gated
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[$master isBlock]} {
        lappend macros [arrival $inst [[$iterm getMTerm] getName]]
        set input [driver_input $iterm]
        lappend macro_drivers [arrival [$input getInst] [[$input getMTerm] getName]]
        set depth [expr {max($depth, $level)}]
      } elseif {[string match ICG* $name]} {
        incr gates
        lappend queue [list [[$inst findITerm GCLK] getNet] [expr {$level + 1}] 1]
      } elseif {[$master isSequential]} {
        if {![$iterm isClocked]} {
          continue
        }
        lappend registers [arrival $inst [[$iterm getMTerm] getName]]
        incr gated_registers $gated
        set depth [expr {max($depth, $level)}]
      } elseif {[regexp {^(BUF|INV|CKINV)} $name]} {
        set out [output_iterm $inst]
        if {$out ne ""} {
          incr buffers
          lappend queue [list [$out getNet] [expr {$level + 1}] $gated]
        }
      }
    }
  }
  if {[llength $registers] == 0} {
    error "no register clock pin is reached from $port"
  }
  puts $report [format "clock %s: %d buffers and inverters, %d clock gates, %d levels at most" $port $buffers $gates $depth]
  puts $report [format "clock %s registers: %d, %d behind a gate, insertion %s" $port [llength $registers] $gated_registers [summary $registers]]
  if {[llength $macros] > 0} {
    set register_mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set macro_mean [expr {[tcl::mathop::+ {*}$macros] / [llength $macros]}]
    puts $report [format "clock %s macros: %d, insertion %s, lead on the registers' mean %.1f ps" $port [llength $macros] \
      [summary $macros] [expr {$register_mean - $macro_mean}]]
    set driver_mean [expr {[tcl::mathop::+ {*}$macro_drivers] / [llength $macro_drivers]}]
    puts $report [format "clock %s macro drivers: insertion at their clock input %s, %.1f ps on to the macro pins" $port \
      [summary $macro_drivers] [expr {$macro_mean - $driver_mean}]]
  }
}
close $report
puts "clock report written"
