source [file join [file dirname [info script]] corners.tcl]

read_db $::env(RESULTS_DIR)/6_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# PARASITICS AND LAYERS
# Clock nets stay on M4 and up, where the resistance is a third of M2's. Global routes keep the
# full track count: M6 is the only horizontal signal layer over the keep-out and the SRAMs, and
# the stock reserve of a quarter overflows it there while M2 to M5 stay under a quarter used.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}

# GLOBAL ROUTE
# Detailed routing starts only from global routes without overflow; the router stops on any,
# and the database is kept to look at.
proc route_globally {args} {
  if {[catch {global_route {*}$args} message]} {
    write_db $::env(RESULTS_DIR)/7_global_route.odb
    error "global route: $message"
  }
}
route_globally -congestion_report_file $reports/route_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max > $reports/route_global_slack.txt
report_tns >> $reports/route_global_slack.txt
report_worst_slack -min >> $reports/route_global_slack.txt

# The scan controls are freed for design-rule repair, as before the tree.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 15 -cap_margin 15
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 15

# Rebuffering by the timing repair can leave a weak driver on a long net, so the design rules
# are repaired once more, last.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 15 -cap_margin 15
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement
route_globally -end_incremental -congestion_report_file $reports/route_congestion_repaired.rpt
source [file join [file dirname [info script]] .. tools route_overflow.tcl]

estimate_parasitics -global_routing
report_worst_slack -max >> $reports/route_global_slack.txt
report_tns >> $reports/route_global_slack.txt
report_worst_slack -min >> $reports/route_global_slack.txt

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this finds nothing; it stays as a check.
check_antennas -report_file $reports/route_antennas_global.txt

# FILL
# Plain fill cells of each threshold go in before the detailed route, so the router sees
# them; decap cells would put M1 shapes beside finished wires.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fillers
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

check_antennas -report_file $reports/route_antennas.txt
write_db $::env(RESULTS_DIR)/7_route.odb

# REPORTS
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set drc [open $reports/route_drc.rpt]
  while {[gets $drc line] >= 0} {
    if {[string match violation* [string trim $line]]} {
      incr violations
    }
  }
  close $drc
}
set report [open $reports/route.txt w]
puts $report $route_overflow
puts $report "router violations $violations"
close $report
