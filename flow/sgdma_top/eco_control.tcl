# sgdma_top functional ECO of release 1.3: test_mode into clk, the BIST done bit and the
# taken completions

source flow/sgdma_top/setup.tcl
source flow/lib/eco.tcl
source flow/lib/eco_cones.tcl
set start build/eco/$block
set eco_out build/eco2/$block
set tile_views build/eco2/$tile/abstract
set reports $eco_out/reports
file mkdir $reports
read_db $start/final.odb

# Corners, with the tile's views after its own ECO, and release 1.2's extracted wires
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
read_sdc constraints/$block/eco2/func.sdc
read_spef $start/final.spef
eco_record_start

set fillers {}
foreach vt $vt_flavours {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
eco_take_fillers
global_route -start_incremental

set vt L
proc register {name} {
    global index
    if {![dict exists $index $name]} {
        error "no register $name in the database"
    }
    return [dict get $index $name]
}

# test_mode into clk
# The synchronizer's two registers and their gates are those of the patched RTL's
# synthesis. Every pin that read the TAP's flop and leads to clk registers reads the
# synchronized copy instead, and the pins that lead to the TAP's own registers keep it.
set index [eco_register_index]
set tap_flop [register u_tap.test_mode_q]
lassign [eco_register_output $tap_flop] tap_net tap_inverted
set moves {}
set all_clk_loads {}
set east_loads {}
set kept 0
foreach leaf [eco_logic_leaves $tap_net $tap_inverted] {
    lassign $leaf net inverted loads
    set clk_loads {}
    foreach iterm $loads {
        set inst [$iterm getInst]
        set tap_ends {}
        set clk_ends {}
        dict for {name kind} [eco_fanout_ends $inst] {
            if {$kind eq "port" || [string match u_tap.* $name]} {
                lappend tap_ends $name
            } else {
                lappend clk_ends $name
            }
        }
        if {[llength $tap_ends] && [llength $clk_ends]} {
            error "[$inst getName] leads to [lindex $tap_ends 0] and to [lindex $clk_ends 0]"
        }
        if {[llength $clk_ends]} {
            lappend clk_loads $iterm
            if {[llength [lsearch -all -regexp $clk_ends {^u_(apb_bridge|reset)\.}]]} {
                lappend east_loads $iterm
            }
            puts "test_mode pin [$inst getName]/[[$iterm getMTerm] getName] leads to [llength $clk_ends] clk cells: [lrange $clk_ends 0 3]"
        } else {
            incr kept
        }
    }
    if {[llength $clk_loads]} {
        lappend moves $inverted $clk_loads
        lappend all_clk_loads {*}$clk_loads
    }
}
if {[llength $all_clk_loads] == 0 || $kept == 0} {
    error "test_mode: [llength $all_clk_loads] pins lead to clk and $kept to the TAP"
}

# The synchronizer feeds the memory BIST at the west end and the APB bridge and the reset
# block at the east end, 450 um apart, so it sits halfway between the two groups. Placed
# by the east group, its path to the BIST's hold register missed by 7.9 ps after routing,
# while the bridge's paths kept 120 ps. The crossing from the TAP's flop is bounded by one
# clk period.
set west_loads {}
foreach iterm $all_clk_loads {
    if {[lsearch -exact $east_loads $iterm] < 0} {
        lappend west_loads $iterm
    }
}
if {[llength $east_loads] == 0 || [llength $west_loads] == 0} {
    error "test_mode: [llength $east_loads] pins lead to the APB bridge or the reset block, [llength $west_loads] elsewhere"
}
lassign [eco_centre $east_loads] east_x east_y
lassign [eco_centre $west_loads] west_x west_y
set middle [list [expr {($east_x + $west_x) / 2}] [expr {($east_y + $west_y) / 2}]]
set registers [eco_build_cones $::env(ECO_CONES) eco_test_mode_ $middle]
set index [eco_register_index]
set synchronized [register u_test_mode_clk.stage2_q]
lassign [eco_register_output $synchronized] synchronized_net synchronized_inverted
set copies [dict create $synchronized_inverted $synchronized_net]
foreach {inverted clk_loads} $moves {
    if {![dict exists $copies $inverted]} {
        set copy [eco_net eco_test_mode_clk_[expr {$inverted ? "low" : "high"}]]
        eco_put [eco_cell [$copy getName] INVx2_ASAP7_75t_$vt [list Y $copy A $synchronized_net]] \
            [eco_centre [list [$synchronized findITerm CLK]]]
        dict set copies $inverted $copy
    }
    eco_move_loads $clk_loads [dict get $copies $inverted]
}
puts "[llength $all_clk_loads] test_mode pins moved to the synchronized copy, $kept left on the TAP's flop"

# APB acknowledge held while test_mode forces the request idle
# The clk half drops acknowledge when the synchronized request reads 0, and test_mode
# forces that. acknowledge now also stays while the synchronized test_mode is 1 and the
# bridge is out of reset, an OR on its D pin.
set acknowledge [register u_apb_bridge.acknowledge_q]
set place [eco_centre [list [$acknowledge findITerm CLK]]]
set keep [eco_match eco_acknowledge_keep [list $acknowledge 1 $synchronized 1 [register u_reset.bridge_reset_clk_q] 0] \
    $vt $place]
set next [eco_net eco_acknowledge_next]
set old [eco_take_data_pin $acknowledge $next]
eco_put [eco_cell eco_acknowledge_next OR2x2_ASAP7_75t_$vt [list Y $next A $old B $keep]] $place

# BIST request edge: the reference reads 1 while test_mode is 1
set previous [register u_mbist.request_previous_q]
set place [eco_centre [list [$previous findITerm CLK]]]
set test_mode_high [eco_match eco_previous_test_mode [list $synchronized 1] $vt $place]
set next [eco_net eco_previous_next]
set old [eco_take_data_pin $previous $next]
eco_put [eco_cell eco_previous_next OR2x2_ASAP7_75t_$vt [list Y $next A $old B $test_mode_high]] $place

# BIST done two cycles before busy falls
# done is set in the drain at count 6 as well as at its end, out of reset. DRAIN is state 3.
set done [register u_mbist.done_flag_q]
set place [eco_centre [list [$done findITerm CLK]]]
set state_count [eco_match eco_done_state [list [register u_mbist.state_q\[0\]] 1 [register u_mbist.state_q\[1\]] 1 \
    [register u_mbist.drain_count_q\[3\]] 0] $vt $place]
set count_reset [eco_match eco_done_count [list [register u_mbist.drain_count_q\[2\]] 1 \
    [register u_mbist.drain_count_q\[1\]] 1 [register u_mbist.drain_count_q\[0\]] 0 [register u_reset.clk_reset_q] 0] \
    $vt $place]
set early [eco_net eco_done_early]
eco_put [eco_cell eco_done_early AND2x2_ASAP7_75t_$vt [list Y $early A $state_count B $count_reset]] $place
set next [eco_net eco_done_next]
set old [eco_take_data_pin $done $next]
eco_put [eco_cell eco_done_next OR2x2_ASAP7_75t_$vt [list Y $next A $old B $early]] $place

# Completions counted as taken at the arbiter
# Dispatch's completed register of each tile loads what the arbiter's place_freed register
# of that tile loads, the grant out of reset, in place of the landing register. A gate
# that then drives nothing goes.
set dead {}
for {set number 0} {$number < 8} {incr number} {
    set completed [register u_dispatch.completed\[$number\]]
    set freed [register u_completion.place_freed\[$number\]]
    set taken [[$freed findITerm D] getNet]
    set old [eco_take_data_pin $completed $taken]
    set loads 0
    set driver ""
    foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } elseif {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$loads == 0 && $driver ne "" && ![regexp {^(DFF|SDF)} [[$driver getMaster] getName]]} {
        foreach iterm [$driver getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                eco_touch $net
            }
        }
        lappend dead [$driver getName]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
    }
}
puts "[llength $dead] gates that drove only the old completed inputs removed: $dead"
puts "[llength $::eco_cells] cells added"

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

# Fill
set removed [eco_restore_fillers $fillers ECO_FILLER_ $reports/removed_fillers.txt]
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
eco_summary $reports/eco_summary.txt [concat $removed $dead]
set file [open $reports/removed_gates.txt w]
puts $file [join [lsort -dictionary $dead] \n]
close $file
set file [open $reports/new_registers.txt w]
puts $file [join [lsort -dictionary $registers] \n]
close $file

# Database, DEF and netlist, then the extracted wires and the GDS with the tile's own
set out $eco_out
write_stage final
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
set cell_gds [lmap vt $vt_flavours { string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python flow/lib/stream_gds.py $out/final.def $out/final.gds --top $block \
    --tech $platform/KLayout/asap7.lyt --lef $tech_lef {*}$cell_lefs {*}$sram_lefs [file normalize $tile_views/$tile.lef] \
    --cells {*}$cell_gds [file normalize build/eco2/$tile/final.gds] --black-boxes fakeram_* >@ stdout 2>@ stderr
