# STANDARD CELLS OF ONE CORNER
set library_corner [dict get {slow SS typical TT fast FF} $corner]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
      OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $library_dir/asap7sc7p5t_[format $family $vt $library_corner]
  }
}
