# Hand-off views for one level at one corner, from the layouts after a functional ECO
# (LAYOUTS, build/eco for release 1.2): the timing view, and at the slow corner also the
# abstract and the SDC of each mode (from CONSTRAINTS, the level's own folder unless given)

set level $::env(LEVEL)
set corner $::env(CORNER)
source flow/$level/setup.tcl
set layouts [expr {[info exists ::env(LAYOUTS)] ? $::env(LAYOUTS) : "build/eco"}]
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints/$level"}]
set out $layouts/$level
set tile_views $layouts/sgdma_tile/abstract
set views build/handoff/$level
read_db $out/final.odb
if {$level eq "sgdma_top"} {
    read_top_views $corner
} else {
    read_platform_libs $corner
}
set ::clock_tree_built 1

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
    foreach sdc [glob $constraints/*.sdc] {
        read_sdc $sdc
        write_sdc -no_timestamp -digits 4 $views/[file rootname [file tail $sdc]].sdc
    }
}

# The model would count the pins' driving cell into every arc, so it is left out
set ::env(SDC_NO_DRIVERS) 1
read_spef $out/final.spef
read_sdc $constraints/func.sdc
read_spef $out/final.spef
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
