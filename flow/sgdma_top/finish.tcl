# sgdma_top fill and final views

source flow/sgdma_top/setup.tcl
read_db $out/eco.odb

# Fill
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

# GDS
# The tiles come from their own GDS. The SRAMs have no layout in the platform, so they
# stay empty cells that sign-off takes as black boxes at their LEF pins.
# The merge finds LEF and GDS files relative to the DEF's folder, so the tile's are given
# as full paths.
set cell_gds [lmap vt $vt_flavours { string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python flow/lib/stream_gds.py $out/final.def $out/final.gds --top $block \
    --tech $platform/KLayout/asap7.lyt --lef $tech_lef {*}$cell_lefs {*}$sram_lefs [file normalize $tile_views/$tile.lef] \
    --cells {*}$cell_gds [file normalize build/$tile/final.gds] --black-boxes fakeram_* >@ stdout 2>@ stderr
