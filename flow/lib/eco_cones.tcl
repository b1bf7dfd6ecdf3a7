# New registers of a patched RTL and their logic cones, built in a routed database from
# the lists that flow/lib/eco_cones.py writes. Needs the procedures of flow/lib/eco.tcl.

# A netlist name as the database keeps it
proc eco_db_name {name} {
    string map {[ \\[ ] \\]} $name
}

# Registers of the database by RTL name, without the suffix that synthesis gives the cell
proc eco_register_index {} {
    set index {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        dict set index [lindex [split $name \$] 0] $inst
    }
    return $index
}

# The function of an output pin of a kit cell: IQ, IQN or a plain output
proc eco_pin_function {master pin} {
    set lib_pin [lindex [get_lib_pins -quiet */$master/$pin] 0]
    if {$lib_pin eq ""} {
        return ""
    }
    return [get_property $lib_pin function]
}

# The net on which the new logic reads a register, and whether it carries the register's
# value inverted, or the register's own output if the logic does not read it
proc eco_read_net {inst key} {
    if {[dict exists $::eco_leaf_copies $key]} {
        return [dict get $::eco_leaf_copies $key]
    }
    return [eco_register_output $inst]
}

# Pins of placed cells on the signal nets of a cell
proc eco_placed_neighbours {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst && [[$other getInst] getPlacementStatus] ne "NONE"} {
                lappend pins $other
            }
        }
    }
    return $pins
}

# The leaf net of a register's repeater tree nearest a place, and whether it carries the
# register's value inverted
proc eco_nearest_leaf {inst place} {
    lassign [eco_register_output $inst] net inverted
    set best [list $net $inverted]
    set best_distance ""
    lassign $place x y
    foreach leaf [eco_logic_leaves $net $inverted] {
        lassign $leaf leaf_net leaf_inverted loads
        lassign [eco_centre $loads] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best [list $leaf_net $leaf_inverted]
            set best_distance $distance
        }
    }
    return $best
}

