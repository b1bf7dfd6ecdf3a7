# Picture of a placed or routed DEF, for the README and the run records
# openroad -exit scripts/layout_picture.tcl with DEF, PNG and WIDTH in the environment

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
if {[info exists ::env(EXTRA_LEF)]} {
    foreach lef $::env(EXTRA_LEF) {
        read_lef $lef
    }
}
read_def $::env(DEF)

# Supply straps hide the cells, so the picture leaves out wires and shows cells and macros
save_image -width $::env(WIDTH) -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} -display_option {{Shape Types/Pins} false} $::env(PNG)
