source [file join [file dirname [info script]] corners.tcl]

read_db $::env(RESULTS_DIR)/5_place.odb
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS AND LAYERS
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M2-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}

# SRAM CLOCK PINS
# The SRAM clock pins are taken off the clock before the tree is built, because the tree
# builder would put them on a macro branch of their own far ahead of the registers. They join
# the register tree once it stands.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend srams [list $inst [[$pin getNet] getName]]
    $pin disconnect
  }
}

# PORT BUFFERS
# Every switching port meets a buffer, so the outside sees one known load and drive.
buffer_ports -inputs -outputs -buffer_cell BUFx3_ASAP7_75t_L
detailed_placement

# DESIGN RULES
# scan_en and scan_mode are constant in both modes, so design-rule repair would leave their
# nets alone; the case analysis is lifted for it. The margins cover routing, which lengthens
# the long scan_en branches most.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement

# TREE
# LVT buffers keep the insertion delay, and with it the derated part of the skew, near 250 ps
# at SS without spending the SLVT share.
estimate_parasitics -placement
set tree_buffers {}
foreach size {4 6f 8 12f 16f} {
  lappend tree_buffers BUFx${size}_ASAP7_75t_L
}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_L {*}$::env(CTS_OPTIONS)
set_propagated_clock [all_clocks]

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a buffer of its own, fed from a nearby net of the tree, so that its clock
# arrives a chosen lead ahead of the registers. A macro clock pin loads as much as a cluster of
# registers, so it never hangs on a tree net directly. The lead covers the 50 ps hold of the
# SRAM inputs, and the read paths gain it too.
set sram_lead 30.0
set sram_reach [expr {30 * $dbu}]
set sram_buffer BUFx8_ASAP7_75t_R
estimate_parasitics -placement

# Late rising arrival at a pin at the slow corner
proc rise_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no rising clk arrival at [get_full_name $pin]"
  }
  return $late
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffers of the ungated tree, from the clock port down, with the arrival at each output
set tree_nets {}
set queue [list [[$block findBTerm clk] getNet]]
for {set index 0} {$index < [llength $queue]} {incr index} {
  foreach iterm [[lindex $queue $index] getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^BUF} [[$load getMaster] getName]]} {
      continue
    }
    set out [output_iterm $load]
    if {$out ne ""} {
      lappend queue [$out getNet]
      dict set tree_nets [[$out getNet] getName] [list [$out getNet] [rise_arrival [sta_pin $out]]]
    }
  }
}

# Mean arrival at the registers, from every fifth clock pin
set arrivals {}
set count 0
foreach pin [all_registers -clock_pins -rise_clock clk] {
  if {[incr count] % 5 == 0 && ![get_property [$pin instance] is_macro]} {
    lappend arrivals [rise_arrival $pin]
  }
}
set register_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set sram_target [expr {$register_arrival - $sram_lead}]

# Tree net within reach of the pin whose arrival lies closest to the one wanted, or the
# nearest net if none is within reach
proc nearest_feed {pin_x pin_y wanted} {
  global tree_nets sram_reach
  set best ""
  set nearest ""
  dict for {name entry} $tree_nets {
    lassign $entry net arrival
    set reach ""
    foreach iterm [$net getITerms] {
      lassign [centre $iterm] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$reach eq "" || $distance < $reach} {
        set reach $distance
      }
    }
    if {$nearest eq "" || $reach < [lindex $nearest 2]} {
      set nearest [list $net $arrival $reach]
    }
    if {$reach <= $sram_reach && ($best eq "" || abs($arrival - $wanted) < abs([lindex $best 1] - $wanted))} {
      set best [list $net $arrival]
    }
  }
  return [expr {$best ne "" ? $best : [lrange $nearest 0 1]}]
}

# First the feed is one buffer stage ahead of the aim. Then, twice, each SRAM moves to the feed
# that makes up its measured error, and gets a second buffer if no feed is late enough.
set stage_delay [expr {$register_arrival - [tcl::mathop::+ {*}[lmap entry [dict values $tree_nets] {lindex $entry 1}]] / [dict size $tree_nets]}]
set stage_delay [expr {min($stage_delay, 60.0)}]
foreach sram $srams {
  lassign $sram inst net_name
  set pin [$inst findITerm clk]
  lassign [centre $pin] pin_x pin_y
  lassign [nearest_feed $pin_x $pin_y [expr {$sram_target - $stage_delay}]] feed arrival
  $pin connect $feed
  set base [string map {. _} [$inst getName]]
  insert_buffer -buffer_cell $sram_buffer -net [$feed getName] -load_pins [sta_pin $pin] \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name ${base}_clkbuf -net_name ${base}_clk
  set buffer [[[$pin getNet] getFirstOutput] getInst]
  set sram_feed([$inst getName]) [list $feed $arrival $buffer]
}
detailed_placement
estimate_parasitics -placement

foreach round {1 2} {
  foreach sram $srams {
    set inst [lindex $sram 0]
    lassign $sram_feed([$inst getName]) feed arrival buffer
    set error [expr {[rise_arrival [get_pins [$inst getName]/clk]] - $sram_target}]
    if {abs($error) < 10.0} {
      continue
    }
    set pin [$inst findITerm clk]
    lassign [centre $pin] pin_x pin_y
    set wanted [expr {$arrival - $error}]
    lassign [nearest_feed $pin_x $pin_y $wanted] feed arrival
    if {$arrival < $wanted - $stage_delay / 2} {
      set base [string map {. _} [$inst getName]]
      insert_buffer -buffer_cell $sram_buffer -net [[$pin getNet] getName] -load_pins [sta_pin $pin] \
        -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
        -buffer_name ${base}_clkbuf_$round -net_name ${base}_clk_$round
    }
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $feed
    set sram_feed([$inst getName]) [list $feed $arrival $buffer]
  }
  detailed_placement
  estimate_parasitics -placement
}

# PORT BUDGETS AGAINST THE TREE
# The constraints are read again so that port delays count from the mean register arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
report_worst_slack -max > $reports/cts_tree_slack.txt
report_tns >> $reports/cts_tree_slack.txt
report_worst_slack -min >> $reports/cts_tree_slack.txt

# REPAIR
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement

check_placement -verbose
write_db $::env(RESULTS_DIR)/6_cts.odb

# REPORTS
estimate_parasitics -placement
report_worst_slack -max > $reports/cts_slack.txt
report_tns >> $reports/cts_slack.txt
report_worst_slack -min >> $reports/cts_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/cts_slack.txt
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 10 -format end > $reports/cts_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 10 -format end > $reports/cts_hold_$corner.txt
}
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3 > $reports/cts_paths.txt
report_clock_skew > $reports/cts_skew.txt
report_clock_latency >> $reports/cts_skew.txt

set report [open $reports/cts_srams.txt w]
puts $report [format "registers at %.1f ps, SRAMs aimed at %.1f ps (slow corner, before repair)" $register_arrival $sram_target]
foreach name [lsort [array names sram_feed]] {
  lassign $sram_feed($name) feed arrival
  puts $report [format "%s fed from %s at %.1f ps, clock pin at %.1f ps" $name [$feed getName] $arrival [rise_arrival [get_pins $name/clk]]]
}
close $report

set cell_report_name cts_cells.txt
source [file join [file dirname [info script]] cell_report.tcl]