# Build the cones, one set for each module of new registers. New nets and gates take the
# prefix, and registers that have no other register of their module on their clock go to
# the anchor given. Returns the new registers.
proc eco_build_cones {file prefix {anchor ""}} {
    global eco_cone_registers eco_cone_gates eco_cone_leaves
    set ::eco_leaf_copies {}
    source $file
    set block [ord::get_db_block]
    set index [eco_register_index]
    set nets {}
    set registers {}
    set names {}

    # the new registers, with new nets on their outputs
    foreach entry $eco_cone_registers {
        lassign $entry name master pins siblings reads group
        set inst [odb::dbInst_create $block [eco_master $master] [eco_db_name $name]]
        if {$inst eq "NULL"} {
            error "could not create $name"
        }
        lappend ::eco_cells [$inst getName]
        dict set registers $name [list $inst $pins $siblings $reads $group]
        dict set names [$inst getName] $name
        foreach {pin net} $pins {
            if {$pin ne "D"} {
                dict set nets $net [eco_net $prefix[string map {[ _ ] _ . _ $ _} [lindex [split $name \$] 0]]_$pin]
                [$inst findITerm $pin] connect [dict get $nets $net]
            }
        }
    }

    # Places of the registers
    # Each register goes to the centre of the registers of its own module that its logic
    # reads, and takes its clock from the nearest of them, so that it is clocked with the
    # registers that launch most of its paths. A register whose logic reads none of its
    # module's goes among the other registers of its module on its clock, or with none
    # there to the anchor given.
    set anchors {}
    set group_places {}
    dict for {name entry} $registers {
        lassign $entry inst pins siblings reads group
        set scope [string range $name 0 [string last . $name]]
        set sources {}
        foreach list [list $reads $siblings] {
            foreach other $list {
                set key [lindex [split $other \$] 0]
                if {$scope eq "" || [string first $scope $other] != 0 || ![dict exists $index $key]} continue
                set clock [[dict get $index $key] findITerm CLK]
                if {$clock ne "NULL"} {
                    lappend sources $clock
                }
            }
            if {[llength $sources]} break
        }
        if {[llength $sources]} {
            set place [eco_centre $sources]
        } elseif {$anchor ne ""} {
            set place $anchor
            foreach other $siblings {
                set key [lindex [split $other \$] 0]
                if {![dict exists $index $key]} continue
                set clock [[dict get $index $key] findITerm CLK]
                if {$clock ne "NULL"} {
                    lappend sources $clock
                }
            }
        } else {
            error "$name: no register of its module on its clock, and no anchor"
        }
        dict set anchors [$inst getName] $place
        dict lappend group_places $group $place
        lassign $place x y
        set best ""
        foreach clock $sources {
            lassign [$clock getAvgXY] found clock_x clock_y
            set distance [expr {abs($clock_x - $x) + abs($clock_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $clock
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "$name: no register of its clock in the database"
        }
        [$inst findITerm CLK] connect [$best getNet]
        eco_touch [$best getNet]
        eco_put $inst $place
    }
    set group_anchor {}
    dict for {group places} $group_places {
        set x 0
        set y 0
        foreach place $places {
            set x [expr {$x + [lindex $place 0]}]
            set y [expr {$y + [lindex $place 1]}]
        }
        dict set group_anchor $group [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
    }

    # Leaves: registers, memories and ports. Each module reads a register through a buffer
    # or inverter of its own by its registers, fed from the nearest leaf of the register's
    # repeater tree, which adds one small load to the register's own paths.
    foreach entry $eco_cone_leaves {
        lassign $entry net kind name pin master group
        if {[dict exists $nets $net]} continue
        set place [dict get $group_anchor $group]
        set key [lindex [split $name \$] 0]
        set copy_name $prefix[string map {[ _ ] _ . _ $ _} $key]_copy$group
        switch -- $kind {
            new {
                if {![dict exists $registers $name]} {
                    error "leaf $net: no new register $name"
                }
                lassign [eco_register_output [lindex [dict get $registers $name] 0]] source inverted
                set wanted [expr {[eco_pin_function $master $pin] eq "IQN"}]
            }
            port {
                set bterm [$block findBTerm $name]
                if {$bterm eq "NULL"} {
                    error "leaf $net: no port $name"
                }
                dict set nets $net [$bterm getNet]
                eco_touch [$bterm getNet]
                continue
            }
            cell {
                if {![dict exists $index $key]} {
                    error "leaf $net: the database has no $name"
                }
                set inst [dict get $index $key]
                set function [eco_pin_function $master $pin]
                if {$function ni {IQ IQN}} {
                    set iterm [$inst findITerm $pin]
                    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                        error "leaf $net: $name has no net on $pin"
                    }
                    dict set nets $net [$iterm getNet]
                    eco_touch [$iterm getNet]
                    continue
                }
                lassign [eco_nearest_leaf $inst $place] source inverted
                set wanted [expr {$function eq "IQN"}]
            }
            default {
                error "leaf $net: unknown kind $kind"
            }
        }
        set copy [eco_net $copy_name]
        set repeater [expr {$inverted != $wanted ? "INVx1" : "BUFx2"}]
        eco_put [eco_cell $copy_name ${repeater}_ASAP7_75t_L [list Y $copy A $source]] $place
        dict set ::eco_leaf_copies $key [list $copy $wanted]
        dict set nets $net $copy
    }

    # gates, with new nets inside the cones
    set gates {}
    foreach entry $eco_cone_gates {
        lassign $entry name master pins
        foreach {pin net} $pins {
            if {![dict exists $nets $net]} {
                dict set nets $net [eco_net $prefix[string map {[ _ ] _ . _ \$ _ \\ _ # _g} [string trim $net _]]]
            }
        }
    }
    foreach entry $eco_cone_gates {
        lassign $entry name master pins
        set connections {}
        set output ""
        foreach {pin net} $pins {
            lappend connections $pin [dict get $nets $net]
            if {$pin in {Y CON SN H L}} {
                set output [dict get $nets $net]
            }
        }
        if {$output eq ""} {
            error "gate $name ($master) has no output"
        }
        lappend gates [eco_cell [$output getName] $master $connections]
    }
    dict for {name entry} $registers {
        lassign $entry inst pins
        [$inst findITerm D] connect [dict get $nets [dict get $pins D]]
        eco_touch [dict get $nets [dict get $pins D]]
    }

    # Each gate goes to the centre of the registers that it feeds, so that a module's logic
    # stays by its registers
    foreach inst $gates {
        set fed {}
        set seen [dict create]
        set pending [list $inst]
        while {[llength $pending]} {
            set current [lindex $pending end]
            set pending [lrange $pending 0 end-1]
            foreach iterm [$current getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach load [[$iterm getNet] getITerms] {
                    set next [$load getInst]
                    set next_name [$next getName]
                    if {![$load isInputSignal] || [dict exists $seen $next_name]} continue
                    dict set seen $next_name 1
                    if {[dict exists $anchors $next_name]} {
                        lappend fed [dict get $anchors $next_name]
                    } elseif {[lsearch -exact $gates $next] >= 0} {
                        lappend pending $next
                    }
                }
            }
        }
        if {[llength $fed] == 0} {
            error "gate [$inst getName] feeds no new register"
        }
        set x 0
        set y 0
        foreach place $fed {
            set x [expr {$x + [lindex $place 0]}]
            set y [expr {$y + [lindex $place 1]}]
        }
        eco_put $inst [list [expr {$x / [llength $fed]}] [expr {$y / [llength $fed]}]]
    }
    puts "[dict size $registers] registers and [llength $gates] gates built from $file"
    return [dict keys $registers]
}

# Repair can take out buffers that the ECO added, which then leave its list
proc eco_prune_cells {} {
    set block [ord::get_db_block]
    set kept {}
    foreach name $::eco_cells {
        if {[$block findInst $name] ne "NULL"} {
            lappend kept $name
        }
    }
    puts "[expr {[llength $::eco_cells] - [llength $kept]}] added cells taken out again by repair"
    set ::eco_cells $kept
}

# Registers, macros and ports that a cell's outputs reach through logic, by name
proc eco_fanout_ends {inst} {
    set ends {}
    set seen [dict create]
    set pending [list $inst]
    while {[llength $pending]} {
        set current [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach bterm [$net getBTerms] {
                dict set ends [$bterm getName] port
            }
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set next [$load getInst]
                set name [$next getName]
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                set master [$next getMaster]
                if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
                    dict set ends [string map {\\ {}} $name] cell
                } else {
                    lappend pending $next
                }
            }
        }
    }
    return $ends
}

# Routing of the touched nets. Where the router leaves violations, the signal wires of
# every cell within 3 um of each go, and those nets are routed anew, up to the number of
# rounds given.
proc eco_route {reports rounds} {
    set block [ord::get_db_block]
    eco_clear_wires
    global_route -end_incremental
    for {set round 1} {1} {incr round} {
        detailed_route -output_drc $reports/drc_$round.rpt -verbose 1
        drt::check_drc -output_file $reports/drc_check.rpt
        set file [open $reports/drc_check.rpt]
        set text [read $file]
        close $file
        set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
        if {[llength $boxes] == 0} {
            puts "routing clean after $round rounds"
            return
        }
        if {$round >= $rounds} {
            error "[expr {[llength $boxes] / 5}] violations left after $round rounds of routing"
        }
        set margin [ord::microns_to_dbu 3]
        set nets {}
        foreach {all x0 y0 x1 y1} $boxes {
            set x0 [expr {[ord::microns_to_dbu $x0] - $margin}]
            set y0 [expr {[ord::microns_to_dbu $y0] - $margin}]
            set x1 [expr {[ord::microns_to_dbu $x1] + $margin}]
            set y1 [expr {[ord::microns_to_dbu $y1] + $margin}]
            foreach inst [$block getInsts] {
                set box [$inst getBBox]
                if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                        dict set nets [$net getName] $net
                    }
                }
            }
        }
        puts "round $round leaves [expr {[llength $boxes] / 5}] violations, [dict size $nets] nets around them routed again"
        global_route -start_incremental
        dict for {name net} $nets {
            eco_touch $net
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
    }
}
