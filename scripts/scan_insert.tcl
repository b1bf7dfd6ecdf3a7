# Scan insertion on the layout database

# The input port or the instance that drives a net: {port NAME}, {inst INST} or {none}
proc scan_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list inst [$iterm getInst]]
        }
    }
    return none
}

# The port and net that clock a pin, through buffers, inverters and clock gates, and
# how many gates lie on the way: {root_port clock_net gates}
proc scan_clock_of {iterm} {
    set net [$iterm getNet]
    set clock_net $net
    set gated 0
    while {$net ne "NULL"} {
        lassign [scan_driver $net] kind inst
        if {$kind eq "port"} {
            return [list $inst $clock_net $gated]
        }
        if {$kind eq "none"} break
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            incr gated
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return [list "" $clock_net $gated]
}

# The port or instance that drives a net, through buffers and inverters
proc scan_source_of {net} {
    while {$net ne "NULL"} {
        lassign [scan_driver $net] kind inst
        if {$kind ne "inst" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            return [list $kind $inst]
        }
        set net [[$inst findITerm A] getNet]
    }
    return none
}

proc scan_is_flop {inst} {
    regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

# Swap the flops clocked from the scan clock for their scan twins. Synchronizer first stages
# stay plain: a chain through one would hand that stage a second reader, so the crossing
# check no longer sees a synchronizer. The scan enable reaches every SE pin.
proc scan_swap {pairs clock_port enable_port skip_ports report} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    set kept {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_.*)$} [$master getName] -> base tail]} continue
        if {![dict exists $pairs $base]} continue
        set name [$inst getName]
        lassign [scan_clock_of [$inst findITerm CLK]] root
        if {$root ne $clock_port} {
            lappend kept "$name\tclocked from [expr {$root eq {} ? {no port} : $root}]"
            continue
        }
        lassign [scan_source_of [[$inst findITerm D] getNet]] kind source
        if {$kind eq "port" && $source in $skip_ports} {
            lappend kept "$name\tfirst stage after $source"
            continue
        }
        if {$kind eq "inst" && [scan_is_flop $source]} {
            lassign [scan_clock_of [$source findITerm CLK]] source_root
            if {$source_root ne $clock_port} {
                lappend kept "$name\tfirst stage after [$source getName]"
                continue
            }
        }

        set twin [$db findMaster [dict get $pairs $base]_$tail]
        set scan [odb::dbInst_create $block $twin ${name}__scan]
        foreach pin {D CLK QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        set region [$inst getRegion]
        if {$region ne "NULL"} {
            $region addInst $scan
        }
        odb::dbInst_destroy $inst
        $scan rename $name
        incr swapped
    }
    set file [open $report w]
    puts $file "swapped $swapped"
    puts $file "kept [llength $kept]"
    foreach line $kept {
        puts $file $line
    }
    close $file
    return $swapped
}

# The net on an output pin, made if the pin has none
proc scan_output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__$pin"]
        $iterm connect $net
    }
    return $net
}

# Free the net of an output port from the tie cells or constants that drive it
proc scan_free_output {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
        return $net
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match TIE* [[$inst getMaster] getName]]} {
            error "$port is driven by [$inst getName], not by a tie cell"
        }
        $iterm disconnect
        set used 0
        foreach other [$inst getITerms] {
            if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
        }
    }
    foreach iterm [$net getITerms] {
        $iterm disconnect
    }
    return $net
}

# A lockup latch after a chain element, open while its clock is low, so that the next
# element sees the data half a cycle later. It goes where the half cycle starts, by the
# next element or the output pin, so that the wire from the element before it gets the
# full cycle.
proc scan_lockup {name after_net clock_net x y} {
    set block [ord::get_db_block]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::lockup_latch] $name]
    [$latch findITerm D] connect $after_net
    [$latch findITerm CLK] connect $clock_net
    set out [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $out
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    return $out
}

# The centre of a port's pin in dbu, moved inside the core
proc scan_pin_place {port} {
    set block [ord::get_db_block]
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
    return [list $x $y]
}

