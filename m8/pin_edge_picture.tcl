set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x21 fakeram7_256x256 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF_FILE)

# PIN EDGE OF u_data1
# The south end of the read data pins, with the wires that leave them on M4 and M5 and the data
# registers in front of them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set data [$block findInst u_data_store.u_data1.u_macro]
if {$data eq "NULL"} {
  error "no u_data_store.u_data1.u_macro in the design"
}
set x0 [expr {([[$data getBBox] xMax] - 3 * $dbu) / double($dbu)}]
set y0 [expr {([[$data getBBox] yMin]) / double($dbu)}]
set area [list $x0 $y0 [expr {$x0 + 12.0}] [expr {$y0 + 8.0}]]
set options {}
foreach {control value} {
  "Misc/Detailed view" true
  "Nets/Power" false
  "Nets/Ground" false
  "Instances/Physical/*" false
  "Layers/*" false
  "Layers/M2" true
  "Layers/M3" true
  "Layers/M4" true
  "Layers/M5" true
  "Layers/M6" true
} {
  lappend options -display_option [list $control $value]
}
save_image -area $area -width 960 {*}$options $::env(EDGE_IMAGE)
exit
