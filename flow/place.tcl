source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(RESULTS_DIR)/4_bitslice.odb
read_sdc $::env(SDC_FILE)

# PARASITICS AND LAYERS
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M2-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}

# FIRST PLACEMENT
global_placement -density 0.6 -skip_io -random_seed 1

source [file join [file dirname [info script]] scan_stitch.tcl]

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -skip_initial_place -density 0.6 -random_seed 1

estimate_parasitics -placement
repair_design
detailed_placement

# LEGALITY, SUPPLIES AND CONSTRAINTS
# An illegal cell or macro and an unconnected supply stop the stage here; gaps in the
# constraints are listed in the log and fail the make target after the database is written.
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set constraints_clean [check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]
set flag [open $::env(REPORTS_DIR)/place_constraints.txt w]
puts $flag "constraints clean $constraints_clean"
close $flag

write_db $::env(RESULTS_DIR)/5_place.odb
write_def $::env(RESULTS_DIR)/5_place.def
write_verilog $::env(RESULTS_DIR)/5_place.v

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
report_worst_slack -max > $reports/place_slack.txt
report_tns >> $reports/place_slack.txt
report_worst_slack -min >> $reports/place_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_slack.txt
report_checks -path_delay max -group_path_count 10 -format end > $reports/place_endpoints.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $reports/place_paths.txt

# UTILIZATION AND THRESHOLD VOLTAGES
source [file join [file dirname [info script]] cell_report.tcl]

# CONGESTION ESTIMATE
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
