set platform $::env(PLATFORM_DIR)
set libraries $platform/lib/NLDM
set corner $::env(CORNER)
set process [string toupper $corner]

# ONE CORNER ONLY
# With a second corner loaded, the view of the fast one takes the slow clock-to-output delays.
foreach vt {RVT LVT SLVT} {
  read_liberty $libraries/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  read_liberty $libraries/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $libraries/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $libraries/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $libraries/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
}

# The macros come with a typical view only, which serves both corners.
foreach macro {fakeram7_64x21 fakeram_256x128 fakeram7_64x256} {
  read_liberty $libraries/$macro.lib
}

set_thread_count $::env(THREADS)

read_db $::env(DESIGN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# EXTRACTION
# M8 and M9 carry no resistance in the platform; the values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
read_spef $::env(SPEF_FILE)

# BLOCK VIEW
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name pfu_$corner -cell_name pfu $::env(MODEL_FILE)
