# Procedures of the functional ECO stages on a routed database

# Nets whose pins the ECO changes, and the cells that it adds, by name
set ::eco_touched_nets {}
set ::eco_cells {}

proc eco_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no library has the cell $name"
    }
    return $master
}

proc eco_find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "the database has no instance $name"
    }
    return $inst
}

proc eco_touch {net} {
    set name [$net getName]
    if {[lsearch -exact $::eco_touched_nets $name] < 0} {
        lappend ::eco_touched_nets $name
    }
}

proc eco_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        error "the database already has a net $name"
    }
    set net [odb::dbNet_create $block $name]
    eco_touch $net
    return $net
}

# A new cell with its pins on nets, {pin net pin net ...}; the output pin comes first. Its
# name is that of its output net with _gate added, since a netlist reader refuses a cell
# and a net of one name.
proc eco_cell {name master_name connections} {
    set name ${name}_gate
    set block [ord::get_db_block]
    if {[$block findInst $name] ne "NULL"} {
        error "the database already has an instance $name"
    }
    set inst [odb::dbInst_create $block [eco_master $master_name] $name]
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "$master_name has no pin $pin"
        }
        $iterm connect $net
        eco_touch $net
    }
    lappend ::eco_cells $name
    return $inst
}

# The output pin of a register and whether it gives the stored value inverted, from the
# pin's function in the cell library
proc eco_register_output {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        set function [get_property [lindex [get_lib_pins */$master/$pin] 0] function]
        switch -- $function {
            IQ { return [list [$iterm getNet] 0] }
            IQN { return [list [$iterm getNet] 1] }
            default { error "[$inst getName]: output $pin has the function '$function'" }
        }
    }
    error "[$inst getName] has no output"
}

# Buffers and inverters pass a signal on unchanged or inverted
proc eco_repeater {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return ""
    }
    if {[regexp {^(BUF|HB)} [$master getName]]} {
        return buffer
    }
    if {[regexp {^INV} [$master getName]]} {
        return inverter
    }
    return ""
}

# The nets of a register output's repeater tree that feed logic, each with its logic
# input pins and whether it carries the register's value inverted. Scan inputs stay on
# the tree, so that scan keeps the register's own output.
proc eco_logic_leaves {net inverted} {
    set leaves {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} continue
        set kind [eco_repeater $inst]
        if {$kind eq ""} {
            lappend loads $iterm
            continue
        }
        set output ""
        foreach candidate [$inst getITerms] {
            if {[$candidate isOutputSignal]} {
                set output [$candidate getNet]
            }
        }
        if {$output eq "" || $output eq "NULL"} continue
        lappend leaves {*}[eco_logic_leaves $output [expr {$kind eq "inverter" ? !$inverted : $inverted}]]
    }
    if {[llength $loads]} {
        lappend leaves [list $net $inverted $loads]
    }
    return $leaves
}

# Move input pins to a new net
proc eco_move_loads {iterms net} {
    foreach iterm $iterms {
        eco_touch [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
    }
    eco_touch $net
}

# Centre of a list of pins, in dbu
proc eco_centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $iterms]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc eco_put {inst location} {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
}

# Every start cell with its cell and place, to hold the result to
proc eco_record_start {} {
    set ::eco_start {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::eco_start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}

# Filler cells come off the core before the new cells are placed. Their names, cells and
# places are kept, and each goes back unless a new cell covers it.
proc eco_take_fillers {} {
    set ::eco_fillers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
        lappend ::eco_fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
        odb::dbInst_destroy $inst
    }
    puts "[llength $::eco_fillers] filler cells taken off"
}

# Every start cell is held in place while the new ones are legalized
proc eco_lock_start_cells {} {
    set ::eco_start_status {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $::eco_cells [$inst getName]] >= 0} continue
        dict set ::eco_start_status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}

proc eco_unlock_start_cells {} {
    set block [ord::get_db_block]
    dict for {name status} $::eco_start_status {
        [$block findInst $name] setPlacementStatus $status
    }
}

# New cells that are not in the list of the ECO's own, such as repair buffers, join it
proc eco_collect_new_cells {} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $::eco_start_status $name] || [lsearch -exact $::eco_cells $name] >= 0} continue
        lappend ::eco_cells $name
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                eco_touch $net
            }
        }
    }
}

