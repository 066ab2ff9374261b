source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(DESIGN_DB)

# A routed database is timed with its tree and extracted wires, a placed one with ideal clocks.
# The port budgets then count from the mean clock arrival at the registers.
if {[info exists ::env(SPEF_FILE)]} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF_FILE)
} else {
  read_sdc $::env(SDC_FILE)
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# CLASSES
# A failing path takes its class from its ends: a port at either end first, then a tag SRAM
# or lookup register at either end, a data or fill SRAM as the start, and otherwise the unit
# of its endpoint.
set end_classes {
  sram_address   {^u_(tag_lookup|data_store|fill_buffer)\.u_(tag|data|fill)[0-9]\.u_macro/}
  transport_512  {^u_decode\.}
  rebase         {^u_rebase\.}
  handshakes     {^u_(out_port|retire|fill_buffer|axi_read|list_walker|data_store|cdc|ahb_regs|reset_sync)\.}
}
set classes [list ports tag_compare sram_read {*}[dict keys $end_classes] other]

proc path_class {start end} {
  if {[regexp {^[a-z_]+(\[[0-9]+\])?$} $start] || [regexp {^[a-z_]+(\[[0-9]+\])?$} $end]} {
    return ports
  }
  if {[regexp {^u_tag_lookup\.} $start] || [regexp {^u_tag_lookup\.} $end]} {
    return tag_compare
  }
  if {[regexp {^u_(data_store|fill_buffer)\.u_(data|fill)[0-9]\.u_macro/} $start]} {
    return sram_read
  }
  foreach {name pattern} $::end_classes {
    if {[regexp $pattern $end]} {
      return $name
    }
  }
  return other
}

# FAILING ENDPOINTS
# Every endpoint within 100 ps of failing is read, so that a class that passes still shows its margin.
set limit 100
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit]
foreach name $classes {
  set count($name) 0
}
set report [open $::env(REPORT) w]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set class [path_class $start $end]
  if {$slack < 0} {
    incr count($class)
  }
  if {![info exists worst($class)] || $slack < $worst($class)} {
    set worst($class) $slack
    set worst_path($class) "$start -> $end"
  }
  puts $report [format "%-14s %9.1f %s -> %s" $class $slack $start $end]
}
close $report

puts [format "%-14s %9s %7s  %s" class worst failing "worst path"]
set failing 0
foreach name $classes {
  incr failing $count($name)
  if {![info exists worst($name)]} {
    puts [format "%-14s %9s %7d" $name ">$limit" 0]
  } else {
    puts [format "%-14s %9.1f %7d  %s" $name $worst($name) $count($name) $worst_path($name)]
  }
}
puts "failing endpoints $failing"
