source [file join [file dirname [info script]] corners.tcl]

read_db $::env(RESULTS_DIR)/7_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set reports $::env(REPORTS_DIR)

# FINAL VIEWS
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/8_final.odb
write_def $::env(RESULTS_DIR)/8_final.def
write_verilog $::env(RESULTS_DIR)/8_final.v
write_sdc $::env(RESULTS_DIR)/8_final.sdc

# CHECKS
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set antennas [check_antennas -report_file $reports/final_antennas.txt]
drt::check_drc -output_file $reports/final_drc.rpt

# EXTRACTED TIMING
# M8 and M9 carry no resistance in the platform; the values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/8_final.spef
read_spef $::env(RESULTS_DIR)/8_final.spef

report_worst_slack -max > $reports/final_slack.txt
report_tns >> $reports/final_slack.txt
report_worst_slack -min >> $reports/final_slack.txt
set report [open $reports/final_slack.txt a]
puts $report "antenna violations $antennas"
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/final_slack.txt
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 10 -format end > $reports/final_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 10 -format end > $reports/final_hold_$corner.txt
}
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3 > $reports/final_paths.txt
report_checks -path_delay min -corner fast -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $reports/final_paths.txt
report_clock_skew > $reports/final_skew.txt
report_clock_latency >> $reports/final_skew.txt

set cell_report_name final_cells.txt
source [file join [file dirname [info script]] cell_report.tcl]
