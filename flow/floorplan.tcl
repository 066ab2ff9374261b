source [file join [file dirname [info script]] libraries.tcl]

# TECHNOLOGY, CELLS AND MACROS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x21 fakeram_256x128 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}

read_verilog $::env(NETLIST)
link_design pfu

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# NETLIST AREA
# Flops are counted at the size of their scan twins, which replace them right after this stage.
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [$db findMaster $twin]
    set scan_growth [expr {$scan_growth + [microns [$twin_master getWidth]] * [microns [$twin_master getHeight]] - $area}]
  }
}

# OUTLINE
# Frozen at the size that the first synthesis gave at 53 % utilization and 1.6:1. The margin is
# a whole number of rows and sites, so the platform's tracks stay in step.
source [file join [file dirname [info script]] frozen.tcl]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set margin $core_x0
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set die_wanted [list [expr {$core_x0 - $margin}] [expr {$core_y0 - $margin}] [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]]
foreach frozen $die_box wanted $die_wanted {
  if {abs($frozen - $wanted) > 1e-6} {
    error "frozen die $die_box does not leave $margin um around the core on every side"
  }
}
set die_y1 [lindex $die_box 3]
set site_name asap7sc7p5t
set tap_master [$db findMaster TAPCELL_ASAP7_75t_R]
set site [$tap_master getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set rows [expr {int(round($core_height / $row_height))}]
set sites [expr {int(round($core_width / $site_width))}]
if {abs($rows * $row_height - $core_height) > 1e-6 || abs($sites * $site_width - $core_width) > 1e-6} {
  error "frozen core $core_width x $core_height um is off the row and site grid"
}

initialize_floorplan -site $site_name -die_area $die_box -core_area $core_box
source $platform/openRoad/make_tracks.tcl

# Taps are estimated for the report at one per 40 um of every full row.
set tap_distance 20.0
set tap_area [expr {[microns [$tap_master getWidth]] * $row_height}]
set tap_total [expr {$rows * ($core_width / (2 * $tap_distance) + 1) * $tap_area}]

# KEEP-OUT
# The frozen box must be the exact square rounded outward to the site and row grid.
set keepout_side [expr {$core_height / 5.0}]
set keepout_exact [list [expr {$margin + 0.4 * $core_width - $keepout_side / 2}] [expr {$margin + 0.55 * $core_height - $keepout_side / 2}] \
  [expr {$margin + 0.4 * $core_width + $keepout_side / 2}] [expr {$margin + 0.55 * $core_height + $keepout_side / 2}]]
lassign $keepout_exact exact_x0 exact_y0 exact_x1 exact_y1
set keepout_rounded [list [expr {$margin + floor(($exact_x0 - $margin) / $site_width + 1e-6) * $site_width}] \
  [expr {$margin + floor(($exact_y0 - $margin) / $row_height + 1e-6) * $row_height}] \
  [expr {$margin + ceil(($exact_x1 - $margin) / $site_width - 1e-6) * $site_width}] \
  [expr {$margin + ceil(($exact_y1 - $margin) / $row_height - 1e-6) * $row_height}]]
foreach frozen $keepout_box wanted $keepout_rounded {
  if {abs($frozen - $wanted) > 1e-6} {
    error "frozen keep-out $keepout_box is not the exact square rounded out to the grid: [lmap value $keepout_rounded {format %.3f $value}]"
  }
}
lassign $keepout_box keepout_x0 keepout_y0 keepout_x1 keepout_y1

create_blockage -region $keepout_box
foreach layer_name {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    {*}[lmap value $keepout_box {expr {int(round($value * $dbu))}}]
}

# MACROS BY ROLE
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {u_(data|fill|tag)([0-9])\.u_macro$} [$inst getName] -> role index]} {
    error "macro [$inst getName] has no role in the floorplan"
  }
  set sram($role$index) $inst
}
foreach name {data0 data1 data2 data3 fill0 fill1 tag0 tag1 tag2 tag3} {
  if {![info exists sram($name)]} {
    error "macro u_$name is missing from the netlist"
  }
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}
lassign [macro_size $sram(data0)] data_width data_height
lassign [macro_size $sram(fill0)] fill_width fill_height
lassign [macro_size $sram(tag0)] tag_width tag_height

# Centre of the macro's first read data pin above its lower edge, as placed in orientation
proc pin_offset {inst orient} {
  set master [$inst getMaster]
  set box [lindex [[lindex [[$master findMTerm {rd_out[0]}] getMPins] 0] getGeometry] 0]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$orient in {MX R180}} {
    set centre [expr {[$master getHeight] - $centre}]
  }
  return $centre
}

