# Liberty at the slow and fast corners, cell choice and wire estimates
set platform $::env(FLOW_HOME)/platforms/asap7
set liberty $platform/lib/NLDM
source $platform/liberty_suppressions.tcl

# corners
# The kit's cells come at SS (0.63 V, 100 C), TT and FF. The flow times SS
# and FF; a stage that also needs TT (flow/eco.tcl) names its corners in
# ::flow_corners before it sources this file. The SRAM macros have only a
# typical view, which every corner reads.
if {![info exists ::flow_corners]} {
    set ::flow_corners {ss SS ff FF}
}
define_corners {*}[dict keys $::flow_corners]
foreach {corner tag} $::flow_corners {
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

# hold buffers
# The platform bars every *xp* cell, the kit's delay cells HB1xp67 to
# HB4xp67 too, so hold repair strung BUFx2 cells: 5,478 of them in the
# clock tree stage of close-2's placement. With the delay cells free during
# that repair alone, the same stage on the same database inserted 2,466
# (all HB4xp67, which has BUFx2's pin shapes on seven sites in place of
# five), the design area fell from 19,287 to 19,140 um2, and the worst hold
# on placement parasitics went from -11.1 to -7.8 ps. The cells are freed
# around each repair_timing call, so that repair_design never sizes a net's
# driver into one.
proc with_delay_cells {script} {
    set cells [get_lib_cells {HB*xp67_ASAP7*}]
    unset_dont_use $cells
    set failed [catch {uplevel 1 $script} message options]
    set_dont_use $cells
    return -options $options $message
}

# wire estimates
source $platform/setRC.tcl
