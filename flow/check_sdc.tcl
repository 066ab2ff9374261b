set failures 0
set mode $::env(MODE)
set corner $::env(CORNER)
proc fail {message} {
  puts "FAIL sdc $::mode $::corner: $message"
  incr ::failures
}

# EXPECTED CLOCKS, MODE AND BUDGETS
# Periods and budgets in ps, one sample port per interface with its clock and latest delay. The
# functional periods are the release's, from make.
set expected [dict get {
  func {
    case {scan_en 0 scan_mode 0}
    budgets {
      {input m_axi_rdata[0] clk 550} {output m_axi_araddr[6] clk 500}
      {input tc_data[0] clk 400} {output tc_ready clk 400}
      {input rs_ready clk 400} {output rs_data[0] clk 350}
      {input ahb_hwdata[0] hclk 1100} {output ahb_hrdata[0] hclk 1100}
    }
  }
  shift {
    clocks {clk 10000 hclk 10000}
    case {scan_en 1 scan_mode 1}
    budgets {
      {input scan_in[1] clk 2000} {input scan_in[0] hclk 2000} {output scan_out[0] clk 2000}
      {input m_axi_rdata[0] clk 550} {output rs_data[0] clk 350} {input ahb_hwdata[0] hclk 1100}
    }
  }
} $mode]
set clock_source expected
if {$mode eq "func"} {
  set periods [expr {[info exists ::env(HANDOFF_PERIODS)] ? $::env(HANDOFF_PERIODS) : ""}]
  if {[catch {dict size $periods} count] || $count == 0 || 2 * $count != [llength $periods] ||
      [lsearch -not -regexp [dict values $periods] {^[1-9][0-9]*$}] >= 0} {
    puts "FAIL sdc $mode $corner: HANDOFF_PERIODS '$periods' is not a list of clocks with periods in ps"
    exit 1
  }
  dict set expected clocks $periods
  set clock_source "HANDOFF_PERIODS gives"
}

# LIBRARIES OF ONE CORNER AND THE NETLIST
set libraries $::env(PLATFORM_DIR)/lib/NLDM
set process [string toupper $corner]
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

# CLOCK GATES IN SHIFT
# With scan_en high, OpenSTA disables the rising arc of the ASAP7 clock gate, because the
# condition of its falling arc is then constant, so nothing behind a gate is clocked and the
# port budgets whose reference register is gated lose their clock. In shift each gate is
# taken off its SE net before the constraints are read, in this session only, which leaves
# it passing clk as SE high does. The net's driver must then still be held high.
set released_gates {}
if {$mode eq "shift"} {
  foreach gate [get_cells -quiet -filter "ref_name =~ ICG*"] {
    set enable [get_pins [get_full_name $gate]/SE]
    set net [get_nets -of_objects $enable]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      set driver [sta::get_port_pin [get_ports -of_objects $net]]
    }
    dict set released_gates [get_full_name $gate] $driver
    disconnect_pin [get_full_name $net] $enable
  }
}

# READING
# Any warning while the file is read fails, an object that matches nothing among them. The
# report is captured around a catch of its own, because with_output_to_variable swallows
# errors.
sta::redirect_string_begin
set code [catch {read_sdc $::env(SDC_FILE)} message]
set messages [sta::redirect_string_end]
if {$code} {
  puts "FAIL sdc $mode $corner: $::env(SDC_FILE) does not read: $message"
  exit 1
}
foreach line [split $messages \n] {
  if {[regexp {Warning|Error} $line]} {
    fail "read_sdc: [string trim $line]"
  }
}
set file [open $::env(SDC_FILE)]
set text [string map [list "\\\n" " "] [read $file]]
close $file
if {[regexp -line {^\s*source\s} $text]} {
  fail "the file sources another file"
}

# CLOCKS AND MODE
set clocks {}
foreach clock [all_clocks] {
  dict set clocks [get_name $clock] [expr {round([get_property $clock period])}]
  if {![get_property $clock is_propagated]} {
    fail "clock [get_name $clock] is not propagated"
  }
}
if {[lsort -stride 2 $clocks] ne [lsort -stride 2 [dict get $expected clocks]]} {
  fail "clocks $clocks, $clock_source [dict get $expected clocks]"
}
set case {}
dict for {port value} [dict get $expected case] {
  set found [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
  lappend case $port $found
  if {$found ne $value} {
    fail "$port is held at '$found', expected $value"
  }
}

# Scan enables of the released clock gates
dict for {gate driver} $released_gates {
  if {[sta::pin_sim_logic_value $driver] ne "1"} {
    fail "the scan enable of clock gate $gate is not held high"
  }
}

# PORT BUDGETS
foreach budget [dict get $expected budgets] {
  lassign $budget direction port clock delay
  set pattern "set_${direction}_delay (\[0-9.\]+) -clock \\\[get_clocks \\{$clock\\}\\\] -max \[^\\n\]*\\\[get_ports \\{[string map {[ \\[ ] \\]} $port]\\}\\\]"
  if {![regexp $pattern $text -> found] || $found != $delay} {
    fail "$port has no latest $direction delay of $delay ps from $clock"
  }
}

# COVERAGE
# Inputs without a delay are allowed only where set_max_delay bounds the path from the port,
# as for the resets, and the released scan enables of the clock gates are the only endpoints
# allowed without a constraint.
proc listed {option} {
  sta::redirect_string_begin
  set code [catch {check_setup -verbose $option} message]
  set report [sta::redirect_string_end]
  if {$code} {
    puts "FAIL sdc $::mode $::corner: check_setup $option: $message"
    exit 1
  }
  lmap line [split $report \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set name
  }
}
# The writer may merge a port with cells of the same bound into one -from list.
set bounded {}
foreach line [split $text \n] {
  if {[regexp {^set_max_delay .*-from (.*)$} $line -> sources]} {
    regsub { -to .*$} $sources {} sources
    foreach {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $sources] {
      lappend bounded $port
    }
  }
}
foreach port [listed -no_input_delay] {
  if {$port ni $bounded} {
    fail "input $port has no delay and no bound"
  }
}
set unconstrained [lmap pin [listed -unconstrained_endpoints] {
  if {[regexp {^(.*)/SE$} $pin -> gate] && [dict exists $released_gates $gate]} continue
  set pin
}]
if {[llength $unconstrained] > 0} {
  fail "[llength $unconstrained] unconstrained endpoints, such as [join [lrange $unconstrained 0 3] {, }]"
}
foreach {option label} {-no_clock "unclocked register pins" -loops "combinational loops" -generated_clocks "generated clocks without a source"} {
  set found [listed $option]
  if {[llength $found] > 0} {
    fail "[llength $found] $label, such as [join [lrange $found 0 3] {, }]"
  }
}

puts "sdc $mode $corner: clocks $clocks, case $case, [llength [dict get $expected budgets]] budgets sampled, [dict size $released_gates] clock gates released for the count"
if {$failures > 0} {
  puts "sdc check failed: $failures"
  exit 1
}
puts "sdc check passed"
