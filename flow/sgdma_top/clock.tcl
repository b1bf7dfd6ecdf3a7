# sgdma_top clock tree and repair

source flow/sgdma_top/setup.tcl
read_db $out/placed.odb

# Clock arrival by kind of sink, at the slowest corner
proc report_clock_arrivals {file} {
    set table [open $file w]
    puts $table "sink\tkind\tarrival_ps"
    set groups {}
    foreach pin [get_pins -hierarchical -filter "is_clock == 1 && direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master] || [string match BUF* $master] || [string match INV* $master]} continue
        set kind [expr {[get_property [get_lib_cells -of_objects $cell] is_macro] ? $master : "register"}]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} continue
        puts $table [format "%s\t%s\t%.1f" [get_full_name $pin] $kind $arrival]
        dict lappend groups $kind $arrival
    }
    close $table
    dict for {kind arrivals} $groups {
        set sorted [lsort -real $arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts [format "clock arrival at %-16s %5d pins, %.1f to %.1f ps, mean %.1f ps" $kind [llength $arrivals] \
            [lindex $sorted 0] [lindex $sorted end] $mean]
    }
}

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
read_sdc constraints/$block/func.sdc
source $platform/setRC.tcl
set reports $out/reports/clock
file mkdir $reports
set block_db [ord::get_db_block]

# Clock buffer at a point of the core, driving a new net. A fixed one keeps its place
# through legalization. The net takes a name of its own, because parasitics readers take
# a node of a net that shares an instance's name for a pin of that instance.
proc add_clock_buffer {name master x y input_net {fixed 1}} {
    set block_db [ord::get_db_block]
    set inst [odb::dbInst_create $block_db [[ord::get_db] findMaster $master] $name]
    fix_instance_near $inst $x $y
    if {!$fixed} {
        $inst setPlacementStatus PLACED
    }
    [$inst findITerm A] connect $input_net
    set output_net [odb::dbNet_create $block_db ${name}_out]
    $output_net setSigType CLOCK
    [$inst findITerm Y] connect $output_net
    return $output_net
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Sinks of the main clock
# The tiles take their clock from a tree of their own, the top's registers from another.
# The SRAM clock pins leave the net here and join the register tree once it is built,
# because the tree builder would otherwise put them on the tiles' tree.
set block_db [ord::get_db_block]
set clock_net [[$block_db findBTerm clk] getNet]
set tile_clock_pins {}
set sram_clock_pins {}
set register_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    switch -glob [[[$iterm getInst] getMaster] getName] {
        sgdma_tile { lappend tile_clock_pins $iterm }
        fakeram_* { lappend sram_clock_pins $iterm }
        default { lappend register_clock_pins $iterm }
    }
}
puts "clk: [llength $tile_clock_pins] tiles, [llength $sram_clock_pins] SRAMs, [llength $register_clock_pins] registers"

# Trunk down the channel
# The clock enters on the north edge in the channel between tiles 1 and 2. A buffer in the
# strip by the pin drives the wire down the channel, where there are no rows, to a buffer
# on the spine's centre line below it, which feeds the roots of both trees at the
# midpoint of the tile clock pins. The channel wire is about 180 um of M7, and at the
# layer's own width its slew at the far end would be near 75 ps. It takes the 0.16 um
# width of the layer's width table, a fifth of the resistance.
foreach iterm $tile_clock_pins {
    set box [[$iterm getInst] getBBox]
    if {[[$iterm getInst] getOrient] eq "MX"} {
        set spine_low [microns [$box yMax]]
    } else {
        set spine_high [microns [$box yMin]]
    }
}
set centre [expr {($spine_low + $spine_high) / 2}]
set tile_pin_x {}
foreach iterm $tile_clock_pins {
    lassign [$iterm getAvgXY] found x y
    lappend tile_pin_x [microns $x]
}
set root_x [mean $tile_pin_x]
foreach iterm [concat $tile_clock_pins $register_clock_pins $sram_clock_pins] {
    $iterm disconnect
}
set clock_port [$block_db findBTerm clk]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set strip_y [expr {[microns [[$block_db getCoreArea] yMax]] - 0.5 * $strip_rows * [microns [[find_site $site] getHeight]]}]
set channel_net [add_clock_buffer clk_trunk_0 $trunk_buffer $pin_x $strip_y $clock_net]
set trunk_net [add_clock_buffer clk_trunk_1 $trunk_buffer $pin_x $centre $channel_net]
create_ndr -name clock_channel -width {M7 0.16} -spacing {M7 0.072}
assign_ndr -ndr clock_channel -net [$channel_net getName]
set tile_root_net [add_clock_buffer clk_tiles_root $trunk_buffer $root_x [expr {$centre + 1}] $trunk_net]
set register_root_net [add_clock_buffer clk_registers_root $trunk_buffer $root_x [expr {$centre - 1}] $trunk_net]
foreach iterm $tile_clock_pins {
    $iterm connect $tile_root_net
}
foreach iterm $register_clock_pins {
    $iterm connect $register_root_net
}
detailed_placement

