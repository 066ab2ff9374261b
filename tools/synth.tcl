lassign $argv out num_mad sdc threads
set platform $env(FLOW_HOME)/platforms/asap7

# LIBRARIES
# Slow corner in three thresholds, macros last so that the standard cells set the units.
set nldm $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty [list $nldm/fakeram7_64x21.lib $nldm/fakeram_256x128.lib $nldm/fakeram7_64x256.lib]

# Every flop must have a scan twin (DFFHQN to SDFH), so DFFHQx4 is barred. Scan flops come from the scan
# step, never from mapping.
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF*_ASAP7_75t_*}

# WIRES
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef]
read_lef [list $platform/lef/fakeram7_64x21.lef $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_64x256.lef]
flow_source $platform/setRC.tcl

# REGISTERS
# Registers keep the names and polarity of the RTL, constant and equal ones included, so that the sign-off
# comparison with the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set list [open rtl/pfu.f]
set files [split [string trim [read $list]] "\n"]
close $list
read_rtl -top pfu -parameter NUM_MAD=$num_mad $files

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# Clock gates of the RTL stay, also those that the constraints hold open.
set gates [get_cells -quiet -hierarchical *.u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

# SYNTHESIS
# Rewrites that the equivalence check cannot follow are left out. With them the whole design failed to prove
# equal to the RTL at the configuration handshake, though every unit proved alone.
set_thread_count $threads
synthesize -provable -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 200 -format end > $out/endpoints.txt
report_checks -path_count 40 > $out/paths.txt
report_cell_usage -flat > $out/cells.txt
report_check_types -violators > $out/electrical.txt
report_self_check > $out/self_check.txt
write_register_record $out/registers.tsv

# NETLIST
write_netlist $out/pfu.v