# Macros sit on the row and site grid with their M4 pins centred on M4 tracks. The two grids
# meet every 2.16 um, so the search moves by whole rows from the wanted place, up or down
# (direction 1 or -1) so that no clearance shrinks.
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
lassign [lrange [$m4_grid getGridY] 0 1] m4_first m4_second
set m4_pitch [expr {$m4_second - $m4_first}]

proc place_on_grid {name x y orient direction} {
  global sram margin site_width row_height m4_first m4_pitch dbu
  set inst $sram($name)
  set x [expr {$margin + round(($x - $margin) / $site_width) * $site_width}]
  if {$direction > 0} {
    set y [expr {$margin + ceil(($y - $margin) / $row_height - 1e-6) * $row_height}]
  } else {
    set y [expr {$margin + floor(($y - $margin) / $row_height + 1e-6) * $row_height}]
  }
  for {set step 0} {$step < 8} {incr step} {
    set trial [expr {$y + $direction * $step * $row_height}]
    set pin [expr {int(round($trial * $dbu)) + [pin_offset $inst $orient]}]
    if {($pin - $m4_first) % $m4_pitch == 0} {
      place_macro -macro_name [$inst getName] -location [list $x $trial] -orientation $orient -exact
      $inst setPlacementStatus FIRM
      return $trial
    }
  }
  error "no place on the M4 tracks for u_$name near $x $y"
}

# MACRO PLACEMENT
# Data SRAMs stand upright in facing pairs, quarters 0-1 west of the keep-out and 2-3 east of
# it, with the data registers in the channel between each pair.
set edge_clearance 2.0
set channel 18.0
set keepout_clearance 2.0
set junction 2.0
set pair_width [expr {2 * $data_width + $channel}]
set stack_height [expr {2 * $edge_clearance + $data_height + $junction + $fill_height}]
set macro_y [expr {$core_y0 + $edge_clearance}]

# The core is too low for a fill SRAM above each pair (the stack needs 136.8 um), so u_fill0
# stands below the keep-out between the pairs and u_fill1 at the south-west corner of the
# datapath region.
if {$core_height >= $stack_height} {
  error "the frozen core of $core_height um would take the stacked arrangement"
}
set arrangement split
set fill0_x [expr {($keepout_x0 + $keepout_x1) / 2 - $fill_width / 2}]
set west_x [expr {$fill0_x - $keepout_clearance - $pair_width}]
set east_x [expr {$fill0_x + $fill_width + $keepout_clearance}]
if {$west_x < $core_x0 + $edge_clearance} {
  error "west data pair does not fit: its west edge would be at $west_x"
}

set data_y [place_on_grid data0 $west_x $macro_y MY 1]
place_on_grid data1 [expr {$west_x + $data_width + $channel}] $macro_y R0 1
place_on_grid data2 $east_x $macro_y MY 1
place_on_grid data3 [expr {$east_x + $data_width + $channel}] $macro_y R0 1

# Fill SRAMs
# Macro pins face the west edge in R0. u_fill0 faces the pinless side of u_data1 across the
# 2 um slot, and its wires leave on M5 to M7 over that macro toward the quarters' channel.
place_on_grid fill0 $fill0_x $macro_y R0 1
place_on_grid fill1 [expr {$east_x + $pair_width + $keepout_clearance}] $macro_y MY 1

# Tag SRAMs form a 2x2 block by the keep-out, columns facing each other across a channel
# for the compare logic. The columns sit under M9 strap pairs, which are phased to the data
# channels, so that every tag macro meets both supplies.
set strap_pitch_target 10.8
set channel_distance [expr {$east_x - $west_x}]
set strap_pitch [expr {$channel_distance / round($channel_distance / $strap_pitch_target)}]
set west_channel_centre [expr {$west_x + $data_width + $channel / 2}]
set tag_vertical_gap 2.0
set first_pair [expr {ceil(($keepout_x0 + $tag_width / 2 - $west_channel_centre) / $strap_pitch)}]
set tag_west_x [expr {$west_channel_centre + $first_pair * $strap_pitch - $tag_width / 2}]
set tag_east_x [expr {$tag_west_x + 2 * $strap_pitch}]
set lower_y [place_on_grid tag1 $tag_west_x [expr {$keepout_y1 + $keepout_clearance}] MY 1]
place_on_grid tag3 $tag_east_x $lower_y R0 1
set upper_y [place_on_grid tag0 $tag_west_x [expr {$lower_y + $tag_height + $tag_vertical_gap}] MY 1]
place_on_grid tag2 $tag_east_x $upper_y R0 1

