# sgdma_tile views for the top, one corner a session

source flow/sgdma_tile/setup.tcl
set corner $::env(CORNER)
read_db $out/placed.odb
read_platform_libs $corner

# The model would count the tile pins' driving cell into every arc, so it is left out
set ::env(SDC_NO_DRIVERS) 1
read_sdc constraints/$block/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${block}_$corner $out/abstract/${block}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/abstract/$block.lef
}
