# TARGETS
# The outline, keep-out and corridor are frozen. The utilization may rise from 53 % by what the
# flow adds to the netlist, but not fall below it.
source [file join [file dirname [info script]] frozen.tcl]
set utilization_target 53.0
set utilization_rise 3.0
set chain_count 12
set chain_limit 800
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set grid_layers {M8 M9}
set rail_layers {M1 M2}
set closed_layers {M1 M2 M3 M4}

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

proc to_dbu {box} {
  global dbu
  return [lmap value $box {expr {int(round($value * $dbu))}}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

proc shape_um {shape} {
  return "[lindex $shape 0] [lmap value [lrange $shape 1 end] {um $value}]"
}

proc same_box {box wanted} {
  return [expr {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $wanted}]
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
verdict outline [expr {[same_box $die [to_dbu $die_box]] && [same_box $core [to_dbu $core_box]]}] \
  "die [um [$die dx]] x [um [$die dy]] um, core [um [$core dx]] x [um [$core dy]] um from [um [$core xMin]] [um [$core yMin]]"

# The frozen keep-out must hold the exact square of H/5 at 0.4 W and 0.55 H of the core.
set core_width [expr {[lindex $core_box 2] - [lindex $core_box 0]}]
set core_height [expr {[lindex $core_box 3] - [lindex $core_box 1]}]
set side [expr {$core_height / 5.0}]
set exact_x0 [expr {[lindex $core_box 0] + 0.4 * $core_width - $side / 2}]
set exact_y0 [expr {[lindex $core_box 1] + 0.55 * $core_height - $side / 2}]
set exact [list $exact_x0 $exact_y0 [expr {$exact_x0 + $side}] [expr {$exact_y0 + $side}]]
lassign $keepout_box frozen_x0 frozen_y0 frozen_x1 frozen_y1
verdict keepout_square [expr {$frozen_x0 <= $exact_x0 && $frozen_y0 <= $exact_y0 &&
  $frozen_x1 >= [lindex $exact 2] && $frozen_y1 >= [lindex $exact 3]}] \
  "holds the exact square [lmap value $exact {format %.3f $value}]"

# KEEP-OUT AND CORRIDOR
# Both are hard placement blockages with routing blockages on M1 to M4. The corridor's
# placement blockage ends at the core edge and its routing blockages at the die edge.
set keepout [to_dbu $keepout_box]
set corridor [to_dbu $corridor_box]
set corridor_cells [lreplace $corridor 3 3 [lindex [to_dbu $core_box] 3]]
foreach {name wanted} [list keepout $keepout corridor $corridor_cells] {
  set found 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [same_box [$blockage getBBox] $wanted]} {
      set found 1
    }
  }
  verdict ${name}_blockage $found "hard placement blockage at [lmap value $wanted {um $value}]"
}

foreach {name box} [list keepout $keepout corridor $corridor] {
  set covered {}
  foreach obstruction [$block getObstructions] {
    set cover [$obstruction getBBox]
    if {[$cover xMin] <= [lindex $box 0] && [$cover yMin] <= [lindex $box 1]
        && [$cover xMax] >= [lindex $box 2] && [$cover yMax] >= [lindex $box 3]} {
      lappend covered [[$cover getTechLayer] getName]
    }
  }
  set missing [lmap layer $closed_layers {expr {$layer in $covered ? [continue] : $layer}}]
  verdict ${name}_routing [expr {$missing eq ""}] "routing blockages missing on: $missing"
}

foreach {name box} [list keepout $keepout corridor $corridor] {
  set inside {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [$inst getBBox] {*}$box]} {
      lappend inside [$inst getName]
    }
  }
  verdict ${name}_instances [expr {$inside eq ""}] "[llength $inside] inside [lrange $inside 0 2]"

  set rows {}
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] {*}$box]} {
      lappend rows [$row getName]
    }
  }
  verdict ${name}_rows [expr {$rows eq ""}] "[llength $rows] rows cross it [lrange $rows 0 2]"
}

# Supply wires, signal wires and vias of the block on M1 to M4; a via counts by its lower
# layer. Supply vias name their block via with getBlockVia, wire shapes with getVia.
proc on_closed_layer {shape block_via} {
  global closed_layers
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape $block_via]
    }
    set layer [$via getBottomLayer]
  } else {
    set layer [$shape getTechLayer]
  }
  return [expr {[$layer getName] in $closed_layers}]
}

set shapes(keepout) {}
set shapes(corridor) {}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      foreach name {keepout corridor} {
        if {[overlaps $wire {*}[set $name]] && [on_closed_layer $wire getBlockVia]} {
          lappend shapes($name) [$net getName]
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    foreach name {keepout corridor} {
      if {[overlaps $shape {*}[set $name]] && [on_closed_layer $shape getVia]} {
        lappend shapes($name) [$net getName]
      }
    }
  }
}
foreach name {keepout corridor} {
  verdict ${name}_shapes [expr {$shapes($name) eq ""}] \
    "[llength $shapes($name)] wires or vias on M1-M4 inside [lrange [lsort -unique $shapes($name)] 0 2]"
}