# Fillers that no new cell covers go back with their own names. Gaps that a removed filler
# leaves beside a new cell get new fillers with the prefix given.
proc eco_restore_fillers {filler_masters prefix file} {
    set block [ord::get_db_block]
    set covered {}
    foreach name $::eco_cells {
        set box [[$block findInst $name] getBBox]
        dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set removed {}
    foreach filler $::eco_fillers {
        lassign $filler name master x y orient status
        set width [[eco_master $master] getWidth]
        set overlap 0
        if {[dict exists $covered $y]} {
            foreach span [dict get $covered $y] {
                if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                    set overlap 1
                    break
                }
            }
        }
        if {$overlap} {
            lappend removed $name
            continue
        }
        set inst [odb::dbInst_create $block [eco_master $master] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
    }
    filler_placement -prefix $prefix $filler_masters
    set report [open $file w]
    puts $report [join [lsort -dictionary $removed] \n]
    close $report
    puts "[llength $removed] filler cells removed under new cells"
    return $removed
}

# The wires of every touched net go, so that the router draws them again
proc eco_clear_wires {} {
    set block [ord::get_db_block]
    foreach name $::eco_touched_nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# Cells added, removed, resized and moved against the start, and the nets touched, to a
# report. A start cell that is not a filler and has gone, changed or moved stops the stage.
proc eco_summary {file removed} {
    set block [ord::get_db_block]
    set gone {}
    set resized {}
    set moved {}
    dict for {name start} $::eco_start {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            if {[lsearch -exact $removed $name] < 0} {
                lappend gone $name
            }
            continue
        }
        lassign $start master x y orient
        if {[[$inst getMaster] getName] ne $master} {
            lappend resized "$name $master [[$inst getMaster] getName]"
        }
        if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
            lappend moved $name
        }
    }
    set fillers_added 0
    foreach inst [$block getInsts] {
        if {![dict exists $::eco_start [$inst getName]] && [[$inst getMaster] getType] eq "CORE_SPACER"} {
            incr fillers_added
        }
    }
    set report [open $file w]
    puts $report "cells_added [llength $::eco_cells]"
    puts $report "fillers_added $fillers_added"
    puts $report "fillers_removed [llength $removed]"
    puts $report "start_cells_removed [llength $gone]"
    puts $report "start_cells_resized [llength $resized]"
    puts $report "start_cells_moved [llength $moved]"
    puts $report "nets_touched [llength $::eco_touched_nets]"
    puts $report "\ncells added:"
    foreach name [lsort -dictionary $::eco_cells] {
        set inst [$block findInst $name]
        puts $report [format "  %-40s %-24s %.3f %.3f" $name [[$inst getMaster] getName] \
            [ord::dbu_to_microns [lindex [$inst getLocation] 0]] [ord::dbu_to_microns [lindex [$inst getLocation] 1]]]
    }
    foreach title {"start cells removed" "start cells resized" "start cells moved"} list [list $gone $resized $moved] {
        if {[llength $list]} {
            puts $report "\n$title:"
            foreach line $list {
                puts $report "  $line"
            }
        }
    }
    puts $report "\nnets touched:"
    foreach name [lsort -dictionary $::eco_touched_nets] {
        puts $report "  $name"
    }
    close $report
    puts [format "ECO: %d cells added, %d fillers removed and %d added, %d nets touched" \
        [llength $::eco_cells] [llength $removed] $fillers_added [llength $::eco_touched_nets]]
    if {[llength $gone] || [llength $resized] || [llength $moved]} {
        error "the ECO removed [llength $gone], resized [llength $resized] and moved [llength $moved] start cells"
    }
}

# A new net that is 1 while each register holds its bit, {inst bit inst bit ...}. Outputs
# that are 1 on a match meet in an AND gate, the others in a NOR gate.
proc eco_match {name pairs vt place} {
    set high {}
    set low {}
    foreach {inst value} $pairs {
        lassign [eco_register_output $inst] net inverted
        if {$value != $inverted} {
            lappend high $net
        } else {
            lappend low $net
        }
    }
    set pins {A B C D E}
    set terms {}
    if {[llength $high] > 5 || [llength $low] > 3} {
        error "$name: [llength $high] and [llength $low] inputs are more than the gates take"
    }
    if {[llength $high] == 1} {
        lappend terms [lindex $high 0]
    } elseif {[llength $high] > 1} {
        set net [eco_net ${name}_high]
        set size [expr {[llength $high] == 2 ? "x2" : "x1"}]
        set connections [list Y $net]
        foreach pin $pins input $high {
            if {$input ne ""} { lappend connections $pin $input }
        }
        eco_put [eco_cell ${name}_high AND[llength $high]${size}_ASAP7_75t_$vt $connections] $place
        lappend terms $net
    }
    if {[llength $low]} {
        set net [eco_net ${name}_low]
        if {[llength $low] == 1} {
            set connections [list Y $net A [lindex $low 0]]
            eco_put [eco_cell ${name}_low INVx1_ASAP7_75t_$vt $connections] $place
        } else {
            set connections [list Y $net]
            foreach pin $pins input $low {
                if {$input ne ""} { lappend connections $pin $input }
            }
            eco_put [eco_cell ${name}_low NOR[llength $low]x1_ASAP7_75t_$vt $connections] $place
        }
        lappend terms $net
    }
    if {[llength $terms] == 1} {
        return [lindex $terms 0]
    }
    set net [eco_net $name]
    eco_put [eco_cell $name AND2x2_ASAP7_75t_$vt [list Y $net A [lindex $terms 0] B [lindex $terms 1]]] $place
    return $net
}

# A register's D pin moves to a new net, and the old one feeds the new gate
proc eco_take_data_pin {inst net} {
    set pin [$inst findITerm D]
    set old [$pin getNet]
    eco_move_loads [list $pin] $net
    return $old
}
