read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] .. .. flow frozen.tcl]

# One spare gate is moved into the middle of the keep-out, one scan flop is deleted and one
# gate loses the tie on an input.
set moved [$block findInst spare_g07_nand2_0]
set deleted [$block findInst spare_g12_sdfh_1]
set untied [$block findInst spare_g20_aoi21_0]
if {"NULL" in [list $moved $deleted $untied]} {
  puts "the spares to spoil are not all in $::env(DESIGN_DB)"
  exit 1
}
lassign $keepout_box x0 y0 x1 y1
# The tie nets are dont-touch too, and odb holds that against a disconnection.
foreach group {g12 g20} {
  [$block findNet spare_${group}_tielo_net] setDoNotTouch 0
}
$moved setDoNotTouch 0
$moved setLocation [expr {int(($x0 + $x1) / 2 * $dbu)}] [expr {int(($y0 + $y1) / 2 * $dbu)}]
$moved setDoNotTouch 1
odb::dbInst_destroy $deleted
$untied setDoNotTouch 0
[$untied findITerm A1] disconnect
$untied setDoNotTouch 1
foreach group {g12 g20} {
  [$block findNet spare_${group}_tielo_net] setDoNotTouch 1
}
write_db $::env(BAD_DB)
puts "spoiled [$moved getName], [$untied getName]; deleted spare_g12_sdfh_1"
