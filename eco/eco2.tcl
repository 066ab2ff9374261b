source $::env(FLOW_DIR)/corners.tcl

read_db $::env(BASE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0

# NET SIGNATURES
# A net is routed again when the set of pins on it changed.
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

array set start_signature {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    set start_signature([$net getName]) [net_signature $net]
  }
}
set start_cells [$block getInsts]
set start_count [llength $start_cells]

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  return $net
}

proc reconnect {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  $iterm disconnect
  $iterm connect [find_net $net_name]
}

# SPARE TABLE
# Each row names a spare, its master and the nets of the pins that the change uses. Pins not
# named stay on the group's tie-low net.
set table [open $::env(SPARE_TABLE)]
set header {}
set used {}
while {[gets $table line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  set fields [split $line ,]
  if {$header eq ""} {
    set header $fields
    continue
  }
  foreach key $header value $fields {
    set row($key) $value
  }
  lappend used [array get row]
}
close $table
if {$used eq ""} {
  error "the spare table $::env(SPARE_TABLE) lists no spare"
}

# RECONNECTION
# dont_touch is lifted from the spares and their tie nets for the edit and set again after it,
# so that no later repair takes the new gates apart.
global_route -start_incremental

set tie_nets {}
foreach entry $used {
  array set row $entry
  set inst [$block findInst $row(instance)]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $row(master)} {
    error "spare $row(instance) with master $row(master) is not in the database"
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match "spare_*_tie*_net" [$net getName]] && [lsearch -exact $tie_nets $net] < 0} {
      lappend tie_nets $net
      $net setDoNotTouch 0
    }
  }
  foreach connection $row(pins) {
    lassign [split $connection =] pin net_name
    reconnect $inst $pin $net_name
  }
}

set logic [open $::env(LOGIC_FILE)]
while {[gets $logic line] >= 0} {
  set words [regexp -inline -all {\S+} [lindex [split $line #] 0]]
  if {[lindex $words 0] eq "move"} {
    lassign $words - name pin net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "cell $name of the load moves is not in the database"
    }
    reconnect $inst $pin $net_name
  }
}
close $logic

foreach entry $used {
  array set row $entry
  [$block findInst $row(instance)] setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# TOUCHED NETS
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![info exists start_signature($name)] || $start_signature($name) ne [net_signature $net]} {
    lappend touched $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# HOLDING THE OTHER WIRES
# The router routes anew every net that has wire above its top layer, so with the top at M5 it
# would take up most of the block. Every net that the ECO does not touch is therefore held for
# the detailed route: its wire is copied shape by shape into special wiring, which the router
# only avoids, and is detached from the net. After the route the copies go and each net gets its
# own wire back unchanged.
proc hold_wires {block touched} {
  set held {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [lsearch -exact $touched $net] >= 0} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    if {[$net isSpecial] || [llength [$net getSWires]]} {
      error "signal net [$net getName] already has special wiring"
    }
    set copy [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $copy $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $copy [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
    $wire detach
    $net setSpecial
    lappend held $net $wire
  }
  return $held
}

proc release_wires {held} {
  foreach {net wire} $held {
    $net destroySWires
    $net clearSpecial
    $wire attach $net
  }
}

# ROUTING
# Only the touched nets have lost their wires. No cell moves and the fill stays, so the base
# layers stay as they were. The touched nets keep to M2 to M5, globally and in detail, since
# net2349 had wire on M5 and that layer changes in any case; without the hold the detailed router
# took net2349's long vertical run to M7 against its guides (doc/eco2.rst).
set_routing_layers -signal M2-M5 -clock M4-M7
global_route -end_incremental -congestion_report_file $reports/eco2_congestion.rpt
set held [hold_wires $block $touched]
puts "held the wires of [expr {[llength $held] / 2}] nets"
detailed_route -output_drc $reports/eco2_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1
release_wires $held
foreach net $touched {
  if {[$net getWire] eq "NULL"} {
    error "touched net [$net getName] has no wire after the route"
  }
}

if {[llength [$block getInsts]] != $start_count} {
  error "the cell count changed from $start_count to [llength [$block getInsts]]"
}

write_db $::env(RESULTS_DIR)/7_eco.odb

# REPORT
set report [open $reports/eco2.txt w]
puts $report "spares used [llength $used]"
puts $report "nets held during the route [expr {[llength $held] / 2}]"
puts $report "nets touched [llength $touched]"
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $touched] {
  puts $report "  [$net getName] [llength [$net getITerms]] pins"
}
set violations 0
if {[file exists $reports/eco2_drc.rpt]} {
  set drc [open $reports/eco2_drc.rpt]
  while {[gets $drc line] >= 0} {
    if {[string match violation* [string trim $line]]} {
      incr violations
    }
  }
  close $drc
}
puts $report "router violations $violations"
close $report

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/7_eco.spef
read_spef $::env(RESULTS_DIR)/7_eco.spef
report_worst_slack -max > $reports/eco2_slack.txt
report_worst_slack -min >> $reports/eco2_slack.txt
report_checks -path_delay max -through [get_nets eco2_event] -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 >> $reports/eco2_slack.txt
report_checks -path_delay min -through [get_nets eco2_event] -digits 1 >> $reports/eco2_slack.txt
