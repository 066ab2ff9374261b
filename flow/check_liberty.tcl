set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# CLOCK PERIODS
# The release's clocks and their periods in ps, given by make
set periods [expr {[info exists ::env(HANDOFF_PERIODS)] ? $::env(HANDOFF_PERIODS) : ""}]
if {[catch {dict size $periods} count] || $count == 0 || 2 * $count != [llength $periods] ||
    [lsearch -not -regexp [dict values $periods] {^[1-9][0-9]*$}] >= 0} {
  puts "FAIL HANDOFF_PERIODS '$periods' is not a list of clocks with periods in ps"
  exit 1
}

# EXPECTED PORTS
set pin_table [open $::env(PIN_FILE)]
gets $pin_table header
set expected {}
while {[gets $pin_table line] >= 0} {
  lappend expected [lindex [split $line ,] 0]
}
close $pin_table
set expected [lsort $expected]
if {[llength $expected] == 0} {
  puts "FAIL no pins in $::env(PIN_FILE)"
  exit 1
}

# VIEWS
# Each view is read into a corner of its own, and the harness links the cell of the first.
define_corners ss ff
set arc_keys {}
foreach {corner path voltage temperature} [list ss $::env(SS_LIB) 0.63 100 ff $::env(FF_LIB) 0.77 0] {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {library \(([^)]+)\)} $text -> library_name] ||
      ![regexp {nom_voltage : ([0-9.]+);} $text -> nominal_voltage] ||
      ![regexp {nom_temperature : ([-0-9.]+);} $text -> nominal_temperature]} {
    puts "FAIL $path: no library name or nominal conditions"
    exit 1
  }
  if {$nominal_voltage != $voltage || $nominal_temperature != $temperature} {
    fail "$path is at $nominal_voltage V, $nominal_temperature C, not $voltage V, $temperature C"
  }
  if {[catch {read_liberty -corner $corner $path} message]} {
    puts "FAIL $path does not read: $message"
    exit 1
  }
  set library [sta::find_liberty $library_name]
  if {$library eq "NULL" || [set cell [$library find_liberty_cell pfu]] eq "NULL"} {
    puts "FAIL $path has no cell pfu in library $library_name"
    exit 1
  }

  # Port bits against the pin order
  set bits {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} {
      continue
    }
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend bits [[$members next] name]
      }
      $members finish
    } else {
      lappend bits [$port name]
    }
  }
  $ports finish
  set bits [lsort $bits]
  if {$bits ne $expected} {
    set missing {}
    foreach bit $expected {
      if {$bit ni $bits} {
        lappend missing $bit
      }
    }
    set extra {}
    foreach bit $bits {
      if {$bit ni $expected} {
        lappend extra $bit
      }
    }
    fail "$path: ports missing [lrange $missing 0 4] ([llength $missing]), extra [lrange $extra 0 4] ([llength $extra])"
  }

  # Arcs by role
  set roles {}
  set keys {}
  foreach arc_set [$cell timing_arc_sets] {
    dict incr roles [$arc_set role]
    if {[$arc_set from] eq "NULL"} {
      continue
    }
    lappend keys [list [[$arc_set from] name] [[$arc_set to] name] [$arc_set role]]
  }
  foreach role {setup hold {Reg Clk to Q}} {
    if {![dict exists $roles $role]} {
      fail "$path has no $role arc"
    }
  }
  dict set arc_keys $corner [lsort -unique $keys]
  puts "$corner view $library_name: [llength $bits] port bits, $nominal_voltage V, $nominal_temperature C, arcs $roles"
}
if {[dict get $arc_keys ss] ne [dict get $arc_keys ff]} {
  fail "the views have different arcs"
}

# HARNESS
# One instance of the block, every port wired to a port of the same name.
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
set harness_file $::env(WORK_DIR)/pfu_harness.v
set harness [open $harness_file w]
puts $harness "module pfu_harness ([join $names {, }]);"
puts $harness [join $declarations \n]
puts $harness "  pfu u_block ([join $connections {, }]);"
puts $harness "endmodule"
close $harness
read_verilog $harness_file
link_design pfu_harness

