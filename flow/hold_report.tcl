# HOLD BUFFERS OF THE CLOCK TREE STAGE
# The hold repair names its buffers hold<N>. Those already in the clock tree stage's database
# were placed there, and the rest by the repair after global route.
proc hold_buffers {block} {
  set buffers {}
  foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      lappend buffers $inst
    }
  }
  return $buffers
}

read_db $::env(CTS_DB)
set tree_stage {}
foreach inst [hold_buffers [ord::get_db_block]] {
  dict set tree_stage [$inst getName] [[$inst getMaster] getName]
}
ord::clear

source [file join [file dirname [info script]] corners.tcl]
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set buffers [hold_buffers $block]
if {[llength $buffers] == 0} {
  error "no hold buffer (hold<N>) in $::env(DESIGN_DB)"
}

# CELL KINDS
proc is_buffer {master} {
  return [expr {[regexp {^(BUF|INV|HB)} [$master getName]] && ![$master isSequential]}]
}

proc buffer_pins {inst} {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  return [list $input $output]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# GROUPS
# A register belongs to the clock gate that its clock pin hangs under, named by the gate's path
# with its indices starred, or else is free on its clock port. Macros go by role, ports by bus.
proc starred {name} {
  set name [regsub -all {\\?\[[0-9]+\\?\]} $name {[*]}]
  return [regsub -all {u_(tag|data|fill)[0-9]+} $name {u_\1*}]
}

proc unit {name} {
  if {[string match spare_* $name]} {
    return spares
  }
  return [lindex [split $name .] 0]
}

proc clock_source {net} {
  global clock_of_net
  set key [$net getName]
  if {[info exists clock_of_net($key)]} {
    return $clock_of_net($key)
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} {
      error "clock net $key has no driver"
    }
    set source [list port [[lindex $bterms 0] getName]]
  } else {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set source [list gate [string map {\\ {}} [regsub {\.u_icg$} [$inst getName] {}]]]
    } elseif {[is_buffer $master]} {
      lassign [buffer_pins $inst] input
      set source [clock_source [$input getNet]]
    } else {
      error "clock net $key is driven by [pin_name $driver], neither a buffer nor a clock gate"
    }
  }
  set clock_of_net($key) $source
  return $source
}

proc register_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
      return [clock_source [$iterm getNet]]
    }
  }
  error "register [$inst getName] has no clock pin on a net"
}

proc register_group {inst} {
  lassign [register_clock $inst] kind name
  if {$kind eq "gate"} {
    return [starred $name]
  }
  return [expr {$name eq "clk" ? "free [unit [$inst getName]]" : "$name [unit [$inst getName]]"}]
}

proc macro_group {inst} {
  return "sram [starred [regsub {\.[^.]+$} [$inst getName] {}]]"
}

proc port_group {name} {
  return "port [regsub {\[[0-9]+\]$} $name {}]"
}

# End of a chain: a register, macro or port, or a logic cell where the chain goes on. Registers
# and macros carry the gate or port that clocks them.
proc chain_end {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return [list macro $inst [macro_group $inst] [pin_name $iterm] [lindex [register_clock $inst] 1]]
  }
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    return [list register $inst [register_group $inst] [pin_name $iterm] [lindex [register_clock $inst] 1]]
  }
  return [list logic $inst "" [pin_name $iterm] ""]
}

# CHAINS
# Forward from a buffer through buffers and inverters to the pins that take its signal, and back
# to the pin that drives it.
proc loads {inst} {
  lassign [buffer_pins $inst] input output
  if {$output eq "" || [$output getNet] eq "NULL"} {
    error "[$inst getName] drives nothing"
  }
  set ends {}
  set net [$output getNet]
  foreach bterm [$net getBTerms] {
    lappend ends [list port "" [port_group [$bterm getName]] [$bterm getName] ""]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[is_buffer [$load getMaster]]} {
      lappend ends {*}[loads $load]
    } else {
      lappend ends [chain_end $iterm]
    }
  }
  if {[llength $ends] == 0} {
    error "[$inst getName] drives nothing"
  }
  return $ends
}

proc launch {inst} {
  lassign [buffer_pins $inst] input
  if {$input eq "" || [$input getNet] eq "NULL"} {
    error "[$inst getName] has no input net"
  }
  set net [$input getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} {
      error "the input of [$inst getName] has no driver"
    }
    set name [[lindex $bterms 0] getName]
    return [list port "" [port_group $name] $name ""]
  }
  set source [$driver getInst]
  if {[is_buffer [$source getMaster]]} {
    return [launch $source]
  }
  return [chain_end $driver]
}

set chains {}
foreach inst $buffers {
  dict set chains [$inst getName] [list [launch $inst] [loads $inst]]
}

# TIMING
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]

proc timing_end {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return [list port "" [port_group $name] $name ""]
  }
  return [chain_end [sta::sta_to_db $pin]]
}

