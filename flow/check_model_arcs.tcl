set failures 0
proc fail {message} {
  puts "FAIL model arcs: $message"
  incr ::failures
}

# ARCS
# Port, clock, kind. Inputs give setup and hold at the port, outputs the latest and earliest
# clock-to-output, all against the clock at its port with no external delay or uncertainty.
set arcs {
  {m_axi_arready clk input}
  {m_axi_rdata[0] clk input}
  {m_axi_rvalid clk input}
  {m_axi_rlast clk input}
  {m_axi_rid[0] clk input}
  {m_axi_rresp[1] clk input}
  {tc_valid clk input}
  {tc_data[0] clk input}
  {rs_ready clk input}
  {m_axi_arvalid clk output}
  {m_axi_araddr[31] clk output}
  {m_axi_rready clk output}
  {tc_ready clk output}
  {rs_data[0] clk output}
  {rs_data[543] clk output}
  {rs_valid clk output}
  {ahb_hrdata[0] hclk output}
}
set load 5

# TOLERANCE
# The views are written from the same timing graph, so a figure can differ from the block's
# only by the interpolation of the view's tables and by the merging of every path behind a
# port into one arc. A view may be at most 1 ps optimistic (a port faster than the block),
# because optimism hides a fault at the top, and at most 10 ps pessimistic, which costs the
# top margin only.
set optimism_limit 1.0
set pessimism_limit 10.0

# Both sessions time a port by one path each way. A path found is freed by the next search,
# so each is read before the next is sought.
proc port_times {port clock kind corner_option} {
  set period [get_property [get_clocks $clock] period]
  set direction [expr {$kind eq "input" ? "-from" : "-to"}]
  set times {}
  set macros 0
  foreach side {max min} {
    set path [find_timing_paths $direction [get_ports $port] -path_delay $side {*}$corner_option]
    if {[llength $path] != 1} {
      return {}
    }
    set slack [get_property $path slack]
    if {$side eq "max"} {
      lappend times [expr {$period - $slack}]
    } else {
      lappend times [expr {$kind eq "input" ? -$slack : $slack}]
    }
    foreach point [get_property $path points] {
      if {[string match fakeram* [[[[get_property $point pin] instance] cell] name]]} {
        incr macros
      }
    }
  }
  lappend times [expr {$macros > 0}]
}

set step $::env(STEP)
if {$step eq "block"} {
  # BLOCK AT ONE CORNER
  # The routed netlist with the SPEF that the corner's view was written with, and the
  # constraints without port budgets and drivers, as the view saw them.
  set corner $::env(CORNER)
  set process [string toupper $corner]
  set libraries $::env(PLATFORM_DIR)/lib/NLDM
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
  read_verilog $::env(NETLIST)
  link_design pfu
  read_spef $::env(SPEF_FILE)
  read_sdc $::env(SDC_FILE)
  set_clock_uncertainty 0 [all_clocks]
  foreach arc $arcs {
    lassign $arc port clock kind
    set_${kind}_delay 0 -clock $clock [get_ports $port]
  }
  set table [open $::env(TABLE_FILE) w]
  foreach arc $arcs {
    lassign $arc port clock kind
    set times [port_times $port $clock $kind {}]
    if {$times eq {}} {
      puts "FAIL model arcs: $port has no single path at $corner in the block"
      exit 1
    }
    puts $table [list $corner $port $clock $kind {*}$times]
  }
  close $table
  puts "block arcs written for $corner"
  exit 0
}

# CLOCK PERIODS
# The release's clocks and their periods in ps, given by make
set periods [expr {[info exists ::env(HANDOFF_PERIODS)] ? $::env(HANDOFF_PERIODS) : ""}]
if {[catch {dict size $periods} count] || $count == 0 || 2 * $count != [llength $periods] ||
    [lsearch -not -regexp [dict values $periods] {^[1-9][0-9]*$}] >= 0} {
  puts "FAIL model arcs: HANDOFF_PERIODS '$periods' is not a list of clocks with periods in ps"
  exit 1
}
set arc_clocks [lsort -unique [lmap arc $arcs {lindex $arc 1}]]
if {[lsort [dict keys $periods]] ne $arc_clocks} {
  puts "FAIL model arcs: HANDOFF_PERIODS gives [dict keys $periods], the arcs are clocked by $arc_clocks"
  exit 1
}

