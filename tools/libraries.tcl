# ASAP7 slow-corner Liberty: LVT first, so that it gives the units, then RVT, SLVT and the macros

set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs {}
foreach vt {LVT RVT SLVT} {
    lappend cell_libs \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}

set macros {fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256 fakeram7_64x21}
set macro_libs {}
foreach macro $macros {
    lappend macro_libs $lib_dir/$macro.lib
}
