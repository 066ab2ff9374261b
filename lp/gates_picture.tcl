source [file join [file dirname [info script]] .. flow picture.tcl]

# CLOCK GATES
# The SRAM gates in the first highlight group, the register gates of release 1.5 in the second
# and the eight gates of release 1.0 in the third, over the whole die.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {\.u_(tag|data|fill)[0-9]\.u_gate\.} $name]} {
    gui::highlight_inst $name 0
  } elseif {[regexp {u_(data_gate|decode_gate|output_gate|stage[12]_gate)\.|u_out_port\.g_buffer_gate} $name]} {
    gui::highlight_inst $name 2
  } else {
    gui::highlight_inst $name 1
  }
}
# Only the macros and the highlighted gates are drawn, so that the gates stand out.
lappend options -display_option {Instances/StdCells/* false}
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width $::env(IMAGE_WIDTH) {*}$options $::env(GATES_IMAGE)
exit
