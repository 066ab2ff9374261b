# CELL AREA, UTILIZATION AND SLVT SHARE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}
# The hard placement blockages are the keep-out and the sensor corridor.
set keepout_area 0.0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    set keepout_area [expr {$keepout_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100 * ($cell_area + $macro_area) / ($core_area - $keepout_area)}]
set slvt_share [expr {100.0 * $slvt_cells / $cells}]

if {![info exists cell_report_name]} {
  set cell_report_name cells.txt
}
set report [open $::env(REPORTS_DIR)/$cell_report_name w]
puts $report [format "cells %d, cell area %.1f um2, macro area %.1f um2" $cells $cell_area $macro_area]
puts $report [format "core %.1f um2, keep-out and corridor %.1f um2, utilization %.2f %%" $core_area $keepout_area $utilization]
puts $report [format "SLVT cells %d, share %.2f %% (limit 25 %%): %s" $slvt_cells $slvt_share \
  [expr {$slvt_share <= 25.0 ? "within" : "over"}]]
close $report
