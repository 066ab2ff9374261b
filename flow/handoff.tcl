source [file join [file dirname [info script]] corners.tcl]

read_db $::env(DESIGN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# CONSTRAINTS FOR THE TOP
# The port budgets are written with the reference pins that the mean clock arrival chose in
# this layout, so the file needs neither sign-off's helper nor the clock tree to be read.
# The driving cell loses its library name, which is that of the slow corner, so that the file
# reads at either corner.
write_sdc $::env(HANDOFF_SDC)
set file [open $::env(HANDOFF_SDC)]
set constraints [read $file]
close $file
regsub -all {(set_driving_cell) -library \S+} $constraints {\1} constraints
set file [open $::env(HANDOFF_SDC) w]
puts -nonewline $file $constraints
close $file

# The scan shift session writes its constraints only.
if {![info exists ::env(LEF_FILE)]} {
  exit
}

# ABSTRACT
# The obstructions on M1 to M4 over the keep-out and over the corridor from it to the north
# edge are dropped in this session only, so that the abstract leaves both open to the top,
# which places the sensor and monitor in the keep-out and wires them through the corridor.
# Shapes are merged, not spread over whole layers, for the same reason.
source [file join [file dirname [info script]] frozen.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set open_boxes [lmap frozen [list $keepout_box $corridor_box] {lmap value $frozen {expr {int(round($value * $dbu))}}}]
set dropped 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $open_boxes} {
    odb::dbObstruction_destroy $obstruction
    incr dropped
  }
}
if {$dropped != 8} {
  error "expected the obstructions of the keep-out and the corridor on M1 to M4, found $dropped"
}
write_abstract_lef $::env(LEF_FILE)
