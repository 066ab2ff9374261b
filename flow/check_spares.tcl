read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] frozen.tcl]

# A spare may stand this far outside its group's box after the legalizations of the tree,
# repair and routing stages, which moved none more than 1.5 um in a trial on the 1.0 flow.
set group_reach 5.0
set box_sites 80
set box_rows 3

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc overlaps {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  return [expr {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0}]
}

set faults 0
proc fault {name reason} {
  global faults
  puts "spare $name: $reason"
  incr faults
}

# TABLE
if {[info exists ::env(SPARE_TABLE)]} {
  set table_path $::env(SPARE_TABLE)
} else {
  set table_path [file join [file dirname [info script]] spares.csv]
}
set table [open $table_path]
set lines [lsearch -all -inline -not -glob [split [string trim [read $table]] \n] #*]
close $table
if {[lindex $lines 0] ne "instance,master,group,x_um,y_um"} {
  puts "spare table $table_path: header [lindex $lines 0]"
  exit 1
}
set entries {}
foreach line [lrange $lines 1 end] {
  set fields [split $line ,]
  lassign $fields name master group x y
  if {[llength $fields] != 5 || ![string is double -strict $x] || ![string is double -strict $y]
      || ![string match spare_${group}_* $name] || [info exists entry($name)]} {
    puts "spare table $table_path: line not understood or repeated: $line"
    exit 1
  }
  set entry($name) [list $master $group $x $y]
  lappend entries $name
}
if {$entries eq ""} {
  puts "spare table $table_path lists no spares"
  exit 1
}

# CLOSED AREAS
# The corridor is closed from the keep-out to the die edge; macros are closed with the halos
# that the rows leave around them, so a spare must also stand on a row.
lassign $keepout_box keepout_x0 keepout_y0 keepout_x1 keepout_y1
lassign $corridor_box corridor_x0 corridor_y0 corridor_x1 corridor_y1
set closed [list keep-out $keepout_box corridor [list $corridor_x0 $keepout_y1 $corridor_x1 $corridor_y1]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend closed "macro [$inst getName]" [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_pieces([$box yMin]) [list [$box xMin] [$box xMax]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Port that a clock pin's net comes from, through the tree's buffers and the clock gates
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
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[$inst findITerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# SPARES
set checked 0
set groups {}
foreach name $entries {
  lassign $entry($name) master group x y
  if {$group ni $groups} {
    lappend groups $group
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fault $name "missing"
    continue
  }
  incr checked
  if {[[$inst getMaster] getName] ne $master} {
    fault $name "master [[$inst getMaster] getName], the table has $master"
  }

  # Table place and final place
  set site [[$inst getMaster] getSite]
  set group_box [list $x $y [expr {$x + $box_sites * [microns [$site getWidth]]}] [expr {$y + $box_rows * [microns [$site getHeight]]}]]
  foreach {area area_box} $closed {
    if {[overlaps $area_box {*}$group_box]} {
      fault $name "the table puts group $group in the $area"
    }
  }
  if {![$inst isPlaced]} {
    fault $name "not placed"
    continue
  }
  set box [$inst getBBox]
  set cell_box [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
  foreach {area area_box} $closed {
    if {[overlaps $area_box {*}$cell_box]} {
      fault $name "stands in the $area"
    }
  }
  set on_row 0
  if {[info exists row_pieces([$box yMin])]} {
    foreach piece $row_pieces([$box yMin]) {
      if {[lindex $piece 0] <= [$box xMin] && [$box xMax] <= [lindex $piece 1]} {
        set on_row 1
      }
    }
  }
  if {!$on_row} {
    fault $name "stands on no row"
  }
  lassign $group_box gx0 gy0 gx1 gy1
  if {![overlaps [list [expr {$gx0 - $group_reach}] [expr {$gy0 - $group_reach}] [expr {$gx1 + $group_reach}] [expr {$gy1 + $group_reach}]] {*}$cell_box]} {
    fault $name [format "at %.3f %.3f um, more than %.1f um from group %s" {*}[lrange $cell_box 0 1] $group_reach $group]
  }

  # Pins
  set flop [[$inst getMaster] isSequential]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net eq "NULL"} {
        continue
      }
      # A tie cell drives its own group's spares, any other cell nothing.
      set loads [llength [$net getBTerms]]
      foreach load [$net getITerms] {
        set load_name [[$load getInst] getName]
        if {$load ne $iterm && !([string match TIE* $master] && [string match spare_${group}_* $load_name])} {
          incr loads
        }
      }
      if {$loads > 0} {
        fault $name "output $pin drives [$net getName], which reaches $loads pins that are not its group's spares"
      } elseif {![$net isDoNotTouch]} {
        fault $name "output net [$net getName] not marked dont_touch"
      }
      continue
    }
    if {![$iterm isInputSignal]} {
      continue
    }
    if {$net eq "NULL"} {
      fault $name "input $pin open"
    } elseif {[$iterm isClocked]} {
      if {[set source [clock_source $net]] ne "clk"} {
        fault $name "clock $pin reaches '$source', not clk"
      }
    } else {
      set driver [net_driver $net]
      if {$driver eq "" || ![string match TIE* [[[$driver getInst] getMaster] getName]]
          || ![info exists entry([[$driver getInst] getName])]} {
        fault $name "input $pin on [$net getName], which no spare tie cell drives"
      }
    }
  }
  if {$flop && [$inst isDoNotTouch]} {
    fault $name "flop marked dont_touch"
  } elseif {!$flop && ![$inst isDoNotTouch]} {
    fault $name "not marked dont_touch"
  }
}

# Spares that the table does not list
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![info exists entry([$inst getName])]} {
    fault [$inst getName] "not in the table"
  }
}

puts "spares listed [llength $entries] in [llength $groups] groups, found $checked, faults $faults"
exit [expr {$faults > 0}]
