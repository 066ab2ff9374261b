# One corner a run, so that no slack mixes the delays of two corners
set libraries $::env(PLATFORM_DIR)/lib/NLDM
set process $::env(CORNER)
foreach vt {RVT LVT SLVT} {
  read_liberty $libraries/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  read_liberty $libraries/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $libraries/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $libraries/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $libraries/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
}
foreach macro {fakeram7_64x21 fakeram_256x128 fakeram7_64x256} {
  read_liberty $libraries/$macro.lib
}
read_db $::env(DESIGN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report [open $::env(REPORT) w]
puts $report "corner $process, design $::env(DESIGN_DB)"

proc worst {pins kind} {
  set worst ""
  foreach pin $pins {
    set value [get_property $pin slack_${kind}]
    if {![string is double -strict $value]} {
      error "no $kind slack at [get_full_name $pin]"
    }
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

# ENABLES OF THE CLOCK GATES
# The setup of each gate's enable against its own clock pin, worst first by group
set groups [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set group [regsub -all {\\?\[[0-9]+\\?\]} [regsub {\.u_icg$} $name {}] {[*]}]
  set group [regsub {u_(tag|data|fill)[0-9]} $group {u_\1*}]
  dict lappend groups $group [get_pins $name/ENA]
}
foreach group [lsort [dict keys $groups]] {
  set pins [dict get $groups $group]
  puts $report [format "gate %-52s %2d  enable setup %8.1f ps  hold %8.1f ps" $group [llength $pins] \
    [worst $pins max] [worst $pins min]]
}

# BANKS FED FROM PORTS
# The data pins of the banks whose data comes from a port, which lost their hold select
foreach {bank pattern} {
  "R input buffer" u_axi_read.g_buffer_slot*
  "tile queue" u_list_walker.g_slot*
} {
  set pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match $pattern [$inst getName]] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend pins [get_pins [$inst getName]/D]
    }
  }
  if {[llength $pins] == 0} {
    error "no register of the $bank"
  }
  puts $report [format "bank %-52s %3d  data setup %8.1f ps  hold %8.1f ps" $bank [llength $pins] \
    [worst $pins max] [worst $pins min]]
}
close $report
puts "gate report written"
