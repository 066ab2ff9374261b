set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x21 fakeram_256x128 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF_FILE)

# GLOBAL ROUTES OF THE ROUTED DESIGN
# The heat map needs the global router's usage, so the routed design is routed globally again
# with the layers and the full track count of the route stage.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0
global_route -allow_congestion

# The map is drawn only in a session with the viewer, and only for a given area. The SRAMs read
# as full, because their obstructions close M1 to M4.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
gui::set_heatmap Routing rebuild
save_image -area $area -width $::env(IMAGE_WIDTH) \
  -display_option [list "Heat Maps/Routing Congestion" true] \
  -display_option [list "Layers/*" false] \
  -display_option [list "Instances/*" false] $::env(IMAGE)
exit
