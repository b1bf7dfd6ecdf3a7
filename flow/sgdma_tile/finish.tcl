# sgdma_tile fill and final views

source flow/sgdma_tile/setup.tcl
read_db $out/eco.odb

# Fill
# Only the plain fillers go in, since they draw nothing but the rails. The decap cells
# hold M1 shapes of their own, which could come too close to the router's pin patches.
# Each gap takes the threshold flavour of its neighbours, so every flavour is offered.
set fillers {}
foreach vt $vt_flavours {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# The database, DEF and netlist go out ahead of extraction, which drops the router's patches
write_stage final

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef

# GDS, from the final DEF and the cells' own layouts
set cell_gds [lmap vt $vt_flavours { string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python flow/lib/stream_gds.py $out/final.def $out/final.gds --top $block \
    --tech $platform/KLayout/asap7.lyt --lef $tech_lef {*}$cell_lefs --cells {*}$cell_gds >@ stdout 2>@ stderr