# SENSOR CORRIDOR
# The top reaches the sensor and monitor with its own M1 to M4 through a corridor from the
# keep-out to the north edge, closed like the keep-out to cells and to the block's M1 to M4.
# It runs along the pinless west side of the west tag column, so it splits neither the compare
# logic nor a row into pieces too short for a tap. The width is 76 sites, or 114 M3 tracks.
lassign $corridor_box corridor_x0 corridor_y0 corridor_x1 corridor_y1
set corridor_width [expr {$corridor_x1 - $corridor_x0}]
if {abs($corridor_y0 - $keepout_y1) > 1e-6 || abs($corridor_y1 - $die_y1) > 1e-6} {
  error "corridor $corridor_box does not run from the keep-out to the north die edge"
}
if {$corridor_x0 < $keepout_x0 || $corridor_x1 > $keepout_x1} {
  error "corridor from $corridor_x0 to $corridor_x1 um leaves the keep-out's span"
}
foreach name [array names sram] {
  set box [$sram($name) getBBox]
  if {[microns [$box xMin]] < $corridor_x1 && [microns [$box xMax]] > $corridor_x0 && [microns [$box yMax]] > $keepout_y1} {
    error "u_$name stands in the corridor"
  }
}

# The placement blockage ends at the core edge, so that the utilization counts only the core
# part of the corridor; the routing blockages reach the die edge.
create_blockage -region [list $corridor_x0 $keepout_y1 $corridor_x1 $core_y1]
foreach layer_name {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    {*}[lmap value $corridor_box {expr {int(round($value * $dbu))}}]
}

# ROWS
# Rows are cut at the keep-out and the corridor first, then around the macros; pieces under
# 14 um would get no tap and are dropped. The vertical halo clears the 2.4 um junction between
# data and fill SRAMs, which is what the track grid leaves of the 2 um asked for.
set row_halo_x 0.54
set row_halo_y 1.25
set row_min_width 14.0
set row_step [expr {int(round($row_height * $dbu))}]

# Splits each row that overlaps the box (dbu) into the pieces west and east of it
proc split_rows {x0 y0 x1 y1} {
  global block
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMin] >= $x1 || [$box xMax] <= $x0} {
      continue
    }
    set row_name [$row getName]
    set row_site [$row getSite]
    set row_orient [$row getOrient]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    set row_y [$box yMin]
    set step [$row_site getWidth]
    odb::dbRow_destroy $row
    set west_sites [expr {($x0 - $row_x0) / $step}]
    set east_start [expr {$row_x0 + (($x1 - $row_x0 + $step - 1) / $step) * $step}]
    set east_sites [expr {($row_x1 - $east_start) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${row_name}_west $row_site $row_x0 $row_y $row_orient HORIZONTAL $west_sites $step
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${row_name}_east $row_site $east_start $row_y $row_orient HORIZONTAL $east_sites $step
    }
  }
}

# The rows that only touch the keep-out go too, because their rails on its edge would reach
# 9 nm into it.
lassign [lmap value $keepout_box {expr {int(round($value * $dbu))}}] cut_x0 cut_y0 cut_x1 cut_y1
split_rows $cut_x0 [expr {$cut_y0 - $row_step}] $cut_x1 [expr {$cut_y1 + $row_step}]
# Rows stop four sites short of the corridor's sides. Cells that abut its routing blockages
# leave the router no room for the spacing and end-of-line rules on M2 and M4.
set corridor_clearance 0.216
lassign $corridor_box cut_x0 cut_y0 cut_x1 cut_y1
split_rows {*}[lmap value [list [expr {$cut_x0 - $corridor_clearance}] $cut_y0 [expr {$cut_x1 + $corridor_clearance}] $cut_y1] \
  {expr {int(round($value * $dbu))}}]
cut_rows -halo_width_x $row_halo_x -halo_width_y $row_halo_y -row_min_width $row_min_width

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [expr {[$box xMax] - [$box xMin]}]] < $row_min_width} {
    odb::dbRow_destroy $row
  }
}