# Clock wires
# The trees are sized with the values of their own layers rather than the platform's
# 51 ohm/um.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Trees below the two roots, and for pclk and tck
set_max_transition -clock_path 50 [get_clocks clk]
set tree_nets [list [$tile_root_net getName] [$register_root_net getName]]
foreach port {pclk tck} {
    lappend tree_nets [[[$block_db findBTerm $port] getNet] getName]
}
clock_tree_synthesis -buf_list $clock_buffers -clk_nets $tree_nets
report_cts -out_file $reports/cts.txt

# SRAMs on the register tree
# Each SRAM clock pin takes a buffer of its own beside the leaf buffer whose registers lie
# nearest it, on that leaf's input, so that it is clocked with those registers. The pin
# loads 25 fF, and hung on a BUFx4f leaf beside 19 flops it gave them a 75 ps slew at TT.
set sram_buffer BUFx12f_ASAP7_75t_SL
set index 0
foreach iterm $sram_clock_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    foreach candidate [$block_db getInsts] {
        if {![string match BUF*_ASAP7* [[$candidate getMaster] getName]]} continue
        set output [$candidate findITerm Y]
        set leaf [$output getNet]
        if {$leaf eq "NULL" || [$leaf getSigType] ne "CLOCK"} continue
        set drives_registers 0
        foreach sink [$leaf getITerms] {
            if {[$sink isInputSignal] && [[$sink getMTerm] getName] eq "CLK"} {
                set drives_registers 1
                break
            }
        }
        if {!$drives_registers} continue
        lassign [$output getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf of the register tree for [[$iterm getInst] getName]"
    }
    set parent [[$best findITerm A] getNet]
    set sram_net [add_clock_buffer clk_sram_$index $sram_buffer [microns $pin_x] [microns $pin_y] $parent 0]
    $iterm connect $sram_net
    puts [format "%s clock from clk_sram_%d beside %s, %.1f um away" [[$iterm getInst] getName] $index \
        [$best getName] [microns $best_distance]]
    incr index
}
detailed_placement

