source [file join [file dirname [info script]] .. flow picture.tcl]

# USED SPARES AND TOUCHED NETS
# Highlights need the graphical session, which draws only part of the die, so this picture is the
# area around spare group g10 with the ten spares that ECO 2 uses and the nets that it routed.
set table [open $::env(SPARE_TABLE)]
foreach line [split [read $table] \n] {
  set fields [split $line ,]
  if {[string match spare_* [lindex $fields 0]]} {
    gui::highlight_inst [lindex $fields 0] 0
  }
}
close $table
foreach net $::env(TOUCHED_NETS) {
  gui::highlight_net $net 1
}
save_image -area $::env(ZOOM_AREA) -width $::env(IMAGE_WIDTH) {*}$options $::env(ZOOM_IMAGE)
exit
