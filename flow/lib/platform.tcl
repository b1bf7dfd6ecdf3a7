# ASAP7 cells, views and layer settings shared by both levels

set platform $::env(PLATFORM_DIR)

# Vt flavours, the first gives the flops and clock buffers
set vt_flavours {L R SL}
set vt_names {L LVT R RVT SL SLVT}

proc liberty_files {corner} {
    global platform vt_flavours vt_names
    set files {}
    foreach vt $vt_flavours {
        set name [dict get $vt_names $vt]
        lappend files \
            $platform/lib/NLDM/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib \
            $platform/lib/NLDM/asap7sc7p5t_INVBUF_${name}_${corner}_nldm_220122.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${name}_${corner}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_AO_${name}_${corner}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_OA_${name}_${corner}_nldm_211120.lib.gz
    }
    return $files
}

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt $vt_flavours { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set sram_lefs [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef]
set sram_libs [list $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram_256x64.lib]

# Barred cells
# The small xp and x1p cells crowd the pins, as in the platform's own list. DFFHQx4 and
# DFFLQx4 have no scan twin, DFFASRHQN has an asynchronous reset, and the scan flops and
# clock gates come only from the scan step and the RTL.
set first_vt [lindex $vt_flavours 0]
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* ICG*}
foreach vt [lrange $vt_flavours 1 end] {
    lappend dont_use_cells DFFHQN*_ASAP7_75t_$vt DFFLQN*_ASAP7_75t_$vt DHL*_ASAP7_75t_$vt DLL*_ASAP7_75t_$vt
}

# Cells that the flow places itself
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_$first_vt
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
# Rising-edge flops and their scan twins. The falling-edge flops (TDO) are on tck and stay plain.
set scan_flops {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set lockup_latch DLLx1_ASAP7_75t_$first_vt

proc read_platform_lefs {} {
    global tech_lef cell_lefs
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
}

proc read_platform_libs {corner} {
    global dont_use_cells
    foreach lib [liberty_files $corner] {
        read_liberty $lib
    }
    set_dont_use $dont_use_cells
}
