# Procedures shared by the stages of both levels

proc microns {dbu} {
    ord::dbu_to_microns $dbu
}

proc dbu {microns} {
    ord::microns_to_dbu $microns
}

# Area in um2 of the standard cells, without taps and fill
proc standard_cell_area {} {
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE}} continue
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

# Area in um2 that the scan swap will add, from each flop's scan twin
proc scan_growth {pairs} {
    set db [ord::get_db]
    set growth 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_.*)$} [$master getName] -> base tail]} continue
        if {![dict exists $pairs $base]} continue
        set twin [$db findMaster [dict get $pairs $base]_$tail]
        set growth [expr {$growth + [microns [expr {[$twin getWidth] - [$master getWidth]}]] * [microns [$master getHeight]]}]
    }
    return $growth
}

# A site of the libraries by name
proc find_site {name} {
    foreach lib [[ord::get_db] getLibs] {
        set found [$lib findSite $name]
        if {$found ne "NULL"} {
            return $found
        }
    }
    error "no library has the site $name"
}

# Snap a length in um down to a whole number of steps
proc snap {length step} {
    expr {floor($length / $step + 1e-9) * $step}
}

# Free track positions in dbu of a layer along one stretch of a die edge. Tracks under
# supply wires of the layer are left out, so that pins keep clear of the grid.
proc free_edge_tracks {edge from to layer_name} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set across [expr {$edge in {north south}}]
    set tracks [expr {$across ? [$grid getGridX] : [$grid getGridY]}]
    set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]

    set blocked {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $layer} continue
                if {$across} {
                    lappend blocked [list [expr {[$box xMin] - $half}] [expr {[$box xMax] + $half}]]
                } else {
                    lappend blocked [list [expr {[$box yMin] - $half}] [expr {[$box yMax] + $half}]]
                }
            }
        }
    }

    set free {}
    foreach track $tracks {
        if {$track < [dbu $from] || $track > [dbu $to]} continue
        set clear 1
        foreach range $blocked {
            if {$track >= [lindex $range 0] && $track <= [lindex $range 1]} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend free $track
        }
    }
    return $free
}

# Spread ports in the order given over a stretch of one die edge, on free tracks
proc place_edge_pins {ports edge from to layer_name {length 0.192}} {
    set count [llength $ports]
    if {!$count} return
    set tracks [free_edge_tracks $edge $from $to $layer_name]
    if {[llength $tracks] < $count} {
        error "$count pins need more than the [llength $tracks] free $layer_name tracks on the $edge edge from $from to $to um"
    }
    set die [[ord::get_db_block] getDieArea]
    set width [microns [[[ord::get_db_tech] findLayer $layer_name] getWidth]]
    set inset [expr {$length / 2}]
    for {set index 0} {$index < $count} {incr index} {
        set pick [expr {$count == 1 ? [llength $tracks] / 2 : round(double($index) * ([llength $tracks] - 1) / ($count - 1))}]
        set track [microns [lindex $tracks $pick]]
        switch $edge {
            north { set location [list $track [expr {[microns [$die yMax]] - $inset}]]; set size [list $width $length] }
            south { set location [list $track [expr {[microns [$die yMin]] + $inset}]]; set size [list $width $length] }
            east { set location [list [expr {[microns [$die xMax]] - $inset}] $track]; set size [list $length $width] }
            west { set location [list [expr {[microns [$die xMin]] + $inset}] $track]; set size [list $length $width] }
        }
        place_pin -pin_name [lindex $ports $index] -layer $layer_name -location $location -pin_size $size
    }
}

# Names of the bits of a bus port, from its lowest bit up
proc port_bits {name {from 0} {to -1}} {
    set bits [lsort -dictionary [lmap port [get_ports -quiet "${name}\[*\]"] { get_name $port }]]
    if {![llength $bits]} {
        set bits [lmap port [get_ports $name] { get_name $port }]
    }
    if {$to < 0} {
        return $bits
    }
    set picked {}
    for {set bit $from} {$bit <= $to} {incr bit} {
        lappend picked "${name}\[$bit\]"
    }
    return $picked
}

# Fix an instance on the row and site nearest a point in um
proc fix_instance_near {inst x y} {
    set block [ord::get_db_block]
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[dbu $x] < [$box xMin] || [dbu $x] > [$box xMax]} continue
        set distance [expr {abs([$box yMin] - [dbu $y])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no row reaches x = $x um for [$inst getName]"
    }
    set site [[$best getSite] getWidth]
    set origin [[$best getBBox] xMin]
    set column [expr {$origin + (([dbu $x] - $origin) / $site) * $site}]
    $inst setOrient [$best getOrient]
    $inst setLocation $column [[$best getBBox] yMin]
    $inst setPlacementStatus FIRM
}

