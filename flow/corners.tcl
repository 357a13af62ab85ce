# Liberty at the slow and fast corners, cell choice and wire estimates
set platform $::env(FLOW_HOME)/platforms/asap7
set liberty $platform/lib/NLDM
source $platform/liberty_suppressions.tcl

# corners
# The kit's cells come at SS (0.63 V, 100 C) and FF. The SRAM macros have
# only a typical view, which both corners read.
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $liberty/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $liberty/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $liberty/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $liberty/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $liberty/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach macro {fakeram7_256x32 fakeram7_64x28} {
        read_liberty -corner $corner build/macros/$macro.lib
    }
}

# cell choice
# As in synthesis, minus the scan flops, which repair may size.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}]

# wire estimates
source $platform/setRC.tcl
