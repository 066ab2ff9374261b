# SPARE CELLS
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set spare_file [open [file join [file dirname [info script]] spares.csv]]
set spare_lines [lsearch -all -inline -not -glob [split [string trim [read $spare_file]] \n] #*]
close $spare_file
if {[lindex $spare_lines 0] ne "instance,master,group,x_um,y_um"} {
  error "spare table header [lindex $spare_lines 0], expected instance,master,group,x_um,y_um"
}
set spare_groups {}
foreach line [lrange $spare_lines 1 end] {
  set fields [split $line ,]
  lassign $fields name master_name group x y
  if {[llength $fields] != 5 || ![string is double -strict $x] || ![string is double -strict $y]
      || ![string match spare_${group}_* $name]} {
    error "spare table line not understood: $line"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "spare $name is already in the design"
  }
  if {[set master [$db findMaster $master_name]] eq "NULL"} {
    error "spare $name has no master $master_name"
  }
  if {$group ni $spare_groups} {
    lappend spare_groups $group
    set group_place($group) [list $x $y]
  } elseif {$group_place($group) ne [list $x $y]} {
    error "spare group $group stands at two places"
  }
  lappend group_members($group) [list $name $master]
}

# GROUPS
# Cells are laid side by side in rows of a box 80 sites wide from the group's corner, and the
# detailed placement moves them onto free sites nearby.
set clock_net [[$block findBTerm clk] getNet]
set box_width [expr {80 * [[[$db findMaster TIELOx1_ASAP7_75t_R] getSite] getWidth]}]
set row_height [[[$db findMaster TIELOx1_ASAP7_75t_R] getSite] getHeight]
set spare_count 0
set tie_count 0
set flop_count 0
foreach group $spare_groups {
  lassign $group_place($group) x y
  set x0 [expr {int(round($x * $dbu))}]
  set y0 [expr {int(round($y * $dbu))}]
  set offset 0
  set row 0
  set low_net ""
  set spares {}
  foreach member $group_members($group) {
    lassign $member name master
    if {$offset + [$master getWidth] > $box_width} {
      set offset 0
      incr row
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x0 + $offset}] [expr {$y0 + $row * $row_height}]
    $inst setPlacementStatus PLACED
    incr offset [$master getWidth]
    if {[string match TIELO* [$master getName]]} {
      set low_net [odb::dbNet_create $block ${name}_net]
      [$inst findITerm L] connect $low_net
    }
    lappend spares $inst
  }
  if {$low_net eq ""} {
    error "spare group $group has no tie-low cell"
  }

  # Inputs to the tie-low net, clock pins to clk for the tree
  foreach inst $spares {
    set master_name [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[$iterm isClocked]} {
        $iterm connect $clock_net
      } else {
        $iterm connect $low_net
      }
    }
    # A dont-touch flop stops the clock tree builder, so flops stay free.
    if {[[$inst getMaster] isSequential]} {
      incr flop_count
    } else {
      $inst setDoNotTouch 1
    }
    if {[string match TIE* $master_name]} {
      incr tie_count
    } else {
      incr spare_count
    }
    incr by_type([regsub {x[0-9]+_ASAP7_75t_.*$} $master_name {}])
  }
  $low_net setDoNotTouch 1
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# REPORT
set placed_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    incr placed_cells
  }
}
set report [open $::env(REPORTS_DIR)/spares.txt w]
puts $report [format "spare groups %d, spare cells %d (%d flops), tie cells %d" \
  [llength $spare_groups] $spare_count $flop_count $tie_count]
puts $report [format "placed cells %d, spares %.2f %%, spares and ties %.2f %%" $placed_cells \
  [expr {100.0 * $spare_count / $placed_cells}] [expr {100.0 * ($spare_count + $tie_count) / $placed_cells}]]
foreach type [lsort [array names by_type]] {
  puts $report [format "  %-8s %4d" $type $by_type($type)]
}
close $report
