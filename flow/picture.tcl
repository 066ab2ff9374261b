set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x21 fakeram_256x128 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF_FILE)

# Cells, blockages and the top straps show the floorplan; rails and signal layers would
# cover the cells. A routed design shows its logic cells in the detailed view instead, with
# wires, supplies, fill and taps hidden.
if {[info exists ::env(IMAGE_CELLS)] && $::env(IMAGE_CELLS)} {
  set options {}
  foreach {control value} {
    "Misc/Detailed view" true
    "Shape Types/Routing/*" false
    "Instances/Physical/*" false
    "Nets/Power" false
    "Nets/Ground" false
  } {
    lappend options -display_option [list $control $value]
  }
} else {
  set options [list -display_option {Layers/* false}]
  foreach layer $::env(IMAGE_LAYERS) {
    lappend options -display_option [list Layers/$layer true]
  }
}
if {$::env(IMAGE) ne ""} {
  save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE)
}