# Bare slack leaves out the delay of every hold buffer on the path, wires unchanged. Skew is how
# much later the capture clock comes than the launch clock, with the uncertainty and less the
# reconvergence credit. A port launches at its input delay, which counts from the mean register
# arrival.
proc path_figures {path launch_kind} {
  set buffered 0.0
  set buffers 0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output" && \
      [regexp {^hold[0-9]+$} [get_full_name [get_property $pin instance]]]} {
      set buffered [expr {$buffered + $arrival - $previous}]
      incr buffers
    }
    set previous $arrival
  }
  set skew [expr {-[$path clk_skew] * 1e12}]
  if {$launch_kind eq "port"} {
    set skew [expr {$skew - [get_property [lindex [get_property $path points] 0] arrival]}]
  }
  return [list [expr {[get_property $path slack] - $buffered}] $skew [expr {-[$path crpr] * 1e12}] $buffers]
}

# The worst hold path through each buffer, at either corner, names its launch and capture. Where
# the chain meets no logic, the path must start and end where the chain does.
set rows {}
set table [open $::env(BUFFER_TABLE) w]
puts $table [join {buffer cell stage launch capture pin launch_pin capture_pin launch_clock capture_clock \
  slack_ps bare_slack_ps skew_ps} \t]
foreach inst $buffers {
  set name [$inst getName]
  lassign [dict get $chains $name] source ends
  set paths [find_timing_paths -through [get_pins $name/A] -path_delay min]
  if {[llength $paths] != 1} {
    error "no timed hold path through $name"
  }
  set path [lindex $paths 0]
  set start_name [get_full_name [get_property $path startpoint]]
  set end_name [get_full_name [get_property $path endpoint]]

  # Launch
  set start [timing_end [get_property $path startpoint]]
  lassign $source kind source_inst
  if {[lindex $start 0] eq "logic"} {
    error "the hold path through $name starts at $start_name, which is no register, macro or port"
  }
  if {$kind eq "port" && $start_name ne [lindex $source 3]} {
    error "$name is driven from port [lindex $source 3], but its hold path starts at $start_name"
  }
  if {$kind in {register macro} && $source_inst ne [lindex $start 1]} {
    error "$name is driven from [lindex $source 3], but its hold path starts at $start_name"
  }

  # Capture
  set capture [timing_end [get_property $path endpoint]]
  if {[lindex $capture 0] eq "logic"} {
    error "the hold path through $name ends at $end_name, which is no register, macro or port"
  }
  set reached 0
  set through_logic 0
  foreach end $ends {
    if {[lindex $end 0] eq "logic"} {
      set through_logic 1
    } elseif {[lindex $end 3] eq [lindex $capture 3]} {
      set reached 1
    }
  }
  if {!$reached && !$through_logic} {
    error "the hold path through $name ends at $end_name, which its chain does not reach"
  }

  set slack [get_property $path slack]
  lassign [path_figures $path [lindex $start 0]] bare skew

  lassign $start - - launch_group - launch_clock
  lassign $capture capture_kind - capture_group capture_pin capture_clock
  set pin_kind [expr {$capture_kind eq "register" ? [lindex [split $capture_pin /] end] : $capture_kind}]
  set stage [expr {[dict exists $tree_stage $name] ? "tree" : "route"}]
  puts $table [join [list $name [[$inst getMaster] getName] $stage $launch_group $capture_group $pin_kind \
    $start_name $end_name $launch_clock $capture_clock [format %.1f $slack] [format %.1f $bare] \
    [format %.1f $skew]] \t]
  dict lappend rows [list $launch_group $capture_group $pin_kind] [list $stage $end_name $slack $bare $skew]
}
close $table

# REPORT
proc summary {entries} {
  set tree 0
  set route 0
  set worst ""
  set bare 0.0
  set skew 0.0
  set ends {}
  foreach entry $entries {
    lassign $entry stage end slack bare_slack skew_value
    incr $stage
    dict set ends $end 1
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    set bare [expr {$bare + $bare_slack}]
    set skew [expr {$skew + $skew_value}]
  }
  set count [llength $entries]
  return [list $count $tree $route [dict size $ends] $worst [expr {$bare / $count}] [expr {$skew / $count}]]
}

proc table {report title rows key_names} {
  set widths {launch 42 capture 42 pin 5}
  puts $report "\n$title"
  set header {}
  foreach key_name $key_names {
    lappend header [format "%-[dict get $widths $key_name]s" $key_name]
  }
  puts $report [format "%s %7s %6s %6s %6s %7s %7s %7s" [join $header " "] buffers tree route ends slack bare skew]
  set sorted {}
  dict for {key entries} $rows {
    lappend sorted [list $key {*}[summary $entries]]
  }
  foreach row [lsort -integer -decreasing -index 1 [lsort -index 0 $sorted]] {
    set fields {}
    foreach value [lindex $row 0] key_name $key_names {
      lappend fields [format "%-[dict get $widths $key_name]s" $value]
    }
    puts $report [format "%s %7d %6d %6d %6d %7.1f %7.1f %7.1f" [join $fields " "] {*}[lrange $row 1 end]]
  }
}

