# sgdma_top functional ECO of release 1.2: IDCODE version 2

source flow/sgdma_top/setup.tcl
source flow/lib/eco.tcl
set eco_out build/eco/$block
set tile_views build/eco/$tile/abstract
set reports $eco_out/reports
file mkdir $reports
read_db $out/final.odb

# Corners, with the tile's views after its own ECO, and release 1.1's extracted wires
define_corners SS TT FF
foreach corner {SS TT FF} {
    foreach lib [liberty_files $corner] {
        read_liberty -corner $corner $lib
    }
    foreach lib $sram_libs {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $tile_views/${tile}_$corner.lib
}
set_dont_use $dont_use_cells
set ::clock_tree_built 1
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
read_sdc constraints/$block/func.sdc
read_spef $out/final.spef
eco_record_start

set fillers {}
foreach vt $vt_flavours {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
eco_take_fillers
global_route -start_incremental

# The IDCODE capture
# Capture-DR with IDCODE selected loads the version field, bits 31 to 28, from 0x1 to 0x2.
# Bit 28 is now cleared and bit 29 set in that state, and every other state keeps the
# next-state logic of release 1.1.
set registers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(u_tap\.(state_q|ir_q|dr_shift_q)\[[0-9]+\])\$} [string map {\\ {}} [$inst getName]] -> name]} {
        dict set registers $name $inst
    }
}
proc register {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "no register $name in the database"
    }
    return [dict get $registers $name]
}

# Capture-DR is state 0x6 and IDCODE is instruction 0x1
set vt L
set state_capture_dr 6
set instruction_idcode 1
set pairs {}
for {set bit 0} {$bit < 4} {incr bit} {
    lappend pairs [register "u_tap.state_q\[$bit\]"] [expr {($state_capture_dr >> $bit) & 1}]
    lappend pairs [register "u_tap.ir_q\[$bit\]"] [expr {($instruction_idcode >> $bit) & 1}]
}
set bit28 [register "u_tap.dr_shift_q\[28\]"]
set bit29 [register "u_tap.dr_shift_q\[29\]"]
set place [eco_centre [list [$bit28 findITerm CLK] [$bit29 findITerm CLK]]]
set capture_idcode [eco_match eco_idcode_capture $pairs $vt $place]

set other [eco_net eco_idcode_other]
eco_put [eco_cell eco_idcode_other INVx1_ASAP7_75t_$vt [list Y $other A $capture_idcode]] $place
set next28 [eco_net eco_idcode_bit28]
set old28 [eco_take_data_pin $bit28 $next28]
eco_put [eco_cell eco_idcode_bit28 AND2x2_ASAP7_75t_$vt [list Y $next28 A $old28 B $other]] $place
set next29 [eco_net eco_idcode_bit29]
set old29 [eco_take_data_pin $bit29 $next29]
eco_put [eco_cell eco_idcode_bit29 OR2x2_ASAP7_75t_$vt [list Y $next29 A $old29 B $capture_idcode]] $place
puts "[llength $::eco_cells] cells added for the IDCODE"

# Placement of the new cells alone
eco_lock_start_cells
detailed_placement
check_placement -verbose
eco_unlock_start_cells

# Routing of the touched nets
eco_clear_wires
global_route -end_incremental
detailed_route -output_drc $reports/drc.rpt -verbose 1
drt::check_drc -output_file $reports/drc_check.rpt

# Fill
set removed [eco_restore_fillers $fillers ECO_FILLER_ $reports/removed_fillers.txt]
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
eco_summary $reports/eco_summary.txt $removed

# Database, DEF and netlist, then the extracted wires and the GDS with the tile's own
set out $eco_out
write_stage final
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
set cell_gds [lmap vt $vt_flavours { string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python flow/lib/stream_gds.py $out/final.def $out/final.gds --top $block \
    --tech $platform/KLayout/asap7.lyt --lef $tech_lef {*}$cell_lefs {*}$sram_lefs [file normalize $tile_views/$tile.lef] \
    --cells {*}$cell_gds [file normalize build/eco/$tile/final.gds] --black-boxes fakeram_* >@ stdout 2>@ stderr