# Stitch every scan flop into chains by location. The flops are cut into strips across the
# sweep, one a chain with equal counts. Each chain runs out along the first half of its
# strip and back along the second, so it starts and ends at the edge with the scan pins.
# The flops behind a second clock gate (the queue slots) are taken as one group for each
# gate, placed across the sweep at their mean, so that a group is split only where a strip
# or a half ends. The out leg takes the ungated flops, then the root-gated ones, then the
# groups one after another; the back leg the reverse, so that every chain ends on the
# ungated clock. The lockup latches sit at clock changes and at the chain's end.
proc scan_stitch {chains inputs outputs sweep report} {
    set block [ord::get_db_block]

    # along: the way a chain runs out; across: the way strips are cut
    switch $sweep {
        north { set across 1; set along 2 }
        east { set across 2; set along 1 }
        default { error "sweep must be north or east" }
    }

    # flop records: {inst x y clock_net class group_along order}, where a group's flops are
    # ordered across the sweep, since the strips that hold them lie that way
    set singles {}
    set groups [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set location [$inst getLocation]
        lassign $location x y
        lassign [scan_clock_of [$inst findITerm CLK]] root clock_net gates
        set order [lindex $location [expr {$gates >= 2 ? $across - 1 : $along - 1}]]
        set record [list $inst $x $y [$clock_net getName] [expr {min($gates, 2)}] 0 $order]
        if {$gates >= 2} {
            dict lappend groups [$clock_net getName] $record
        } else {
            lappend singles $record
        }
    }

    # items across the sweep, a group at its mean
    set items {}
    foreach record $singles {
        lappend items [list [lindex $record $across] [list $record]]
    }
    dict for {name members} $groups {
        set sum_across 0
        set sum_along 0
        foreach record $members {
            incr sum_across [lindex $record $across]
            incr sum_along [lindex $record $along]
        }
        set mean_along [expr {$sum_along / [llength $members]}]
        set members [lmap record $members { lreplace $record 5 5 $mean_along }]
        lappend items [list [expr {$sum_across / [llength $members]}] [lsort -integer -index $across $members]]
    }
    set flops {}
    foreach item [lsort -integer -index 0 $items] {
        lappend flops {*}[lindex $item 1]
    }
    set count [llength $flops]
    if {$count < $chains} {
        error "$count scan flops for $chains chains"
    }

    set file [open $report w]
    puts $file "# chain\tinput\toutput\tlength\tlockups"
    set details {}
    set lockups 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set strip [lrange $flops $first $last]
        set half [expr {[llength $strip] / 2}]
        set out_leg [lsort -integer -index 6 [lrange $strip 0 [expr {$half - 1}]]]
        set out_leg [lsort -integer -index 5 $out_leg]
        set out_leg [lsort -integer -index 4 $out_leg]
        set back_leg [lsort -decreasing -integer -index 6 [lrange $strip $half end]]
        set back_leg [lsort -decreasing -integer -index 5 $back_leg]
        set back_leg [lsort -decreasing -integer -index 4 $back_leg]
        set order [concat $out_leg $back_leg]

        set in_port "${inputs}\[$chain\]"
        set out_port "${outputs}\[$chain\]"
        set in_bterm [$block findBTerm $in_port]
        if {$in_bterm eq "NULL"} { error "no port $in_port" }
        set net [$in_bterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $in_port]
            $in_bterm connect $net
        }
        set previous_clock ""
        set previous ""
        set chain_lockups 0
        lappend details "chain $chain $in_port"
        foreach flop $order {
            lassign $flop inst x y clock_name
            if {$previous ne "" && $clock_name ne $previous_clock} {
                set name "scan_lockup_${chain}_$chain_lockups"
                set net [scan_lockup $name $net [[$previous findITerm CLK] getNet] $x $y]
                lappend details "  lockup $name $previous_clock"
                incr chain_lockups
            }
            [$inst findITerm SI] connect $net
            lappend details "  [$inst getName] $clock_name"
            set net [scan_output_net $inst QN]
            set previous $inst
            set previous_clock $clock_name
        }
        set name "scan_lockup_${chain}_$chain_lockups"
        set end [scan_free_output $out_port]
        set latch_out [scan_lockup $name $net [[$previous findITerm CLK] getNet] {*}[scan_pin_place $out_port]]
        set latch [$block findInst $name]
        [$latch findITerm Q] disconnect
        odb::dbNet_destroy $latch_out
        [$latch findITerm Q] connect $end
        lappend details "  lockup $name $previous_clock" "  $out_port"
        incr chain_lockups
        incr lockups $chain_lockups
        puts $file [format "%d\t%s\t%s\t%d\t%d" $chain $in_port $out_port [llength $order] $chain_lockups]
    }
    puts $file ""
    puts $file [join $details "\n"]
    close $file
    return $lockups
}

# At the top, each tile chain runs from its input port through the tiles as the RTL joins
# them; the last tile's scan output then drives the output port in place of its tie cell.
proc scan_join_tiles {inputs outputs chains master report} {
    set block [ord::get_db_block]
    set file [open $report w]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set net [[$block findBTerm "${inputs}\[$chain\]"] getNet]
        set passed {}
        set last ""
        while {$net ne "NULL"} {
            set next ""
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] getName] eq $master && [[$iterm getMTerm] getName] eq "scan_in\[$chain\]"} {
                    set next $inst
                }
            }
            if {$next eq "" || $next in $passed} break
            lappend passed $next
            set last $next
            set net [[$next findITerm "scan_out\[$chain\]"] getNet]
        }
        if {$last eq ""} {
            error "${inputs}\[$chain\] reaches no tile"
        }
        set end [scan_free_output "${outputs}\[$chain\]"]
        set iterm [$last findITerm "scan_out\[$chain\]"]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $end
        puts $file "$chain\t[join [lmap inst $passed { $inst getName }] { }]"
    }
    close $file
}
