source [file join [file dirname [info script]] .. flow corners.tcl]

read_db $::env(BASE_DB)
set ::clock_tree_built 1

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
file mkdir $reports

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}

# NET SIGNATURES
# A net is rerouted when its pins differ from the 1.0 database at the end.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc is_physical {inst} {
  set type [[$inst getMaster] getType]
  return [expr {$type ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]}]
}

array set start_signature {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    set start_signature([$net getName]) [net_signature $net]
  }
}
array set start_place {}
foreach inst [$block getInsts] {
  if {![is_physical $inst]} {
    set start_place([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
  }
}

# REGISTERS BY THEIR RTL NAMES
# Instance names carry the synthesis suffix after a dollar sign, which may differ between the
# two netlists.
array set register {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    set register([string map {\\ ""} [lindex [split [$inst getName] \$] 0]]) $inst
  }
}

# THE CONE LIST
set changed {}
set new_registers {}
set cone_cells {}
set pins {}
set cone [open $::env(CONE_FILE)]
while {[gets $cone line] >= 0} {
  set words [split $line " "]
  switch -- [lindex $words 0] {
    register {
      lassign $words - kind name master
      if {$kind eq "new"} {
        lappend new_registers [list $name $master]
      } else {
        lappend changed $name
      }
    }
    cell {
      lappend cone_cells [lrange $words 1 2]
    }
    clock {
      set clock_of([lindex $words 1]) [lindex $words 2]
    }
    pin {
      lappend pins [lrange $words 1 end]
    }
    default {
      error "cone list: unparsed line '$line'"
    }
  }
}
close $cone

proc register_inst {name} {
  global register
  set key [lindex [split $name \$] 0]
  if {![info exists register($key)]} {
    error "register $key is not in the database"
  }
  return $register($key)
}

# FILL
remove_fillers

# OLD DATA INPUTS
# The changed registers let go of their next-state logic, which is removed back to the first
# cell that still drives something else. Port buffers stay.
set old_nets {}
foreach name $changed {
  set iterm [[register_inst $name] findITerm D]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
}

set removed {}
while {$old_nets ne ""} {
  set net [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  if {[catch {$net getName}] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set source ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  if {$source ne "" && ![[$source getMaster] isSequential] && ![is_physical $source]} {
    set busy 0
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isInputSignal]} {
            set busy 1
          }
        }
      }
    }
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
        set busy 1
      }
    }
    if {$busy} {
      continue
    }
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend old_nets [$iterm getNet]
      }
    }
    lappend removed [$source getName]
    odb::dbInst_destroy $source
  }
  if {[llength [$net getITerms]] == 0 && [$net getSigType] ni {POWER GROUND CLOCK}} {
    odb::dbNet_destroy $net
  }
}

# NEW CELLS
set prefix eco1_
array set created {}
foreach cell $cone_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set created($name) [odb::dbInst_create $block $master $prefix[string trim $name _]]
}

# New registers are scan flops under their synthesized names, each the SDFH of the plain
# flop's drive and flavour, as the flow's scan swap makes them.
proc scan_twin {master_name} {
  if {[regsub {^DFFHQN(x[0-9])_} $master_name {SDFH\1_} twin]} {
    return $twin
  }
  return ""
}

set scan_enable_flop ""
foreach item $new_registers {
  lassign $item name master_name
  set twin [scan_twin $master_name]
  if {$twin eq ""} {
    error "new register $name of $master_name has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster $twin] [string map {\[ \\[ \] \\]} $name]]
  set created($name) $inst
  set register([lindex [split $name \$] 0]) $inst
}

proc net_named {name} {
  global block prefix
  set net [$block findNet $prefix$name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $prefix$name]
  }
  return $net
}

proc output_net {inst pin} {
  global block prefix
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$prefix[string map {\$ _ . _ \[ _ \] _} [$inst getName]]_$pin"]
    [$inst findITerm $pin] connect $net
  }
  return $net
}

proc source_net {words} {
  global block
  switch -- [lindex $words 0] {
    port {
      # Logic reads an input behind its port buffer where the port has one, as the rest of the
      # design does.
      set bterm [$block findBTerm [lindex $words 1]]
      if {$bterm eq "NULL"} {
        error "no port [lindex $words 1]"
      }
      set net [$bterm getNet]
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]]} {
          foreach out [$load getITerms] {
            if {[$out isOutputSignal]} {
              return [$out getNet]
            }
          }
        }
      }
      return $net
    }
    register {
      return [output_net [register_inst [lindex $words 1]] [lindex $words 2]]
    }
    net {
      return [net_named [lindex $words 1]]
    }
  }
  error "unknown source '$words'"
}

