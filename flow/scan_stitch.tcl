# CHAINS
set chain_count 12
set chain_limit 800
set block [ord::get_db_block]
set db [ord::get_db]

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Port that a clock net comes from, through clock gates, buffers and inverters
proc clock_source {net} {
  for {set hop 0} {$hop < 64 && $net ne "NULL"} {incr hop} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[set input [single_input $inst]] ne ""} {
      set net [$input getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Register behind a net, through buffers and inverters
proc source_register {net} {
  for {set hop 0} {$hop < 8 && $net ne "NULL"} {incr hop} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    set input [single_input $inst]
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# SCAN FLOPS BY DOMAIN
set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL" || [[$inst getMaster] findMTerm QN] eq "NULL"} {
    continue
  }
  set domain [clock_source [[$inst findITerm CLK] getNet]]
  if {$domain ni {clk hclk}} {
    error "scan flop [$inst getName] is clocked from '$domain'"
  }
  set domain_of($inst) $domain
  lappend scan_flops $inst
}

# SYNCHRONIZERS
# A first stage takes its data straight from a register of the other domain. It stays
# directly ahead of its second stage in the chain, so that no chain ends on it and its
# output reaches no other flop.
foreach inst $scan_flops {
  set source [source_register [[$inst findITerm D] getNet]]
  if {$source eq "" || ![info exists domain_of($source)] || $domain_of($source) eq $domain_of($inst)} {
    continue
  }
  set loads {}
  set frontier [list [[$inst findITerm QN] getNet]]
  while {$frontier ne ""} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[[$load getMaster] isSequential]} {
        lappend loads $load
      } elseif {[single_input $load] ne ""} {
        foreach out [$load getITerms] {
          if {[$out isOutputSignal]} {
            lappend frontier [$out getNet]
          }
        }
      } else {
        lappend loads $load
      }
    }
  }
  if {[llength $loads] == 1 && [info exists domain_of([lindex $loads 0])]} {
    set second_stage($inst) [lindex $loads 0]
    set is_second([lindex $loads 0]) 1
  }
}

# Units are single flops or synchronizer pairs, ordered by position.
proc unit_list {flops} {
  global second_stage is_second
  set units {}
  foreach inst $flops {
    if {[info exists is_second($inst)]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {[info exists second_stage($inst)]} {
      lappend units [list $x $y $inst $second_stage($inst)]
    } else {
      lappend units [list $x $y $inst]
    }
  }
  return $units
}

set fabric_flops {}
set core_flops {}
foreach inst $scan_flops {
  if {$domain_of($inst) eq "hclk"} {
    lappend fabric_flops $inst
  } else {
    lappend core_flops $inst
  }
}
set total [llength $scan_flops]
set per_chain [expr {int(ceil(double($total) / $chain_count))}]
if {$per_chain > $chain_limit} {
  error "$total scan flops need more than $chain_limit flops a chain"
}

# Core flops are cut west to east into slabs, so chain 0, which starts with the fabric
# flops on the west side, gets the westmost slab.
set core_units [lsort -integer -index 0 [unit_list $core_flops]]
set chains {}
set taken 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set room [expr {$chain == 0 ? $per_chain - [llength $fabric_flops] : $per_chain}]
  set slab {}
  set count 0
  while {$taken < [llength $core_units] && $count < $room} {
    set unit [lindex $core_units $taken]
    lappend slab $unit
    incr count [expr {[llength $unit] - 2}]
    incr taken
  }
  lappend chains $slab
}
if {$taken < [llength $core_units]} {
  error "[expr {[llength $core_units] - $taken}] scan units left over"
}

# Flops of a slab in a snake through 2 um bands, south to north
proc ordered_flops {units} {
  set band [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach unit $units {
    set row [expr {[lindex $unit 1] / $band}]
    set x [lindex $unit 0]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
  }
  set flops {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend flops {*}[lrange [lindex $entry 2] 2 end]
  }
  return $flops
}

# STITCH
# Column registers are dont-touch, which odb also holds against new connections, so the
# mark is lifted for the moment of the connection.
proc connect_pin {inst pin net} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  [$inst findITerm $pin] connect $net
  $inst setDoNotTouch $kept
}

proc output_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_$pin"]
    connect_pin $inst $pin $net
  }
  return $net
}

set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [ordered_flops [lindex $chains $chain]]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set lockups 0
  if {$chain == 0 && $fabric_flops ne ""} {
    # The fabric flops lead; a latch open while hclk is low holds the last one's bit for the
    # core flop that follows, whatever the skew between the two clocks.
    set fabric_order [ordered_flops [unit_list $fabric_flops]]
    foreach inst $fabric_order {
      connect_pin $inst SI $previous
      set previous [output_net $inst QN]
    }
    set last [lindex $fabric_order end]
    set lockup [odb::dbInst_create $block $lockup_master scan_lockup_latch]
    [$lockup findITerm D] connect $previous
    [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
    lassign [$last getLocation] x y
    $lockup setLocation $x $y
    $lockup setPlacementStatus PLACED
    set previous [output_net $lockup Q]
    set flops [concat $fabric_order $flops]
    set lockups 1
  }
  foreach inst [lrange $flops [expr {$chain == 0 ? [llength $fabric_flops] : 0}] end] {
    connect_pin $inst SI $previous
    set previous [output_net $inst QN]
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  $port disconnect
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    foreach iterm [$old_net getITerms] {
      set tie [$iterm getInst]
      if {[regexp {^TIE} [[$tie getMaster] getName]] && [$iterm isOutputSignal]} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$old_net getITerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  $port connect $previous
  puts $report [format "chain %2d: %4d flops, %d lockup latch, from %s to %s" $chain [llength $flops] $lockups \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
puts $report "fabric flops [llength $fabric_flops], core flops [llength $core_flops], synchronizer pairs [array size second_stage]"
close $report

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
