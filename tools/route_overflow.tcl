# GLOBAL ROUTE OVERFLOW
# The route stage sources this after the incremental global route that closes its repair
# session. That route prints no result unless -verbose is given, and overflow that it cannot
# mend is only warned of (GRT-1288), so the total is asked of the router. laypnr's
# grt::follow_edits returns the overflow of the global routes it holds, as tracks and gcell
# edges, and routes nothing when no net has changed since.
#
# Run alone, it reads the routed database DESIGN_DB. After read_db the router holds no routes
# and returns 0 whatever the guides, so the saved guides are first taken back by an empty
# incremental session with no passes, the detailed wires being dropped in memory (the router
# counts a wired net as done). The layers and adjustments are those saved by the stage.
# Nothing is written back.
if {[ord::get_db_block] eq "NULL"} {
  source [file join [file dirname [info script]] .. flow corners.tcl]
  read_db $::env(DESIGN_DB)
  set guided 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[llength [$net getGuides]] > 0} {
      incr guided
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  if {$guided == 0} {
    error "global route overflow: $::env(DESIGN_DB) holds no global routes"
  }
  global_route -start_incremental
  global_route -end_incremental -allow_congestion -congestion_iterations 0
  puts "global routes of $guided nets taken back from $::env(DESIGN_DB)"
}

set answer [grt::follow_edits]
if {![regexp {^([0-9]+)(\.0+)? ([0-9]+)$} [string trim $answer] -> tracks fraction edges]} {
  error "global route overflow: the router answered '$answer', not tracks and edges"
}
set route_overflow "global route overflow $tracks tracks on $edges gcell edges"
puts $route_overflow
if {$tracks != 0 || $edges != 0} {
  error $route_overflow
}