# PINS
# Every signal pin is placed from the committed table, so that no later netlist moves it. The
# east edge carries the setup in its bit order, from which the bit-slice columns take their
# heights.
set pin_file [open [file join [file dirname [info script]] pins.csv]]
set pin_lines [split [string trim [read $pin_file]] \n]
close $pin_file
set pin_lines [lsearch -all -inline -not -glob $pin_lines #*]
if {[lindex $pin_lines 0] ne "pin,edge,layer,x,y,width,height,status"} {
  error "pin table header [lindex $pin_lines 0], expected pin,edge,layer,x,y,width,height,status"
}
set pin_rows {}
foreach line [lrange $pin_lines 1 end] {
  set fields [split $line ,]
  set numbers [lmap value [lrange $fields 3 6] {string is double -strict $value}]
  if {[llength $fields] != 8 || [lindex $fields 1] ni {north east south west} || 0 in $numbers
      || [lindex $fields 7] ni {FIXED PLACED}} {
    error "pin table line not understood: $line"
  }
  set name [lindex $fields 0]
  if {[info exists pin_row($name)]} {
    error "pin table lists $name twice"
  }
  set pin_row($name) [lrange $fields 1 end]
  lappend pin_rows $name
}

set ports {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    lappend ports [$term getName]
  }
}
set unlisted [lmap name $ports {expr {[info exists pin_row($name)] ? [continue] : $name}}]
set unmatched [lmap name $pin_rows {expr {$name in $ports ? [continue] : $name}}]
if {$unlisted ne "" || $unmatched ne ""} {
  error "pin table against the netlist: [llength $unlisted] ports unlisted ([lrange $unlisted 0 3]),\
    [llength $unmatched] rows name no port ([lrange $unmatched 0 3])"
}

# No north pin comes within the clearance of the corridor's sides, where the top's own wires
# enter.
set floating {}
foreach name $pin_rows {
  lassign $pin_row($name) edge layer x y width height status
  if {$edge eq "north" && $x - $width / 2 < $corridor_x1 + $corridor_pin_clearance
      && $x + $width / 2 > $corridor_x0 - $corridor_pin_clearance} {
    error "pin $name at x $x um is within $corridor_pin_clearance um of the corridor"
  }
  if {$status eq "PLACED"} {
    dict lappend floating [dict get {north top east right south bottom west left} $edge] $name
    set options -placed_status
  } else {
    set options {}
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] \
    -force_to_die_boundary {*}$options
}

# The north and west pins keep the placed status that the pin placer gave them in the release,
# with their edges and the corridor's exclusion. The first global placement lets such ports
# float along those edges (-skip_io), and fixing them would change every later stage of the
# released layout. The pins themselves never move, which the floorplan check confirms.
dict for {side names} $floating {
  set_io_pin_constraint -pin_names $names -region $side:*
}
exclude_io_pin_region -region [format "top:%.3f-%.3f" [expr {$corridor_x0 - $corridor_pin_clearance}] \
  [expr {$corridor_x1 + $corridor_pin_clearance}]]

# REPORT
set report [open $::env(REPORTS_DIR)/floorplan.txt w]
puts $report [format "arrangement %s" $arrangement]
puts $report [format "cell area %.1f um2, scan growth %.1f um2, taps %.1f um2, macros %.1f um2" \
  $cell_area $scan_growth $tap_total $macro_area]
puts $report [format "core %.3f x %.3f um, %d rows of %d sites, die %.3f x %.3f um" \
  $core_width $core_height $rows $sites [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
set keepout_area [expr {($keepout_x1 - $keepout_x0) * ($keepout_y1 - $keepout_y0)}]
puts $report [format "keep-out %.3f %.3f %.3f %.3f, %.1f um2, holds the exact square %.3f %.3f %.3f %.3f" \
  {*}$keepout_box $keepout_area {*}$keepout_exact]
set corridor_area [expr {$corridor_width * ($core_y1 - $keepout_y1)}]
puts $report [format "corridor %.3f %.3f %.3f %.3f, width %.3f um, %.1f um2 in the core" \
  {*}$corridor_box $corridor_width $corridor_area]
set free_area [expr {$core_width * $core_height - $keepout_area - $corridor_area}]
puts $report [format "utilization %.2f %% of the core less keep-out and corridor" \
  [expr {100 * ($cell_area + $scan_growth + $tap_total + $macro_area) / $free_area}]]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
puts $report [format "standard cells %.2f %% of the %.1f um2 of rows" \
  [expr {100 * ($cell_area + $scan_growth + $tap_total) / $row_area}] $row_area]
set pin_y0 [lindex $pin_row(rs_data\[0\]) 3]
set pin_pitch [expr {[lindex $pin_row(rs_data\[1\]) 3] - $pin_y0}]
puts $report [format "east pin pitch %.3f um from %.3f um" $pin_pitch $pin_y0]
puts $report [format "M9 strap pair pitch %.3f um, first over %.3f um" $strap_pitch $west_channel_centre]
foreach name [lsort [array names sram]] {
  set box [$sram($name) getBBox]
  puts $report [format "%-6s %-5s %8.3f %8.3f %8.3f %8.3f" $name [$sram($name) getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $report

write_db $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def