foreach name [array names created] {
  set created_name([$created($name) getName]) 1
}
set new_names [concat [lmap item $cone_cells {lindex $item 0}] [lmap item $new_registers {lindex $item 0}]]
foreach pin $pins {
  set name [lindex $pin 0]
  set pin_name [lindex $pin 1]
  set source [lrange $pin 2 end]
  if {[info exists created($name)]} {
    set inst $created($name)
    if {[lindex $source 0] eq "register" && [lindex $source 1] eq $name} {
      continue
    }
    [$inst findITerm $pin_name] connect [source_net $source]
  } elseif {$pin_name eq "D"} {
    [[register_inst $name] findITerm D] connect [source_net $source]
  }
}

# CLOCK, SCAN ENABLE AND CHAINS OF THE NEW REGISTERS
# Each takes the clock net and scan enable net of the nearest register of its clock, and is
# stitched in behind it, or behind the register that its synchronizer partner follows.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 40 && $net ne "NULL"} {incr step} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return gated
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set input [$iterm getNet]
      }
    }
    set net $input
  }
  return ""
}

# INITIAL PLACES
# A new cell starts at the mean of the cells it shares a net with, taken over nets of at most
# 40 pins, and the mean is taken again a few times so that chains of new cells settle.
set new_insts [lmap name $new_names {set created($name)}]
array set is_new {}
foreach inst $new_insts {
  set is_new($inst) 1
}
array set spot {}
for {set pass 0} {$pass < 12} {incr pass} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[info exists is_new($neighbour)]} {
          if {![info exists spot($neighbour)]} {
            continue
          }
          lassign $spot($neighbour) x y
        } else {
          lassign [centre $neighbour] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count > 0} {
      set spot($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_insts {
  if {![info exists spot($inst)]} {
    error "new cell [$inst getName] shares no net with a placed cell"
  }
  lassign $spot($inst) x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# SCAN CHAINS
# Each chain is traced from its scan output back to its scan input through buffers and
# inverters, which gives every scan flop and latch its chain and the element it feeds.
proc chain_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    return [$inst findITerm SI]
  }
  if {[string match DLL* $master]} {
    return [$inst findITerm D]
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

array set chain_of {}
array set feeds {}
set chain_count 12
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set next [$block findBTerm "scan_out\[$chain\]"]
  set net [$next getNet]
  set length 0
  set latches 0
  for {set step 0} {$step < 4000} {incr step} {
    if {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$chain\]"} {
      break
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "chain $chain: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set input [chain_input $inst]
    if {$input ne ""} {
      set chain_of($inst) $chain
      set feeds($inst) $next
      set next $inst
      set net [$input getNet]
      if {[string match DLL* [[$inst getMaster] getName]]} {
        incr latches
      } else {
        incr length
      }
    } else {
      set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $inputs] != 1} {
        error "chain $chain: [$inst getName] on the chain has [llength $inputs] inputs"
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  set chain_length($chain) $length
  set chain_latches($chain) $latches
}

# Insert inst behind after: it takes the net that fed after's successor, and feeds it.
proc stitch_behind {inst after} {
  global chain_of feeds chain_length block
  set next $feeds($after)
  if {[string match *BTerm* $next]} {
    set net [$next getNet]
    $next disconnect
    set out [output_net $inst QN]
    $next connect $out
  } else {
    set input [chain_input $next]
    set net [$input getNet]
    $input disconnect
    $input connect [output_net $inst QN]
  }
  [$inst findITerm SI] connect $net
  set chain_of($inst) $chain_of($after)
  set feeds($inst) $next
  set feeds($after) $inst
  incr chain_length($chain_of($after))
  return $chain_of($after)
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# A first synchronizer stage is never split from its second, so nothing is stitched behind one.
set first_stage_pattern {*_sync.meta*}
array set root_of {}
foreach inst [array names chain_of] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set root_of($inst) [clock_root $inst]
  }
}

set stitch_report {}
foreach item $new_registers {
  set name [lindex $item 0]
  set inst $created($name)
  set clock $clock_of($name)
  # A second stage goes straight behind its own first stage.
  set partner ""
  if {[string match *sync.sync_out* $name]} {
    set partner_name [string map {sync_out meta} [lindex [split $name \$] 0]]
    set partner [register_inst $partner_name]
  }
  if {$partner ne ""} {
    set after $partner
  } else {
    set after ""
    set best 0
    foreach candidate [array names root_of] {
      if {$root_of($candidate) ne $clock || [string match $first_stage_pattern [$candidate getName]]} {
        continue
      }
      set gap [distance $inst $candidate]
      if {$after eq "" || $gap < $best} {
        set after $candidate
        set best $gap
      }
    }
    if {$after eq ""} {
      error "no scan flop on clock $clock for $name"
    }
  }
  [$inst findITerm CLK] connect [[$after findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$after findITerm SE] getNet]
  set chain [stitch_behind $inst $after]
  set root_of($inst) $clock
  lappend stitch_report [format "%s on %s, chain %d behind %s" $name $clock $chain [$after getName]]
}

# LEGALIZATION
# Every cell of 1.0 is locked, so only the new cells move.
proc lock_old_cells {} {
  global is_new block saved_status
  array unset saved_status
  foreach inst [$block getInsts] {
    if {![info exists is_new($inst)]} {
      set saved_status($inst) [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_old_cells {} {
  global saved_status
  foreach inst [array names saved_status] {
    $inst setPlacementStatus $saved_status($inst)
  }
}

proc legalize {} {
  lock_old_cells
  detailed_placement
  unlock_old_cells
}

proc changed_nets {} {
  global block start_signature
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![info exists start_signature($name)] || $start_signature($name) ne [net_signature $net]} {
      lappend nets $net
    }
  }
  return $nets
}

proc clear_wires {} {
  foreach net [changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

legalize

# CONSTRAINTS
# Read once the new registers exist, so that the crossing bounds find them.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# GLOBAL ROUTE OF THE CHANGED NETS
global_route -start_incremental
clear_wires
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $reports/eco_global_slack.txt
report_worst_slack -min >> $reports/eco_global_slack.txt

# REPAIR
# Old cells are held as they are and locked in place, since the repairs' own legalization
# would otherwise shift neighbours of a new buffer. The repairs then size and buffer only the
# new logic and add hold buffers where a new path or a touched clock net needs them. The scan controls are freed
# for the design rules, as in the flow.
array set kept {}
foreach inst [$block getInsts] {
  if {![info exists is_new($inst)]} {
    set kept($inst) [$inst isDoNotTouch]
    $inst setDoNotTouch 1
  }
}
global_route -start_incremental
lock_old_cells
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 15 -cap_margin 15
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 15
unlock_old_cells
foreach inst [$block getInsts] {
  if {![info exists kept($inst)] && ![info exists is_new($inst)]} {
    set is_new($inst) 1
  }
}
legalize
clear_wires
global_route -end_incremental -congestion_report_file $reports/eco_congestion_repaired.rpt
foreach inst [array names kept] {
  $inst setDoNotTouch $kept($inst)
}

# Buffers that the repairs added take the ECO's prefix, as the cone cells have.
foreach inst [$block getInsts] {
  if {![info exists kept($inst)] && ![info exists created_name([$inst getName])] && ![string match $prefix* [$inst getName]]} {
    $inst rename $prefix[$inst getName]
  }
}
estimate_parasitics -global_routing
report_worst_slack -max >> $reports/eco_global_slack.txt
report_worst_slack -min >> $reports/eco_global_slack.txt

# FILL AND DETAILED ROUTE
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fillers
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
write_db $::env(RESULTS_DIR)/7_route.odb

# REPORT
set added 0
set moved_names {}
set resized 0
set moved 0
foreach inst [$block getInsts] {
  if {[is_physical $inst]} {
    continue
  }
  set name [$inst getName]
  if {![info exists start_place($name)]} {
    incr added
    continue
  }
  lassign $start_place($name) location master
  if {$location ne [$inst getLocation]} {
    incr moved
    lappend moved_names "$name [join $location ,] [join [$inst getLocation] ,] [$inst getPlacementStatus]"
  }
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set violations 0
if {[file exists $reports/eco_drc.rpt]} {
  set drc [open $reports/eco_drc.rpt]
  while {[gets $drc line] >= 0} {
    if {[string match violation* [string trim $line]]} {
      incr violations
    }
  }
  close $drc
}
set report [open $reports/eco.txt w]
puts $report "cells added $added"
puts $report "cells removed [llength $removed]"
puts $report "cells resized $resized"
puts $report "cells moved $moved"
puts $report "nets changed [llength [changed_nets]]"
puts $report "router violations $violations"
foreach line $stitch_report {
  puts $report "stitched $line"
}
close $report

# The scan shift check reads the chain lengths from this report, as from the stitch's.
set report [open $reports/scan_chains.txt w]
foreach chain [lsort -integer [array names chain_length]] {
  if {$chain_length($chain) > 800} {
    error "chain $chain has $chain_length($chain) flops"
  }
  puts $report [format "chain %2d: %4d flops, %d lockup latch" $chain $chain_length($chain) $chain_latches($chain)]
}
close $report

set listing [open $reports/eco_cells.txt w]
foreach name [lsort $removed] {
  puts $listing "removed $name"
}
foreach line $moved_names {
  puts $listing "moved $line"
}
foreach inst [$block getInsts] {
  if {![is_physical $inst] && ![info exists start_place([$inst getName])]} {
    puts $listing "added [$inst getName] [[$inst getMaster] getName]"
  }
}
close $listing
