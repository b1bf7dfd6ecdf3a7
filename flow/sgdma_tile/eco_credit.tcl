# sgdma_tile functional ECO of release 1.2: a write credit that no write waits for

source flow/sgdma_tile/setup.tcl
source flow/lib/eco.tcl
set eco_out build/eco/$block
set reports $eco_out/reports
file mkdir $reports
read_db $out/final.odb

# Corners and release 1.1's extracted wires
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
read_spef $out/final.spef
eco_record_start

# Registers of the change, by their RTL names. The database keeps the brackets of a name
# escaped.
set registers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(u_back\.u_(credits|retire)\.(credit_pulse|credits|order_read|order_write)\[[0-9]+\])\$} \
            [string map {\\ {}} [$inst getName]] -> name]} {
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

set fillers {}
foreach vt $vt_flavours {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
eco_take_fillers
global_route -start_incremental

# The filter of each bank
# A registered credit pulse is kept unless the bank's write-order ring is empty, that is
# its read and write pointers are equal and its credit count is not 0. Every register
# gives its value at QN or Q, as its cell says, so each gate is chosen for the polarity
# of the pins it reads. The pulse reaches the ledger and retirement through a tree of
# buffers and inverters. Each branch of the tree that feeds logic gets its own gate next to
# that logic, so the comparison runs beside the pulse's long wire and not after it.
set bits 5
set vt L
for {set bank 0} {$bank < 8} {incr bank} {
    set prefix eco_stray_b$bank

    # pointers unequal
    set differ {}
    set differ_outputs {}
    for {set bit 0} {$bit < $bits} {incr bit} {
        set index [expr {$bank * $bits + $bit}]
        set read [register "u_back.u_retire.order_read\[$index\]"]
        set write [register "u_back.u_retire.order_write\[$index\]"]
        lassign [eco_register_output $read] read_net read_inverted
        lassign [eco_register_output $write] write_net write_inverted
        set kind [expr {$read_inverted == $write_inverted ? "XOR2x1" : "XNOR2x1"}]
        set net [eco_net ${prefix}_differ$bit]
        set gate [eco_cell ${prefix}_differ$bit ${kind}_ASAP7_75t_$vt [list Y $net A $read_net B $write_net]]
        eco_put $gate [eco_centre [list [$read findITerm CLK] [$write findITerm CLK]]]
        lappend differ $net
        lappend differ_outputs [$gate findITerm Y]
    }
    set unequal [eco_net ${prefix}_unequal]
    set gate [eco_cell ${prefix}_unequal OR5x1_ASAP7_75t_$vt [list Y $unequal A [lindex $differ 0] \
        B [lindex $differ 1] C [lindex $differ 2] D [lindex $differ 3] E [lindex $differ 4]]]
    eco_put $gate [eco_centre $differ_outputs]

    # count 0
    set zero_bits {}
    set count_clocks {}
    for {set bit 0} {$bit < $bits} {incr bit} {
        set count [register "u_back.u_credits.credits\[[expr {$bank * $bits + $bit}]\]"]
        lassign [eco_register_output $count] count_net count_inverted
        lappend count_clocks [$count findITerm CLK]
        if {$count_inverted} {
            lappend zero_bits $count_net
        } else {
            set net [eco_net ${prefix}_count_low$bit]
            set gate [eco_cell ${prefix}_count_low$bit INVx1_ASAP7_75t_$vt [list Y $net A $count_net]]
            eco_put $gate [eco_centre [list [$count findITerm CLK]]]
            lappend zero_bits $net
        }
    }
    set zero [eco_net ${prefix}_zero]
    set gate [eco_cell ${prefix}_zero AND5x1_ASAP7_75t_$vt [list Y $zero A [lindex $zero_bits 0] \
        B [lindex $zero_bits 1] C [lindex $zero_bits 2] D [lindex $zero_bits 3] E [lindex $zero_bits 4]]]
    eco_put $gate [eco_centre $count_clocks]

    # kept pulse on each branch
    set pulse [register "u_back.u_credits.credit_pulse\[$bank\]"]
    lassign [eco_register_output $pulse] pulse_net pulse_inverted
    set branch 0
    foreach leaf [eco_logic_leaves $pulse_net $pulse_inverted] {
        lassign $leaf net inverted loads
        set place [eco_centre $loads]
        set kept [eco_net ${prefix}_kept$branch]
        if {$inverted} {
            # not kept = not pulse, or neither unequal nor 0
            set empty [eco_net ${prefix}_empty$branch]
            eco_put [eco_cell ${prefix}_empty$branch NOR2x1_ASAP7_75t_$vt [list Y $empty A $unequal B $zero]] $place
            eco_put [eco_cell ${prefix}_kept$branch OR2x2_ASAP7_75t_$vt [list Y $kept A $net B $empty]] $place
        } else {
            # kept = pulse, and unequal or not 0
            eco_put [eco_cell ${prefix}_kept$branch OA21x2_ASAP7_75t_$vt [list Y $kept A1 $unequal A2 $zero B $net]] $place
        }
        eco_move_loads $loads $kept
        puts [format "bank %d branch %d: %s, %s, %d loads" $bank $branch [$net getName] \
            [expr {$inverted ? "inverted" : "true"}] [llength $loads]]
        incr branch
    }
}
puts "[llength $::eco_cells] cells added for the filter"

# Placement of the new cells alone
eco_lock_start_cells
detailed_placement
check_placement -verbose

# Slew and load repair of the new nets. Start cells, and start nets that the ECO leaves
# alone, are not touched.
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
repair_timing -setup -setup_margin 20 -skip_pin_swap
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
eco_clear_wires
global_route -end_incremental
detailed_route -output_drc $reports/drc.rpt -verbose 1
drt::check_drc -output_file $reports/drc_check.rpt
report_utilization $reports/utilization.txt

# Fill
set removed [eco_restore_fillers $fillers ECO_FILLER_ $reports/removed_fillers.txt]
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
eco_summary $reports/eco_summary.txt $removed

# Database, DEF and netlist, then the extracted wires and the GDS
set out $eco_out
write_stage final
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
set cell_gds [lmap vt $vt_flavours { string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python flow/lib/stream_gds.py $out/final.def $out/final.gds --top $block \
    --tech $platform/KLayout/asap7.lyt --lef $tech_lef {*}$cell_lefs --cells {*}$cell_gds >@ stdout 2>@ stderr

