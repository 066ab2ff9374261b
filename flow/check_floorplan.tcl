# TARGETS
set utilization_target 53.0
set utilization_tolerance 3.0
set chain_count 12
set chain_limit 800
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set grid_layers {M8 M9}
set rail_layers {M1 M2}

# A hand-written DEF under test needs the platform's LEFs.
if {[info exists ::env(DESIGN_DEF)]} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram7_64x21 fakeram_256x128 fakeram7_64x256} {
    read_lef $platform/lef/$macro.lef
  }
  read_def $::env(DESIGN_DEF)
} else {
  read_db $::env(DESIGN_DB)
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {rule ok detail} {
  global failures
  puts [format "%-4s %-24s %s" [expr {$ok ? "pass" : "FAIL"}] $rule $detail]
  if {!$ok} {
    incr failures
  }
}

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# KEEP-OUT
# A square of H/5 centred at 0.4 W and 0.55 H of the core, to within a row.
set core [$block getCoreArea]
set core_width [$core dx]
set core_height [$core dy]
set side [expr {$core_height / 5.0}]
set centre_x [expr {[$core xMin] + 0.4 * $core_width}]
set centre_y [expr {[$core yMin] + 0.55 * $core_height}]
set slack [expr {0.27 * $dbu}]
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft]} {
    continue
  }
  if {abs([$box dx] - $side) <= $slack && abs([$box dy] - $side) <= $slack
      && abs(([$box xMin] + [$box xMax]) / 2.0 - $centre_x) <= $slack
      && abs(([$box yMin] + [$box yMax]) / 2.0 - $centre_y) <= $slack} {
    set keepout $box
  }
}
verdict keepout_blockage [expr {$keepout ne ""}] \
  "hard blockage of side [um $side] at [um $centre_x] [um $centre_y]"

# Without its blockage the square itself is searched.
if {$keepout ne ""} {
  set x0 [$keepout xMin]
  set y0 [$keepout yMin]
  set x1 [$keepout xMax]
  set y1 [$keepout yMax]
} else {
  set x0 [expr {int($centre_x - $side / 2)}]
  set y0 [expr {int($centre_y - $side / 2)}]
  set x1 [expr {int($centre_x + $side / 2)}]
  set y1 [expr {int($centre_y + $side / 2)}]
}
set inside {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
    lappend inside [$inst getName]
  }
}
verdict keepout_instances [expr {$inside eq ""}] "[llength $inside] inside [lrange $inside 0 2]"

set rows {}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $x0 $y0 $x1 $y1]} {
    lappend rows [$row getName]
  }
}
verdict keepout_rows [expr {$rows eq ""}] "[llength $rows] rows cross it [lrange $rows 0 2]"

set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set names [list [[$wire getTechLayer] getName]]
      }
      if {[llength [lsearch -all -inline -regexp $names {^M[1-4]$}]] > 0 && [overlaps $wire $x0 $y0 $x1 $y1]} {
        incr shapes
      }
    }
  }
}
verdict keepout_supply_shapes [expr {$shapes == 0}] "$shapes supply shapes or vias on M1-M4 inside"

set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
    lappend covered [[$box getTechLayer] getName]
  }
}
set missing [lmap layer {M1 M2 M3 M4} {expr {$layer in $covered ? [continue] : $layer}}]
verdict keepout_routing [expr {$missing eq ""}] "routing blockages missing on: $missing"

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}
set keepout_area [expr {$keepout eq "" ? 0.0 : double([$keepout dx]) * [$keepout dy]}]
set utilization [expr {100 * ($cell_area + $macro_area) / (double($core_width) * $core_height - $keepout_area)}]
verdict utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "%.2f %% against %.1f +- %.1f" $utilization $utilization_target $utilization_tolerance]

# THRESHOLD VOLTAGES
# SLVT cells are capped by the GPU's standby leakage budget.
set slvt_share [expr {$cells == 0 ? 100.0 : 100.0 * $slvt_cells / $cells}]
verdict slvt_share [expr {$cells > 0 && $slvt_share <= 25.0}] \
  [format "%d of %d cells, %.2f %% against 25 %%" $slvt_cells $cells $slvt_share]

set aspect [expr {double($core_width) / $core_height}]
verdict aspect [expr {abs($aspect - 1.6) <= 0.01}] [format "width over height %.3f" $aspect]

