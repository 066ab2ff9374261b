source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(RESULTS_DIR)/1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TAPS
# The rows are already cut at the keep-out and the macros. Taps alternate between
# neighbouring rows, so a well sees one every 20 um and no cell is farther than 30 um.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -distance 20 \
  -halo_width_x 0.54 -halo_width_y 1.25 -row_min_width 14.0

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PHASE
# M9 strap pairs repeat on a pitch that puts one pair centred over each data channel. Strap
# offsets give the centre of the first strap.
foreach inst [$block getInsts] {
  if {[regexp {u_data([0-3])\.u_macro$} [$inst getName] -> quarter]} {
    set data($quarter) [$inst getBBox]
  }
}
set west_channel [expr {([$data(0) xMax] + [$data(1) xMin]) / 2.0 / $dbu}]
set east_channel [expr {([$data(2) xMax] + [$data(3) xMin]) / 2.0 / $dbu}]
set channel_distance [expr {$east_channel - $west_channel}]
set m9_pitch [expr {$channel_distance / round($channel_distance / 10.8)}]
set m9_pitch [expr {round($m9_pitch * 1000) / 1000.0}]
set strap_width 1.6
set strap_spacing 1.0
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set pair_start [expr {$west_channel - $strap_spacing / 2 - $strap_width / 2 - $core_x0}]
set m9_offset [expr {$pair_start - floor($pair_start / $m9_pitch) * $m9_pitch}]
set m9_offset [expr {round($m9_offset * 1000) / 1000.0}]

# M8 straps run along the rails, and pdngen drops every rail stack that an M8 strap covers,
# so a rail under a strap would never reach M9. Each M8 strap therefore lies in the middle of
# a row, narrow enough to clear the stacks on the rails above and below it.
set row_height [expr {[[[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getSite] getHeight] / double($dbu)}]
set m8_width 0.06
set m8_pitch [expr {40 * $row_height}]
set m8_offset [expr {7.5 * $row_height}]
set m8_spacing [expr {20 * $row_height - $m8_width}]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $m9_pitch -offset $m9_offset

# The stacks from the rails to M9 cross V6, and M8 meets M9 in wide arrays; the default
# cut spacing of both breaks the kit's via rules. A stack as wide as the 1.6 um strap leaves
# M5 and M7 pads wider than their 480 and 640 nm limits across the track, so it keeps to four
# columns of cuts (about 0.37 um).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# Every SRAM has its supplies on horizontal M4 stripes; the M9 straps above them drop stacks.
define_pdn_grid -name srams -voltage_domains CORE -macro \
  -cells {fakeram7_64x21 fakeram_256x128 fakeram7_64x256} -orient {R0 MY MX R180}
add_pdn_connect -grid srams -layers {M4 M9} -cut_pitch {0.114 0.114} -max_columns 4

pdngen

# SUPPLY CHECKS
# M8 and M9 carry no resistance in the platform; the values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  check_power_grid -net $net
}

set report [open $::env(REPORTS_DIR)/pdn.txt w]
puts $report [format "M9 pairs: pitch %.3f um, offset %.3f um, channels at %.3f and %.3f um" \
  $m9_pitch $m9_offset $west_channel $east_channel]
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    incr taps
  }
}
puts $report "taps $taps"
foreach net {VDD VSS} {
  foreach layer {M8 M9} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer && max([$wire getDX], [$wire getDY]) > 20 * $dbu} {
          puts $report [format "first %s strap on %s: %.3f %.3f to %.3f %.3f um" $net $layer \
            [expr {[$wire xMin] / double($dbu)}] [expr {[$wire yMin] / double($dbu)}] \
            [expr {[$wire xMax] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
          break
        }
      }
    }
  }
}
close $report

write_db $::env(RESULTS_DIR)/2_grid.odb