# VIEWS IN A HARNESS
# Each view in a corner of its own; the harness links the cell of the first. The top's own
# 5% OCV applies to the view's delay arcs and not to its checks, as in the block, where the
# setup and hold arcs already hold it.
define_corners ss ff
foreach corner {ss ff} {
  read_liberty -corner $corner $::env([string toupper $corner]_LIB)
}
set cell [[sta::find_liberty pfu_ss] find_liberty_cell pfu]
set names {}
set declarations {}
set connections {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_pwr_gnd]} {
    continue
  }
  regexp {^([^\[]+)(\[.*\])?$} [$port bus_name] -> name range
  lappend declarations "  [sta::liberty_port_direction $port] $range $name;"
  lappend connections ".$name\($name\)"
  lappend names $name
}
$ports finish
set harness_file $::env(WORK_DIR)/pfu_arcs_harness.v
set harness [open $harness_file w]
puts $harness "module pfu_harness ([join $names {, }]);\n[join $declarations \n]\n  pfu u_block ([join $connections {, }]);\nendmodule"
close $harness
read_verilog $harness_file
link_design pfu_harness
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_load $load [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach arc $arcs {
  lassign $arc port clock kind
  set_${kind}_delay 0 -clock $clock [get_ports $port]
}

# COMPARISON
set rows {}
foreach path [split $::env(TABLE_FILES)] {
  set table [open $path]
  while {[gets $table line] >= 0} {
    lappend rows $line
  }
  close $table
}
if {[llength $rows] != 2 * [llength $arcs]} {
  puts "FAIL model arcs: [llength $rows] block figures for [llength $arcs] arcs at two corners"
  exit 1
}
set report [open $::env(REPORT_FILE) w]
puts $report "Port times of the timing views against the block, in ps: setup and hold at an input,\nlatest and earliest clock-to-output at an output, from the clock at its port, with 0 ps\ninput slew, $load fF on each output, 5% OCV and no uncertainty."
puts $report [format "%-6s %-14s %-5s %-15s %9s %9s %7s %9s %9s %7s  %s" corner port clock arc \
  block_max view_max diff block_min view_min diff note]
set worst_optimism 0.0
set worst_pessimism 0.0
foreach row $rows {
  lassign $row corner port clock kind block_late block_early macros
  set times [port_times $port $clock $kind [list -corner $corner]]
  if {$times eq {}} {
    fail "$port has no single path at $corner in the view"
    continue
  }
  lassign $times model_late model_early
  set late_difference [expr {$model_late - $block_late}]
  set early_difference [expr {$model_early - $block_early}]
  set note [expr {$macros ? "estimate (typical-only SRAM view)" : ""}]
  set label [expr {$kind eq "input" ? "setup/hold" : "clock-to-output"}]
  puts $report [format "%-6s %-14s %-5s %-15s %9.1f %9.1f %7.1f %9.1f %9.1f %7.1f  %s" $corner $port $clock $label \
    $block_late $model_late $late_difference $block_early $model_early $early_difference $note]
  # An earliest clock-to-output is pessimistic when it is earlier than the block's.
  set early_sign [expr {$kind eq "input" ? 1 : -1}]
  foreach {pessimism difference side} [list $late_difference $late_difference latest \
    [expr {$early_sign * $early_difference}] $early_difference earliest] {
    set worst_optimism [expr {max($worst_optimism, -$pessimism)}]
    set worst_pessimism [expr {max($worst_pessimism, $pessimism)}]
    if {$pessimism < -$optimism_limit || $pessimism > $pessimism_limit} {
      fail [format "%s %s %s at %s is %.1f ps off the block" $port $kind $side $corner $difference]
    }
  }
}
puts $report [format "view against block: at most %.1f ps optimistic (limit %.1f), %.1f ps pessimistic (limit %.1f)" \
  $worst_optimism $optimism_limit $worst_pessimism $pessimism_limit]
close $report
set file [open $::env(REPORT_FILE)]
puts -nonewline [read $file]
close $file
if {$failures > 0} {
  puts "model arc check failed: $failures"
  exit 1
}
puts "model arc check passed"