# PINS
# North: m_axi_ and tc_. East: rs_, rs_data in bit order from the south. West: AHB, clocks,
# resets and scan. Nothing on the south edge. Pins on the edges run on the layer across it.
set die [$block getDieArea]
set wrong {}
set rs_order {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$term getBPins]
  if {$pins eq ""} {
    lappend wrong "$name unplaced"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set direction [[$box getTechLayer] getDirection]
  if {[$box yMax] >= [$die yMax]} {
    set edge north
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } else {
    set edge inside
  }
  if {[string match m_axi_* $name] || [string match tc_* $name]} {
    set wanted north
  } elseif {[string match rs_* $name]} {
    set wanted east
  } else {
    set wanted west
  }
  if {$edge ne $wanted} {
    lappend wrong "$name on $edge"
  } elseif {($edge eq "north") != ($direction eq "VERTICAL")} {
    lappend wrong "$name on $layer"
  }
  if {[regexp {^rs_data\[([0-9]+)\]$} $name -> bit]} {
    lappend rs_order [list $bit [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
verdict pin_sides [expr {$wrong eq ""}] "[llength $wrong] misplaced [lrange $wrong 0 3]"
set previous -1
set out_of_order 0
foreach entry [lsort -integer -index 0 $rs_order] {
  if {[lindex $entry 1] <= $previous} {
    incr out_of_order
  }
  set previous [lindex $entry 1]
}
verdict rs_data_order [expr {[llength $rs_order] == 544 && $out_of_order == 0}] \
  "[llength $rs_order] bits, $out_of_order out of order"

# MACROS
# Upright orientations keep the M4 pins on horizontal tracks; data pairs face each other.
set bad_macros {}
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
if {$m4_grid eq "NULL"} {
  lappend bad_macros "no M4 tracks"
  set m4_first 0
  set m4_pitch 1
} else {
  lassign [lrange [$m4_grid getGridY] 0 1] m4_first m4_second
  set m4_pitch [expr {$m4_second - $m4_first}]
}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set name [$inst getName]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY MX R180} || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend bad_macros "$name $orient [$inst getPlacementStatus]"
    continue
  }
  set pin [lindex [$inst getITerms] 0]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin $iterm
      break
    }
  }
  set box [$pin getBBox]
  if {(([$box yMin] + [$box yMax]) / 2 - $m4_first) % $m4_pitch != 0} {
    lappend bad_macros "$name [[$pin getMTerm] getName] off the M4 tracks"
  }
  if {[regexp {u_data([0-3])\.} $name -> quarter]} {
    set faces_east [expr {$orient in {MY R180}}]
    if {$faces_east != ($quarter % 2 == 0)} {
      lappend bad_macros "$name faces away from its channel"
    }
  }
}
verdict macros [expr {$macros == 10 && $bad_macros eq ""}] "$macros macros [lrange $bad_macros 0 3]"

# SCAN CHAINS
# Traced from scan_in through each scan input (and the lockup latch) to scan_out, across any
# buffers the repair put on the way.
proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    incr inputs [$iterm isInputSignal]
    incr outputs [$iterm isOutputSignal]
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isSequential]}]
}

proc chain_loads {net} {
  set found {}
  set frontier [list $net]
  set seen {}
  while {$frontier ne ""} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL" || $net in $seen} {
      continue
    }
    lappend seen $net
    foreach term [$net getBTerms] {
      if {[string match scan_out* [$term getName]]} {
        lappend found $term
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI" || ([string match DLL* $master] && $pin eq "D")} {
        lappend found $iterm
      } elseif {[is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend frontier [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    incr scan_flops
  }
}
set lengths {}
set broken {}
set on_chains 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set term [$block findBTerm "scan_in\[$chain\]"]
  if {$term eq "NULL"} {
    lappend broken "scan_in\[$chain\] missing"
    continue
  }
  set net [$term getNet]
  set length 0
  set ended 0
  for {set step 0} {$step <= $chain_limit + 2} {incr step} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      lappend broken "chain $chain splits or stops after $length flops"
      break
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      set ended [expr {[$load getName] eq "scan_out\[$chain\]"}]
      if {!$ended} {
        lappend broken "chain $chain ends on [$load getName]"
      }
      break
    }
    set inst [$load getInst]
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      incr length
      set net [[$inst findITerm QN] getNet]
    } else {
      set net [[$inst findITerm Q] getNet]
    }
  }
  if {$ended} {
    lappend lengths $length
    incr on_chains $length
  }
}
if {[info exists ::env(REQUIRE_CHAINS)] && $::env(REQUIRE_CHAINS) eq "1"} {
  set longest [expr {$lengths eq "" ? 0 : [tcl::mathfunc::max {*}$lengths]}]
  verdict scan_chains [expr {[llength $lengths] == $chain_count && $longest <= $chain_limit && $broken eq ""}] \
    "[llength $lengths] chains, longest $longest, [lrange $broken 0 2]"
  verdict scan_coverage [expr {$on_chains == $scan_flops}] "$on_chains of $scan_flops scan flops on chains"
} else {
  puts "note scan_chains            not judged before stitching"
}

# LAYERS
# Supply wires lie on the rails and the M8/M9 grid; signal wires stay on M1 to M7. The
# stacks from the rails and macro pins to M9 leave landing pads on M3 to M7, no longer
# than an M9 strap is wide.
set pad_limit [expr {int(1.6 * $dbu)}]
set stray {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        set layer [[$wire getTechLayer] getName]
        set long [expr {max([$wire getDX], [$wire getDY]) > $pad_limit}]
        if {$layer ni [concat $rail_layers $grid_layers] && $long} {
          lappend stray "[$net getName] strap on $layer"
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ni $signal_layers} {
        lappend stray "[$net getName] routed on [$layer getName]"
        break
      }
    }
  }
}
verdict layers [expr {$stray eq ""}] "[llength $stray] shapes off their layers [lrange $stray 0 2]"

# FLOW SETTINGS
set bad_settings {}
foreach file $::env(SETTINGS_FILES) {
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach {match low high} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+(M[0-9])-(M[0-9])} $text] {
    if {$low ni $signal_layers || $high ni $signal_layers} {
      lappend bad_settings "[file tail $file]: signals on $low-$high"
    }
  }
  foreach {match layer} [regexp -all -inline {add_pdn_stripe[^\n]*-layer\s+(M[0-9])} $text] {
    if {$layer ni [concat $rail_layers $grid_layers]} {
      lappend bad_settings "[file tail $file]: supply straps on $layer"
    }
  }
}
verdict settings [expr {$bad_settings eq ""}] "[lrange $bad_settings 0 3]"

puts "floorplan check: $failures failed"
exit [expr {$failures > 0}]
