# SLOW AND FAST CORNERS
# Setup is repaired at SS and hold at both corners, as sign-off times them. The macros have a
# typical view only, which serves both.
set platform $::env(PLATFORM_DIR)
set libraries $platform/lib/NLDM

define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $libraries/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    read_liberty -corner $corner $libraries/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $libraries/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $libraries/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $libraries/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  }
  foreach macro {fakeram7_64x21 fakeram_256x128 fakeram7_64x256} {
    read_liberty -corner $corner $libraries/$macro.lib
  }
}

set_thread_count $::env(THREADS)
