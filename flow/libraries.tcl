# SLOW CORNER VIEWS
set platform $::env(PLATFORM_DIR)
set libraries $platform/lib/NLDM

foreach vt {RVT LVT SLVT} {
  read_liberty $libraries/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $libraries/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $libraries/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libraries/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libraries/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# The macros come with a typical view only.
foreach macro {fakeram7_64x21 fakeram_256x128 fakeram7_64x256} {
  read_liberty $libraries/$macro.lib
}

set_thread_count $::env(THREADS)

# Scan twin of a plain flop, or an empty string
proc scan_twin {master_name} {
  if {[regsub {^DFFHQN(x[0-9])_} $master_name {SDFH\1_} twin]} {
    return $twin
  }
  return ""
}