# Tiles against registers
# A tile's registers see the clock one tile insertion delay after its pin (the mean of
# the early and late tree paths in its slow view, for a 40 ps slew). Delay buffers go
# ahead of whichever root is early until the tiles' registers and the top's meet within
# half a buffer.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set view [open $tile_views/${tile}_SS.lib]
set tree_paths {}
foreach {match values} [regexp -all -inline {_clock_tree_path;cell_rise\(template_2\)\{values\("([^"]*)"} [string map {" " "" "\n" ""} [read $view]]] {
    lappend tree_paths [lindex [split $values ,] 4]
}
close $view
if {[llength $tree_paths] != 2} {
    error "expected an early and a late clock tree path in the tile's slow view, found [llength $tree_paths]"
}
set tile_insertion [mean $tree_paths]
set register_pins [lmap iterm $register_clock_pins { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
set tile_pins [lmap iterm $tile_clock_pins { get_pins [[$iterm getInst] getName]/clk }]
for {set step 0} {$step < 24} {incr step} {
    set registers [mean [lmap pin $register_pins { get_property $pin arrival_max_rise }]]
    set tiles [expr {[mean [lmap pin $tile_pins { get_property $pin arrival_max_rise }]] + $tile_insertion}]
    puts [format "clock at the registers %.1f ps, at the tiles' registers %.1f ps" $registers $tiles]
    if {abs($tiles - $registers) < $alignment_tolerance} break
    if {$tiles > $registers} {
        set root clk_registers_root
    } else {
        set root clk_tiles_root
    }
    set root_inst [$block_db findInst $root]
    set input [[$root_inst findITerm A] getNet]
    lassign [[$root_inst findITerm A] getAvgXY] found x y
    [$root_inst findITerm A] disconnect
    set delayed [add_clock_buffer clk_delay_$step $delay_buffer [microns $x] [microns $y] $input 0]
    [$root_inst findITerm A] connect $delayed
    detailed_placement
    estimate_parasitics -placement
}
foreach inst [$block_db getInsts] {
    if {[string match clk_trunk_* [$inst getName]] || [string match clk_*_root [$inst getName]]} {
        set pin [get_pins [$inst getName]/A]
        puts [format "%-20s at (%.1f, %.1f) um, clock arrival %.1f ps" [$inst getName] \
            {*}[lmap value [$inst getLocation] { microns $value }] [get_property $pin arrival_max_rise]]
    }
}
report_clock_arrivals $reports/arrivals.tsv

# Lockup latches at the scan outputs
# The latches open on the falling edge, which comes through the tree about 40 ps after
# the rising edge that the tree builder balances, and port skew counts their falling edge
# against the mean of the port registers' active edges. Each latch takes the clock from
# the net of the register tree within 100 um whose falling edge arrives nearest that mean,
# which is usually one level up from the leaves.
set port_mean [report_port_skew clk 33.3 $reports/port_skew_before.txt]
set half_period [expr {[get_property [get_clocks clk] period] / 2}]
set candidates {}
foreach inst [$block_db getInsts] {
    if {![string match BUF*_ASAP7* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set falls {}
    foreach sink [$net getITerms] {
        if {![$sink isInputSignal] || [string match scan_lockup_* [[$sink getInst] getName]]} continue
        set pin [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
        if {[lsearch -exact [lmap clock [get_property $pin clocks] { get_full_name $clock }] clk] < 0} continue
        set fall [get_property $pin arrival_max_fall]
        if {$fall ne ""} {
            lappend falls [expr {($fall - $half_period) / 1.05}]
        }
    }
    if {$falls ne ""} {
        dict set candidates [$net getName] [mean $falls]
    }
}
set lockups [lsearch -all -inline -glob [lmap inst [$block_db getInsts] { $inst getName }] scan_lockup_*]
foreach name $lockups {
    set inst [$block_db findInst $name]
    set clock_pin [$inst findITerm CLK]
    set old_net [$clock_pin getNet]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set best ""
    dict for {name latency} $candidates {
        lassign [[[$block_db findNet $name] getFirstOutput] getAvgXY] found x y
        if {abs($x - $pin_x) + abs($y - $pin_y) > [dbu 100]} continue
        set off [expr {abs($latency - $port_mean)}]
        if {$best eq "" || $off < $best_off} {
            set best $name
            set best_off $off
        }
    }
    if {$best eq ""} {
        error "no clock net within 100 um of [$inst getName]"
    }
    $clock_pin disconnect
    $clock_pin connect [$block_db findNet $best]
    puts [format "%s clock from %s, falling edge at %.1f ps against a port mean of %.1f ps" [$inst getName] $best \
        [dict get $candidates $best] $port_mean]
    set sinks 0
    foreach iterm [$old_net getITerms] {
        if {[$iterm isInputSignal]} {
            incr sinks
        }
    }
    if {$sinks == 0} {
        set buffer [[$old_net getFirstOutput] getInst]
        puts "removed [$buffer getName], left without sinks"
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $old_net
    }
}

# Leaves sized for their final load
# SRAM buffers and moved latches change the loads that the tree builder sized the leaves
# for.
size_clock_leaves $clock_buffers 50.0
detailed_placement
estimate_parasitics -placement
report_port_skew clk 33.3 $reports/port_skew.txt

# Port budgets follow the tree
read_sdc constraints/$block/func.sdc
estimate_parasitics -placement
foreach corner {SS FF} {
    report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1 -digits 1 > $reports/unrepaired_$corner.txt
}

# Repair at both corners
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
foreach corner {SS TT FF} {
    report_clock_latency -scenes $corner -digits 1 > $reports/latency_$corner.txt
}
foreach corner {SS FF} {
    report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1 -digits 1 > $reports/slack_$corner.txt
}
report_placed_timing $reports
report_clock_arrivals $reports/arrivals.tsv
report_port_skew clk 33.3 $reports/port_skew.txt

# Clock slews at every corner, against the 60 ps limit at TT set for this report only
report_clock_slews clk 60 {SS TT FF} $reports/clock_slews.txt
report_utilization $reports/utilization.txt
report_design_area > $reports/area.txt
write_stage clock
