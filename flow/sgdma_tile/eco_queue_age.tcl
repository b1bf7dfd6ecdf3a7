# sgdma_tile functional ECO of release 1.3: the queue age past the stamps' range

source flow/sgdma_tile/setup.tcl
source flow/lib/eco.tcl
source flow/lib/eco_cones.tcl
set start build/eco/$block
set eco_out build/eco2/$block
set reports $eco_out/reports
file mkdir $reports
read_db $start/final.odb

# Corners and release 1.2's extracted wires
define_corners SS TT FF
foreach corner {SS TT FF} {
    foreach lib [liberty_files $corner] {
        read_liberty -corner $corner $lib
    }
}
set_dont_use $dont_use_cells
set ::clock_tree_built 1
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock M4-M6
read_sdc constraints/$block/func.sdc
read_spef $start/final.spef
eco_record_start

set fillers {}
foreach vt $vt_flavours {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
eco_take_fillers
global_route -start_incremental

# The two word counts of each queue
# Their registers and logic are those of the patched RTL's synthesis, by name, and each
# register takes its clock from the nearest leaf of the queue's own registers.
set registers [eco_build_cones $::env(ECO_CONES) eco_age_]

# Head age of a word behind the head that has waited past the limit
# When a pop leaves such a word at the head, every bit of the head age is set. That is an
# OR on each D pin, whatever the gates in front of it.
set vt L
set index [eco_register_index]
proc register {name} {
    global index
    if {![dict exists $index $name]} {
        error "no register $name in the database"
    }
    return [dict get $index $name]
}
for {set bank 0} {$bank < 8} {incr bank} {
    set prefix eco_age_b$bank
    set queue "u_back.g_bank\[$bank\].u_queue"

    # none of count bits 4 to 1 set
    set pairs {}
    set clocks {}
    for {set bit 1} {$bit < 5} {incr bit} {
        set aged [register "$queue.aged_count\[$bit\]"]
        lappend pairs $aged 0
        lappend clocks [$aged findITerm CLK]
    }
    set young [eco_match ${prefix}_young $pairs $vt [eco_centre $clocks]]

    # pop and not young
    set pop [register "$queue.pop"]
    lassign [eco_read_net $pop "$queue.pop"] pop_net pop_inverted
    set place [eco_centre [list [$pop findITerm CLK]]]
    if {!$pop_inverted} {
        set net [eco_net ${prefix}_pop_low]
        eco_put [eco_cell ${prefix}_pop_low INVx1_ASAP7_75t_$vt [list Y $net A $pop_net]] $place
        set pop_net $net
    }
    set saturate [eco_net ${prefix}_saturate]
    eco_put [eco_cell ${prefix}_saturate NOR2x1_ASAP7_75t_$vt [list Y $saturate A $pop_net B $young]] $place

    for {set bit 0} {$bit < 8} {incr bit} {
        set age [register "$queue.head_age\[$bit\]"]
        set next [eco_net ${prefix}_head_age$bit]
        set old [eco_take_data_pin $age $next]
        eco_put [eco_cell ${prefix}_head_age$bit OR2x2_ASAP7_75t_$vt [list Y $next A $old B $saturate]] \
            [eco_centre [list [$age findITerm CLK]]]
    }
}
puts "[llength $::eco_cells] cells added for the queue age"

# Placement of the new cells alone
eco_lock_start_cells
detailed_placement
check_placement -verbose

# Slew, load, setup and hold repair of the new nets. Start cells, and start nets that the
# ECO leaves alone, are not touched. Setup keeps 40 ps in hand, since the routed new nets
# read up to 30 ps slower than these estimates in a first run.
estimate_parasitics -placement
foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::eco_start_status [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [[ord::get_db_block] getNets] {
    if {[lsearch -exact $::eco_touched_nets [$net getName]] < 0} {
        $net setDoNotTouch 1
    }
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 40 -skip_pin_swap
repair_timing -hold -hold_margin 10 -setup_margin 20
eco_prune_cells
eco_collect_new_cells
detailed_placement
check_placement -verbose
foreach inst [[ord::get_db_block] getInsts] {
    $inst setDoNotTouch 0
}
foreach net [[ord::get_db_block] getNets] {
    $net setDoNotTouch 0
}
eco_unlock_start_cells

# Routing of the touched nets
eco_route $reports 3
report_utilization $reports/utilization.txt

# Fill
set removed [eco_restore_fillers $fillers ECO_FILLER_ $reports/removed_fillers.txt]
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
eco_summary $reports/eco_summary.txt $removed
set file [open $reports/new_registers.txt w]
puts $file [join [lsort -dictionary $registers] \n]
close $file

# Database, DEF and netlist, then the extracted wires and the GDS
set out $eco_out
write_stage final
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
set cell_gds [lmap vt $vt_flavours { string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python flow/lib/stream_gds.py $out/final.def $out/final.gds --top $block \
    --tech $platform/KLayout/asap7.lyt --lef $tech_lef {*}$cell_lefs --cells {*}$cell_gds >@ stdout 2>@ stderr
