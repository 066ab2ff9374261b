set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x21 fakeram7_256x256 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF_FILE)

# GLOBAL ROUTES
# The placed design is routed globally with the layers and track reserve of the placement stage,
# so the map shows what the router will meet in front of the macro pin edges.
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -allow_congestion -verbose
gui::set_heatmap Routing rebuild

# EDGE AREAS
# Each data SRAM with its channel and the pin edge of the fill SRAM that faces it, from the south
# edge to the top of the data SRAM.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set images {}
foreach half {0 1} {
  set data [$block findInst u_data_store.u_data$half.u_macro]
  set fill [$block findInst u_fill_buffer.u_fill$half.u_macro]
  if {$data eq "NULL" || $fill eq "NULL"} {
    error "no data or fill SRAM of half $half"
  }
  set x0 [expr {([[$data getBBox] xMax] - 8 * $dbu) / double($dbu)}]
  set x1 [expr {([[$fill getBBox] xMin] + 8 * $dbu) / double($dbu)}]
  set y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
  set y1 [expr {([[$data getBBox] yMax] + 4 * $dbu) / double($dbu)}]
  save_image -area [list $x0 $y0 $x1 $y1] -width $::env(IMAGE_WIDTH) \
    -display_option [list "Heat Maps/Routing Congestion" true] \
    -display_option [list "Layers/*" false] \
    -display_option [list "Instances/StdCells/*" false] \
    $::env(IMAGE_PREFIX)_half$half.png
}
exit