# Every port is timed against the clock of its own arcs, with clock latency inside the view.
set clocks {}
foreach key [dict get $arc_keys ss] {
  if {[lindex $key 2] in {setup {Reg Clk to Q}}} {
    lappend clocks [lindex $key 0]
  }
}
if {[lsort [dict keys $periods]] ne [lsort -unique $clocks]} {
  puts "FAIL the views are clocked by [lsort -unique $clocks], HANDOFF_PERIODS gives [dict keys $periods]"
  exit 1
}
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set checked_inputs {}
set checked_outputs {}
set port_clocks {}
foreach key [dict get $arc_keys ss] {
  lassign $key clock bit role
  if {$role eq "setup" && $bit ni $checked_inputs} {
    set_input_delay 0 -clock $clock -add_delay [get_ports $bit]
    lappend checked_inputs $bit
    dict set port_clocks $bit $clock
  } elseif {$role eq "Reg Clk to Q" && $bit ni $checked_outputs} {
    set_output_delay 0 -clock $clock -add_delay [get_ports $bit]
    lappend checked_outputs $bit
    dict set port_clocks $bit $clock
  }
}

# FAST AGAINST SLOW
# Clock-to-output adds clock latency to the path out, so every output must be faster at FF, at
# the latest and the earliest. A setup or hold time at an input is the difference of a data
# path and the clock latency, which both shrink at FF, so inputs are only listed.
proc port_time {corner side direction bit} {
  set path [find_timing_paths -$direction [get_ports $bit] -corner $corner -path_delay $side]
  if {[llength $path] != 1} {
    return ""
  }
  set slack [get_property $path slack]
  if {$side eq "max"} {
    return [expr {[dict get $::periods [dict get $::port_clocks $bit]] - $slack}]
  }
  expr {$direction eq "to" ? $slack : -$slack}
}

set samples {rs_data[0] rs_data[543] rs_valid tc_ready m_axi_arvalid ahb_hrdata[0] rs_ready tc_data[0] m_axi_rdata[0] ahb_hwdata[0]}
puts [format "%-14s %-11s %7s %7s" port time ss_ps ff_ps]
set compared 0
set worst_ratio 0.0
foreach bit $checked_outputs {
  foreach side {max min} {
    set slow [port_time ss $side to $bit]
    set fast [port_time ff $side to $bit]
    if {$slow eq "" || $fast eq ""} {
      fail "$bit: no clock-to-output path at [expr {$slow eq "" ? "ss" : "ff"}]"
      continue
    }
    if {$fast >= $slow} {
      fail [format "%s: clock-to-output %s is %.1f ps at ff, not below %.1f ps at ss" $bit $side $fast $slow]
    }
    set worst_ratio [expr {max($worst_ratio, $fast / $slow)}]
    incr compared
    if {$bit in $samples} {
      puts [format "%-14s %-11s %7.1f %7.1f" $bit "output $side" $slow $fast]
    }
  }
}
foreach bit $checked_inputs {
  if {$bit ni $samples} {
    continue
  }
  foreach {side label} {max setup min hold} {
    puts [format "%-14s %-11s %7.1f %7.1f" $bit $label [port_time ss $side from $bit] [port_time ff $side from $bit]]
  }
}
puts [format "compared %d clock-to-output times on %d outputs, highest ff/ss ratio %.2f; %d inputs with setup arcs" \
  $compared [llength $checked_outputs] $worst_ratio [llength $checked_inputs]]
if {$compared == 0} {
  fail "no output compared"
}

# MINIMUM PERIOD
# Each view carries the shortest period at which the paths inside the block meet setup. A
# view of a block that meets only a longer period than the release's fails here.
foreach clock [dict keys $periods] {
  if {[list $clock $clock period] ni [dict get $arc_keys ss]} {
    fail "the views give no minimum period of $clock, so HANDOFF_PERIODS cannot be checked"
  }
}
set check_pattern {Pin: (\S+)\s+([0-9.]+) +period\s+-([0-9.]+) +min period\s+-+\s+(-?[0-9.]+) +slack}
foreach corner {ss ff} {
  sta::redirect_string_begin
  report_check_types -min_period -verbose -corner $corner
  set worst [sta::redirect_string_end]
  if {![regexp $check_pattern $worst -> pin period minimum slack]} {
    fail "no minimum period check at $corner"
    continue
  }
  puts [format "minimum period at %s: %.1f ps at %s, period %.0f ps, slack %.1f ps" $corner $minimum $pin $period $slack]
  sta::redirect_string_begin
  report_check_types -min_period -verbose -violators -corner $corner
  set violators [sta::redirect_string_end]
  set found [regexp -all -inline $check_pattern $violators]
  if {[llength $found] != 5 * [regexp -all {VIOLATED} $violators]} {
    fail "minimum period violations at $corner not understood: $violators"
  }
  foreach {-> pin period minimum slack} $found {
    fail [format "%s needs %.1f ps at %s, above the %.0f ps of HANDOFF_PERIODS" $pin $minimum $corner $period]
  }
}

if {$failures > 0} {
  puts "liberty check failed: $failures"
  exit 1
}
puts "liberty check passed"