proc regroup {rows indices} {
  set grouped {}
  dict for {key entries} $rows {
    set new_key {}
    foreach index $indices {
      lappend new_key [lindex $key $index]
    }
    dict lappend grouped $new_key {*}$entries
  }
  return $grouped
}

lassign [summary [concat {*}[dict values $rows]]] total tree route
set removed 0
dict for {name cell} $tree_stage {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

set report [open $::env(REPORT) w]
puts $report "hold buffers of $::env(DESIGN_DB), stage from $::env(CTS_DB)"
puts $report [format "hold buffers %d: clock tree stage %d, global route stage %d; %d of the clock tree stage's were removed later" \
  $total $tree $route $removed]
puts $report "Each buffer is counted on the worst hold path through it, at either corner, which ends on one of\
  the row's ends. Slack is the worst of the row, bare the mean slack with the hold buffers' delay taken\
  out, and skew the mean lateness of the capture clock on the launch (ps)."
table $report "BY LAUNCH, CAPTURE AND PIN" $rows {launch capture pin}
table $report "BY CAPTURE" [regroup $rows {1}] {capture}
table $report "BY LAUNCH" [regroup $rows {0}] {launch}
table $report "BY CAPTURE PIN" [regroup $rows {2}] {pin}

# SCAN LINKS BY CLOCK RELATION
# Every scan input's worst hold path, by where the clocks of its two registers part. Links under
# one gate share its branch, so the reconvergence credit takes back most of the derate.
proc relation {launch capture} {
  if {$launch eq ""} {
    return "from a port"
  }
  set launch_free [expr {$launch in {clk hclk}}]
  set capture_free [expr {$capture in {clk hclk}}]
  if {$launch_free && $capture_free} {
    return "free to free"
  }
  if {$launch_free} {
    return "free to gated"
  }
  if {$capture_free} {
    return "gated to free"
  }
  return [expr {$launch eq $capture ? "under one gate" : "between two gates"}]
}

set links {}
set untimed {}
foreach inst [$block getInsts] {
  set scan_pin [$inst findITerm SI]
  if {![[$inst getMaster] isSequential] || $scan_pin eq "NULL" || [$scan_pin getNet] eq "NULL"} {
    continue
  }
  set paths [find_timing_paths -to [get_pins [pin_name $scan_pin]] -path_delay min]
  if {[llength $paths] != 1} {
    lappend untimed [string map {\\ {}} [pin_name $scan_pin]]
    continue
  }
  set path [lindex $paths 0]
  set start [timing_end [get_property $path startpoint]]
  lassign [path_figures $path [lindex $start 0]] bare skew credit buffers
  dict lappend links [relation [lindex $start 4] [lindex [register_clock $inst] 1]] \
    [list [expr {$buffers > 0}] $bare $skew $credit]
}
puts $report "\nSCAN LINKS BY CLOCK RELATION"
puts $report "Bare slack leaves out the hold buffers; the repair after global route keeps 15 ps."
# A false hold path, such as the one from the lockup latch, leaves its scan input untimed.
puts $report "scan inputs without a timed hold path: [llength $untimed] [lrange $untimed 0 3]"
puts $report [format "%-18s %6s %8s %9s %9s %7s %7s %7s" relation links buffered "bare<15" "bare<5" bare skew credit]
foreach name {"under one gate" "between two gates" "free to free" "free to gated" "gated to free" "from a port"} {
  if {![dict exists $links $name]} {
    continue
  }
  set entries [dict get $links $name]
  set buffered 0
  set below_margin 0
  set below_five 0
  set sums {0.0 0.0 0.0}
  foreach entry $entries {
    lassign $entry is_buffered bare skew credit
    incr buffered $is_buffered
    incr below_margin [expr {$bare < 15.0}]
    incr below_five [expr {$bare < 5.0}]
    set sums [lmap sum $sums value [list $bare $skew $credit] {expr {$sum + $value}}]
  }
  set count [llength $entries]
  puts $report [format "%-18s %6d %8d %9d %9d %7.1f %7.1f %7.1f" $name $count $buffered $below_margin $below_five \
    {*}[lmap sum $sums {expr {$sum / $count}}]]
}

# CLOCK ARRIVAL BY GROUP
# The early arrival at every register and macro clock pin, which is the fast corner's
set arrivals {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set group [macro_group $inst]
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    set group [register_group $inst]
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
      set value [get_property [get_pins [pin_name $iterm]] arrival_min_rise]
      if {[string is double -strict $value]} {
        dict lappend arrivals $group $value
      }
    }
  }
}
puts $report "\nEARLY CLOCK ARRIVAL BY GROUP"
puts $report [format "%-42s %9s %7s %7s %7s" group registers min mean max]
foreach group [lsort [dict keys $arrivals]] {
  set values [lsort -real [dict get $arrivals $group]]
  puts $report [format "%-42s %9d %7.1f %7.1f %7.1f" $group [llength $values] [lindex $values 0] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
}
close $report
puts "hold report written: $total hold buffers"
