set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl

# corners names the ones a session loads (ss, tt, ff)
define_corners {*}$corners
foreach corner $corners {
  set pvt [string toupper $corner]
  foreach vt {R L SL} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}VT_${pvt}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${pvt}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}VT_${pvt}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${pvt}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${pvt}_nldm_220123.lib
  }

  # the SRAMs have one typical view, which the constraints derate by 10%
  read_liberty -corner $corner $lib_dir/fakeram7_2048x39.lib
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}
