source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(RESULTS_DIR)/2_grid.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# ASAP7 plain flops have no scan twin in place, so each DFFHQN is rebuilt as the SDFH of the
# same drive and flavour under its own name. Flops with an asynchronous reset have no twin
# and stay off the chains. The scan input is left open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach pin {D CLK QN} {
    lappend pins $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $pins {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set report [open $::env(REPORTS_DIR)/scan_swap.txt w]
puts $report "scan flops $swapped"
close $report

write_db $::env(RESULTS_DIR)/3_scan.odb
