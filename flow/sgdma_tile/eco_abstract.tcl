# sgdma_tile views for the top after the functional ECO, one corner a session

source flow/sgdma_tile/setup.tcl
set out [expr {[info exists ::env(ECO_LAYOUT)] ? $::env(ECO_LAYOUT) : "build/eco/$block"}]
set corner $::env(CORNER)
read_db $out/final.odb
read_platform_libs $corner
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/abstract/$block.lef
}

# The model would count the tile pins' driving cell into every arc, so it is left out
set ::env(SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
read_spef $out/final.spef
read_sdc constraints/$block/func.sdc

# The SDC's output loads count only once the parasitics are read after them
read_spef $out/final.spef

write_timing_model -library_name ${block}_$corner $out/abstract/${block}_$corner.lib