# The cells on the paths between some ports and their first registers, the registers
# included, as database instances
proc port_cells {ports} {
    set cells {}
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            lappend cells {*}[get_fanout -from $port -only_cells]
        } else {
            lappend cells {*}[get_fanin -to $port -only_cells]
        }
    }
    set block [ord::get_db_block]
    set insts {}
    foreach cell [lsort -unique $cells] {
        if {[get_name $cell] eq ""} continue
        set inst [$block findInst [get_full_name $cell]]
        if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
            lappend insts $inst
        }
    }
    return $insts
}

proc instance_area {insts} {
    set area 0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

# Keep instances inside a box of the core, {x0 y0 x1 y1} in um
proc keep_in_region {name insts box} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    odb::dbBox_create $region {*}[lmap value $box { dbu $value }]
    foreach inst $insts {
        if {[$inst getRegion] eq "NULL"} {
            $region addInst $inst
        }
    }
    puts [format "%s: %d instances, %.1f um2, in %s um" $name [llength $insts] [instance_area $insts] $box]
}

# The database, DEF and netlist of a stage
proc write_stage {name} {
    global out
    write_db $out/$name.odb
    write_def $out/$name.def
    write_verilog $out/$name.v
}

# Placed timing at the slow corner, by path group, with the worst paths
proc report_placed_timing {folder} {
    file mkdir $folder
    group_path -name input_to_register -from [all_inputs]
    group_path -name register_to_output -to [all_outputs]
    group_path -name input_to_output -from [all_inputs] -to [all_outputs]

    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $folder/setup_paths.txt
    report_checks -path_delay min -group_path_count 3 -digits 1 > $folder/hold_paths.txt
    report_tns -digits 1 > $folder/summary.txt
    report_wns -digits 1 >> $folder/summary.txt
    report_worst_slack -max -digits 1 >> $folder/summary.txt
    report_worst_slack -min -digits 1 >> $folder/summary.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/limits.txt

    # Worst paths of each group as a table: slack, logic levels, start and end
    set table [open $folder/worst_paths.tsv w]
    puts $table "group\tslack_ps\tlevels\tstartpoint\tendpoint"
    foreach group [sta::path_group_names] {
        if {$group in {unconstrained}} continue
        foreach end [find_timing_paths -path_group [list $group] -group_path_count 20 -path_delay max -sort_by_slack] {
            set start [$end startpoint]
            set cells {}
            set seen 0
            foreach pin [lreverse [[$end path] pins]] {
                if {$pin eq $start} {
                    set seen 1
                }
                if {!$seen || [$pin is_top_level_port]} continue
                set owner [$pin instance]
                if {[lsearch -exact $cells $owner] < 0} {
                    lappend cells $owner
                }
            }
            set levels [expr {max(0, [llength $cells] - ([$start is_top_level_port] ? 1 : 2))}]
            puts $table [format "%s\t%.1f\t%d\t%s\t%s" $group [sta::time_sta_ui [$end slack]] $levels \
                [get_full_name $start] [get_full_name [$end pin]]]
        }
    }
    close $table
}

# Utilization of the core by cells, taps and macros
proc report_utilization {file} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set cells 0
    set taps 0
    set macros 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set taps [expr {$taps + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    set report [open $file w]
    puts $report [format "core_area_um2 %.1f" $core_area]
    puts $report [format "cell_area_um2 %.1f" $cells]
    puts $report [format "tap_area_um2 %.1f" $taps]
    puts $report [format "macro_area_um2 %.1f" $macros]
    puts $report [format "utilization_pct %.2f" [expr {100 * ($cells + $taps + $macros) / $core_area}]]
    close $report
}

# The flow's settings that the floorplan check holds to the targets, as JSON
proc write_settings {file names} {
    set lines {}
    foreach name $names {
        upvar #0 $name value
        if {[string is double -strict $value]} {
            lappend lines "  \"$name\": $value"
        } else {
            lappend lines "  \"$name\": \"[string map {\\ \\\\ \" \\\"} $value]\""
        }
    }
    set json [open $file w]
    puts $json "\{\n[join $lines ",\n"]\n\}"
    close $json
}

# Clock pins of the registers that a port of the design reaches or is reached from,
# clocked by one clock. Macro pins are no registers, so the memory feed-throughs into the
# tiles add none. Ports held constant in the mode (scan_en) are left out.
proc port_register_clock_pins {clock constants} {
    set skip [concat $constants [lmap object [all_clocks] { get_full_name [get_property $object sources] }]]
    set inputs {}
    foreach port [all_inputs] {
        if {[lsearch -exact $skip [get_full_name $port]] < 0} {
            lappend inputs $port
        }
    }
    set cells {}
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        set name [get_full_name $pin]
        if {[string first / $name] < 0} continue
        lappend cells [string range $name 0 [expr {[string last / $name] - 1}]]
    }
    set found {}
    foreach name [lsort -unique $cells] {
        set cell [get_cells $name]
        if {[get_property [get_lib_cells -of_objects $cell] is_macro]} continue
        foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1 && direction == input"] {
            lappend found [get_full_name $clock_pin]
        }
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
        set name [get_full_name $pin]
        if {[string first / $name] < 0} continue
        set cell [get_cells [string range $name 0 [expr {[string last / $name] - 1}]]]
        if {[get_property [get_lib_cells -of_objects $cell] is_macro]} continue
        lappend found $name
    }
    set pins {}
    foreach name [lsort -unique $found] {
        set pin [get_pins $name]
        if {[lsearch -exact [lmap object [get_property $pin clocks] { get_full_name $object }] $clock] >= 0} {
            lappend pins $pin
        }
    }
    return $pins
}

