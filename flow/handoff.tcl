source [file join [file dirname [info script]] corners.tcl]

read_db $::env(DESIGN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ABSTRACT
# The keep-out's own obstructions on M1 to M4 are dropped in this session only, so that the
# abstract leaves the square open to the top, which places and wires the sensor and monitor
# there. Shapes are merged, not spread over whole layers, for the same reason.
set block [ord::get_db_block]
set keepout [[lindex [$block getBlockages] 0] getBBox]
set dropped 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] == [$keepout xMin] && [$box yMin] == [$keepout yMin] &&
      [$box xMax] == [$keepout xMax] && [$box yMax] == [$keepout yMax]} {
    odb::dbObstruction_destroy $obstruction
    incr dropped
  }
}
if {$dropped != 4} {
  error "expected the keep-out's obstructions on M1 to M4, found $dropped"
}
write_abstract_lef $::env(LEF_FILE)

# CONSTRAINTS FOR THE TOP
# The port budgets are written with the reference pins that the mean clock arrival chose in
# this layout, so the file needs neither sign-off's helper nor the clock tree to be read.
write_sdc $::env(HANDOFF_SDC)
