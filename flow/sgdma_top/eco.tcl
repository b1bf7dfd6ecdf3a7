# sgdma_top repair on the routed database

source flow/sgdma_top/setup.tcl
read_db $out/routed.odb

# Corners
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
set reports $out/reports/eco
file mkdir $reports

# Extracted wires of the routed database
read_sdc constraints/$block/func.sdc
read_spef $out/routed.spef
foreach corner {SS FF} {
    report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1 -digits 1 > $reports/before_$corner.txt
}

# Slew and load limits first. The SDC holds scan_en at 0, so timing leaves its buffer tree
# without slews, and sign-off found 33 scan-enable pins 2% over the flops' 320 ps limit.
# The tree is repaired with scan_en free. Then setup, then hold with a smaller margin than
# before routing, since the wires are now extracted. The changed nets are routed again
# around the unchanged ones.
# Both repairs keep 20 ps of setup in hand. Without it the hold buffers took the descriptor
# link inputs from +0.4 ps to -3.5 ps at the slow corner, while their hold at the fast
# corner was then 17 ps or more.
global_route -start_incremental

# Descriptor link capture clocks
# The descriptor link registers hang on some twenty leaves of the register tree, and their
# clock arrivals spread over about 35 ps at the slow corner. Both port budgets and port
# skew count from the mean arrival of all port registers, so a link register more than
# 8 ps from that mean takes its clock from a nearby link leaf within 4 ps of it. A leaf
# takes at most 3 more registers, since 8 more on a BUFx4f leaf gave 69 ps of slew at TT
# and put its registers 21 ps late.
set block_db [ord::get_db_block]
set link_registers {}
set link_leaves {}
foreach inst [$block_db getInsts] {
    if {![string match u_desc_link.input_data* [$inst getName]]} continue
    set arrival [clock_latency [get_pins [$inst getName]/CLK]]
    dict set link_registers [$inst getName] $arrival
    dict lappend link_leaves [[[$inst findITerm CLK] getNet] getName] $arrival
}
if {[dict size $link_leaves] == 0} {
    error "no clock leaf of the descriptor link registers"
}
set link_mean [report_port_skew clk 33.3 $reports/port_skew_before.txt]
set targets {}
dict for {leaf arrivals} $link_leaves {
    set arrival [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    puts [format "link leaf %s: %d registers at %.1f ps" $leaf [llength $arrivals] $arrival]
    if {abs($arrival - $link_mean) <= 4.0} {
        dict set targets $leaf 0
    }
}
puts [format "port registers: mean clock arrival %.1f ps, %d link leaves near it" $link_mean [dict size $targets]]
set moved 0
set touched {}
dict for {name arrival} $link_registers {
    if {abs($arrival - $link_mean) <= 8.0} continue
    set clock_pin [[$block_db findInst $name] findITerm CLK]
    set old_leaf [$clock_pin getNet]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set best ""
    dict for {leaf added} $targets {
        if {$added >= 3} continue
        lassign [[[$block_db findNet $leaf] getFirstOutput] getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq "" || $best eq [$old_leaf getName]} continue
    $clock_pin disconnect
    $clock_pin connect [$block_db findNet $best]
    dict incr targets $best
    lappend touched $old_leaf [$block_db findNet $best]
    incr moved
}
foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "$moved descriptor link registers moved"
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_pin_swap -setup_margin 20
repair_timing -hold -hold_margin 5 -setup_margin 20

detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $reports/drc.rpt -verbose 1
drt::check_drc -output_file $reports/drc_check.rpt

# Threshold swaps on the extracted wires
# The repairs above see the wires of the global route, which put some descriptor link
# inputs 10 to 20 ps better than extraction does. A last round swaps cells on the paths
# that come within 15 ps of missing to faster flavours of the same footprint, which needs
# no new routing. Sign-off reads the port paths (link inputs, memory feed-throughs into
# the tiles) up to 6 ps worse than this extraction: at a 12 ps margin it read +8.9 ps.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco.spef
read_spef $out/eco.spef

# Scan shift paths, on the extracted wires
# Sign-off checks hold into every scan input pin in the mission modes too. Link registers
# that took a clock from another leaf above can sit 40 ps after the register ahead of them
# in the chain, and their new leaf wires are known only once routed: such a shift path met
# hold by 8 ps at FF, after a pass on the global routes had put 2,241 hold buffers on shift
# paths. A shift path runs from a register's output straight to the next one's scan input,
# with hundreds of picoseconds of setup to spare, so these alone take a margin of 12 ps
# here, with every other hold check set aside for the repair, and are routed again. A
# margin of 15 ps took 2,218 buffers, and 12 ps took 309.
global_route -start_incremental
set shift_free_ends [concat [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input && lib_pin_name != SI"] \
    [get_pins -of_objects [all_registers -level_sensitive] -filter "direction == input"] \
    [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "direction == input"] [all_outputs]]
set_false_path -hold -from [all_inputs]
set_false_path -hold -to $shift_free_ends
repair_timing -hold -hold_margin 12 -setup_margin 20
# Reading the SDC again adds to the exceptions and keeps these, so they are taken back
unset_path_exceptions -hold -from [all_inputs]
unset_path_exceptions -hold -to $shift_free_ends
read_sdc constraints/$block/func.sdc
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $reports/drc_shift.rpt -verbose 1
drt::check_drc -output_file $reports/drc_check.rpt
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco.spef
read_spef $out/eco.spef
# The SDC again, so that its reference register for the port budgets is chosen on the
# extracted wires, as the final reports choose it
read_sdc constraints/$block/func.sdc
read_spef $out/eco.spef
repair_timing -setup -setup_margin 15 -sequence vt_swap -match_cell_footprint

# Port paths balanced between setup and hold
# The 5% derates on the top's clock latency narrow each port path's window from both sides,
# and sign-off reads the top's port paths differently from this session: on the layouts of
# 9441d3b it read a descriptor link input's setup 10.8 ps worse and its hold 4.6 ps better
# (+9.1 and +30.2 ps, against +19.9 and +25.6 here), and a memory feed-through's setup
# 8.3 ps worse. The repairs above fix one side at a time, and the threshold swaps at 15 ps
# left that link input under 10 ps at sign-off while it had hold to spare. Here each cell
# on a port's worst path takes the threshold flavour of its own footprint that most raises
# the lesser of its excess over port_setup_target at SS and port_hold_target at FF, until
# both are met; no new routing is needed.
proc port_window {port} {
    global port_setup_target port_hold_target
    if {[get_property $port direction] eq "input"} {
        set ends [list -from $port]
    } else {
        set ends [list -to $port]
    }
    set hold_path [lindex [find_timing_paths {*}$ends -path_delay min -scenes FF] 0]
    set setup_path [lindex [find_timing_paths {*}$ends -path_delay max -scenes SS] 0]
    if {$hold_path eq "" || $setup_path eq ""} {
        return {}
    }
    return [list [expr {[get_property $hold_path slack] - $port_hold_target}] \
        [expr {[get_property $setup_path slack] - $port_setup_target}] $hold_path $setup_path]
}
set balanced 0
foreach port [get_ports {desc_* sem_* mem_*}] {
    set window [port_window $port]
    if {$window eq ""} continue
    lassign $window hold setup
    set start [list $hold $setup]
    while {min($hold, $setup) < 0} {
        lassign [port_window $port] hold setup hold_path setup_path
        set path [expr {$hold < $setup ? $hold_path : $setup_path}]
        set best ""
        set best_score [expr {min($hold, $setup) + 0.05}]
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq ""} continue
            set master [get_property $cell ref_name]
            if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> kind]} continue
            if {[regexp {^(DFF|SDF|ICG|DLL|DHL)} $kind]} continue
            set name [get_full_name $cell]
            foreach vt {SL L R} {
                set candidate ${kind}_ASAP7_75t_$vt
                if {$candidate eq $master || [llength [get_lib_cells -quiet */$candidate]] == 0} continue
                replace_cell $name $candidate
                lassign [port_window $port] h s
                replace_cell $name $master
                if {min($h, $s) > $best_score} {
                    set best [list $name $candidate]
                    set best_score [expr {min($h, $s)}]
                }
            }
        }
        if {$best eq ""} break
        replace_cell {*}$best
        lassign [port_window $port] hold setup
        incr balanced
    }
    if {[list $hold $setup] ne $start} {
        puts [format "port %s: hold %+.1f -> %+.1f ps, setup %+.1f -> %+.1f ps against the targets" \
            [get_full_name $port] [lindex $start 0] $hold [lindex $start 1] $setup]
    }
}
puts "$balanced threshold swaps on port paths"
write_stage eco

# Extracted timing after the repair
read_sdc constraints/$block/func.sdc
read_spef $out/eco.spef
foreach corner {SS FF} {
    report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1 -digits 1 > $reports/slack_$corner.txt
    report_checks -path_delay max -scenes $corner -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/setup_paths_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 3 -digits 1 > $reports/hold_paths_$corner.txt
}
foreach corner {SS TT FF} {
    report_clock_latency -scenes $corner -digits 1 > $reports/latency_$corner.txt
}
report_tns -digits 1 > $reports/summary.txt
report_tns -min -digits 1 >> $reports/summary.txt
report_worst_slack -max -digits 1 >> $reports/summary.txt
report_worst_slack -min -digits 1 >> $reports/summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt
report_port_skew clk 33.3 $reports/port_skew.txt
report_clock_slews clk 60 {SS TT FF} $reports/clock_slews.txt
report_utilization $reports/utilization.txt