# Clock latency in ps of a register's active edge at the slow corner, midway between
# early and late, as port skew counts it. Latches that open on a low clock and flops on
# the falling edge take the falling edge, which reaches them about 40 ps later than the
# rising edge that the tree builder balances.
proc clock_latency {pin} {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match DLL* $master] || [string match DFFL* $master]} {
        set period [get_property [lindex [get_property $pin clocks] 0] period]
        set late [expr {[get_property $pin arrival_max_fall] - $period / 2}]
    } else {
        set late [get_property $pin arrival_max_rise]
    }
    expr {$late / 1.05}
}

# Port registers against their mean clock latency, as the port skew limit counts them;
# returns the mean in ps
proc report_port_skew {clock limit file {constants scan_en}} {
    set pins [port_register_clock_pins $clock $constants]
    if {$pins eq ""} {
        error "no port registers on $clock"
    }
    set latencies [lmap pin $pins { clock_latency $pin }]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / double([llength $latencies])}]
    set rows {}
    foreach pin $pins latency $latencies {
        lappend rows [list [expr {abs($latency - $mean)}] $latency [get_full_name $pin]]
    }
    set rows [lsort -real -decreasing -index 0 $rows]
    set over 0
    foreach row $rows {
        if {[lindex $row 0] > $limit} {
            incr over
        }
    }
    set report [open $file w]
    puts $report [format "%s: %d port registers, mean clock latency %.1f ps, worst %.1f ps off (limit %.1f), %d over" \
        $clock [llength $pins] $mean [lindex $rows 0 0] $limit $over]
    foreach row [lrange $rows 0 19] {
        puts $report [format "%8.1f %8.1f  %s" [lindex $row 0] [lindex $row 1] [lindex $row 2]]
    }
    close $report
    puts [format "port skew on %s: %d port registers, mean %.1f ps, worst %.1f ps off at %s" \
        $clock [llength $pins] $mean [lindex $rows 0 0] [lindex $rows 0 2]]
    return $mean
}

# Clock pin slews at every corner against a limit for this report only
proc report_clock_slews {clock limit corners file} {
    set_max_transition -clock_path $limit [get_clocks $clock]
    close [open $file w]
    foreach corner $corners {
        report_check_types -max_slew -scenes $corner -max_count 5 -digits 1 >> $file
    }
}

# A clock buffer whose sinks see more than a slew limit at the slow corner takes the next
# larger buffer of the list, round by round
proc size_clock_leaves {buffers limit} {
    set block [ord::get_db_block]
    for {set round 0} {$round < 4} {incr round} {
        estimate_parasitics -placement
        set resized 0
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            set size [lsearch -exact $buffers $master]
            if {$size < 0 || $size == [llength $buffers] - 1} continue
            set leaf [[$inst findITerm Y] getNet]
            if {$leaf eq "NULL" || [$leaf getSigType] ne "CLOCK"} continue
            set worst 0
            foreach sink [$leaf getITerms] {
                if {![$sink isInputSignal]} continue
                set slew [get_property [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]] slew_max]
                set worst [expr {max($worst, $slew)}]
            }
            if {$worst > $limit} {
                replace_cell [$inst getName] [lindex $buffers [expr {$size + 1}]]
                puts [format "%s from %s to %s, %.1f ps at its sinks" [$inst getName] $master \
                    [lindex $buffers [expr {$size + 1}]] $worst]
                incr resized
            }
        }
        if {$resized == 0} break
    }
}