# No pin of the block may stand in the corridor on any layer, or nearer to its sides than the
# clearance, so that the top can enter it from the north edge.
lassign $corridor_box corridor_x0 corridor_y0 corridor_x1 corridor_y1
set pin_zone [to_dbu [list [expr {$corridor_x0 - $corridor_pin_clearance}] $corridor_y0 \
  [expr {$corridor_x1 + $corridor_pin_clearance}] $corridor_y1]]
set pins {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[overlaps $box {*}$pin_zone]} {
        lappend pins "[$term getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict corridor_pins [expr {$pins eq ""}] "[llength $pins] pins inside or within $corridor_pin_clearance um [lrange $pins 0 2]"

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
# Over the core less the keep-out and the core part of the corridor, as frozen
proc box_area {box} {
  lassign $box x0 y0 x1 y1
  return [expr {double($x1 - $x0) * ($y1 - $y0)}]
}
set free_area [expr {[box_area [to_dbu $core_box]] - [box_area $keepout] - [box_area $corridor_cells]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $free_area}]
set utilization_max [expr {$utilization_target + $utilization_rise}]
verdict utilization [expr {$utilization >= $utilization_target && $utilization <= $utilization_max}] \
  [format "%.2f %% against %.1f to %.1f" $utilization $utilization_target $utilization_max]

# THRESHOLD VOLTAGES
# SLVT cells are capped by the GPU's standby leakage budget.
set slvt_share [expr {$cells == 0 ? 100.0 : 100.0 * $slvt_cells / $cells}]
verdict slvt_share [expr {$cells > 0 && $slvt_share <= 25.0}] \
  [format "%d of %d cells, %.2f %% against 25 %%" $slvt_cells $cells $slvt_share]

# PINS
# North: m_axi_ and tc_. East: rs_, rs_data in bit order from the south. West: AHB, clocks,
# resets and scan. Nothing on the south edge. Pins on the edges run on the layer across it.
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

# PINS AGAINST THE TABLE
# Every signal pin must have exactly the layer, shape and status that the committed table gives
# it. The database holds a fixed pin as FIRM.
set table_pins {}
set table_status {}
set unread {}
set handle [open $::env(PIN_TABLE)]
set lines [lsearch -all -inline -not -glob [split [string trim [read $handle]] \n] #*]
close $handle
if {[lindex $lines 0] ne "pin,edge,layer,x,y,width,height,status"} {
  lappend unread "table header [lindex $lines 0]"
}
foreach line [lrange $lines 1 end] {
  set fields [split $line ,]
  set numbers [lmap value [lrange $fields 3 6] {string is double -strict $value}]
  if {[llength $fields] != 8 || 0 in $numbers || [lindex $fields 7] ni {FIXED PLACED}} {
    lappend unread "table line not understood: $line"
    continue
  }
  lassign $fields name edge layer x y width height status
  if {[dict exists $table_pins $name]} {
    lappend unread "$name listed twice in the table"
  }
  dict set table_pins $name [list $layer {*}[to_dbu [list [expr {$x - $width / 2}] [expr {$y - $height / 2}] \
    [expr {$x + $width / 2}] [expr {$y + $height / 2}]]]]
  dict set table_status $name [string map {FIXED FIRM} $status]
}

set pin_faults $unread
set built 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  set pin_shapes {}
  set states {}
  foreach pin [$term getBPins] {
    lappend states [$pin getPlacementStatus]
    foreach box [$pin getBoxes] {
      lappend pin_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$pin_shapes ne ""} {
    incr built
  }
  if {![dict exists $table_pins $name]} {
    lappend pin_faults "$name extra: [llength $pin_shapes] shapes in the layout, not in the table"
  } elseif {$pin_shapes eq ""} {
    lappend pin_faults "$name missing: in the table, unplaced in the layout"
  } elseif {$pin_shapes ne [list [dict get $table_pins $name]]} {
    lappend pin_faults "$name moved: [lmap shape $pin_shapes {shape_um $shape}] in the layout,\
      [shape_um [dict get $table_pins $name]] in the table"
  } elseif {$states ne [list [dict get $table_status $name]]} {
    lappend pin_faults "$name status: $states in the layout, [dict get $table_status $name] in the table"
  }
}
foreach name [dict keys $table_pins] {
  if {[$block findBTerm $name] eq "NULL"} {
    lappend pin_faults "$name missing: in the table, no port of the layout"
  }
}
foreach fault [lrange $pin_faults 0 19] {
  puts "pin $fault"
}
verdict pins [expr {$pin_faults eq ""}] \
  "[dict size $table_pins] in the table, $built placed, [llength $pin_faults] moved, missing or extra"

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

# Spare flops stay off the chains.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL" && ![string match spare_* [$inst getName]]} {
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
  foreach {match layer} [regexp -all -inline {add_pdn_stripe[^\n]*-layer\s+(M[0-9])[^\n]*} $text] {
    if {$layer ni [concat $rail_layers $grid_layers]} {
      lappend bad_settings "[file tail $file]: supply straps on $layer"
    } elseif {$layer in $closed_layers && ![string match *-followpins* $match]} {
      lappend bad_settings "[file tail $file]: straps on $layer across the keep-out and corridor"
    }
  }
}
verdict settings [expr {$bad_settings eq ""}] "[lrange $bad_settings 0 3]"

puts "floorplan check: $failures failed"
exit [expr {$failures > 0}]
