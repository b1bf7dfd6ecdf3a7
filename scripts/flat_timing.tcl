# Timing of sgdma_top in one mode and corner, flat or with the tile's timing view

set view $::env(FLAT_VIEW)
set out $::env(FLAT_OUT)
file mkdir $out

# Every figure goes to result.txt as a key and its values, one a line
set result [open $out/result.txt w]
proc record {key args} {
    puts $::result [join [list $key {*}$args] "\t"]
    flush $::result
}

proc ps {seconds} {
    format %.1f [sta::time_sta_ui $seconds]
}

proc lap {step} {
    set status [open /proc/self/status]
    set text [read $status]
    close $status
    regexp {VmRSS:\s+(\d+)} $text -> rss
    record lap $step [expr {[clock milliseconds] / 1000.0}] [expr {$rss / 1048576.0}]
}
lap start

set platform $::env(PLATFORM_DIR)
source flow/lib/platform.tcl

# Parasitics of the placed top, estimated from its placement in an openroad session
if {$view eq "estimate"} {
    read_platform_lefs
    foreach lef $sram_lefs {
        read_lef $lef
    }
    read_lef $::env(FLAT_TILE_LEF)
    foreach lib [liberty_files SS] {
        read_liberty $lib
    }
    foreach lib $sram_libs {
        read_liberty $lib
    }
    read_liberty $::env(FLAT_TILE_LIB)
    read_def $::env(FLAT_TOP_DEF)
    source $platform/setRC.tcl
    estimate_parasitics -placement -spef_file $out/sgdma_top.spef
    record done 1
    close $result
    exit
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set tree_built $::env(FLAT_TREE_BUILT)
set top_spef $::env(FLAT_TOP_SPEF)
set path_count $::env(FLAT_PATH_COUNT)
set boundary_count $::env(FLAT_BOUNDARY_COUNT)
set arrivals $::env(FLAT_ARRIVALS)
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}

# Libraries
foreach lib [liberty_files $corner] {
    read_liberty $lib
}
foreach lib $sram_libs {
    read_liberty $lib
}
set sram_cells [lmap lib $sram_libs { file rootname [file tail $lib] }]
if {$view eq "abstract"} {
    read_liberty $::env(FLAT_TILE_LIB)
}

# Netlists
if {$view eq "flat"} {
    read_verilog $::env(FLAT_TILE_NETLIST)
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design sgdma_top
lap link

set leaves 0
set unlinked {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
    set instance [$iterator next]
    incr leaves
    if {[$instance liberty_cell] eq "NULL"} {
        lappend unlinked [get_full_name $instance]
    }
}
$iterator finish
record leaf_instances $leaves
record unlinked [llength $unlinked] {*}[lrange $unlinked 0 19]

# Parasitics
# The top's SPEF goes first. Each tile's SPEF names its nets from the tile's own top, so it
# is read under the instance's path. The timer does not join the two parts of a net that
# crosses a tile pin, so each such net is read again from a SPEF that holds both parts as
# one network under the top's net, and the tiles' copy leaves out their port nets.
# Reduction keeps the pi models and Elmore delays that the delay calculator takes from the
# full networks anyway, and saves about a sixth of the memory.
set joined_spef [expr {[info exists ::env(FLAT_JOINED_SPEF)] ? $::env(FLAT_JOINED_SPEF) : ""}]
proc read_top_parasitics {} {
    global top_spef joined_spef view
    if {$top_spef eq ""} {
        return
    }
    read_spef -reduce $top_spef
    if {$view eq "flat" && $joined_spef ne ""} {
        read_spef -reduce $joined_spef
    }
}
read_top_parasitics
lap top_parasitics

# Constraints
# The port budgets count from the mean clock arrival at the top's own registers, as in the
# top's timing with the tile's view, where the tiles and SRAMs are macros and have none. The
# register search is narrowed to those while the mode's constraints are read. Their clock
# arrivals depend on the top's parasitics alone.
rename ::sta::all_registers ::sta::all_registers_everywhere
proc ::sta::all_registers {args} {
    set found [::sta::all_registers_everywhere {*}$args]
    if {"-clock_pins" ni $args} {
        return $found
    }
    set own {}
    foreach pin $found {
        set instance [$pin instance]
        if {[string match u_tile* [get_full_name $instance]]} continue
        if {[get_name [$instance cell]] in $::sram_cells} continue
        lappend own $pin
    }
    return $own
}
if {$tree_built} {
    set clock_tree_built 1
}
source $::env(FLAT_SDC)
rename ::sta::all_registers {}
rename ::sta::all_registers_everywhere ::sta::all_registers

# The top's output loads are counted only once its parasitics are read after them
read_top_parasitics
if {$view eq "flat"} {
    foreach tile $tiles {
        read_spef -reduce -path $tile $::env(FLAT_TILE_SPEF)
    }
}
lap parasitics

# A false path to tile pins cuts the paths into the tile where it is a macro, whose pins
# are endpoints. Flat, those paths run on to the tile's registers, so the same cut is made
# through the pins.
if {$view eq "flat"} {
    foreach pattern $::env(FLAT_THROUGH_CUTS) {
        set_false_path -through [get_pins $pattern]
        record through_cut $pattern
    }
}

# Clocks
# Before the top has its tree, its clocks stay ideal up to each tile's clock pin, and each
# tile's own tree is timed from the cells that its clock pin drives, with a slew of 20 ps
# as a tree would deliver.
if {$tree_built} {
    set_propagated_clock [all_clocks]
} elseif {$view eq "flat"} {
    foreach tile $tiles {
        set roots [get_pins -of_objects [get_nets $tile/clk] -filter "direction == input"]
        set_propagated_clock $roots
        set_assigned_transition 20 $roots
        record tile_clock_roots $tile [llength $roots]
    }
}
lap constraints

# Slack
foreach {check side} {setup max hold min} {
    record ${check}_wns [ps [sta::worst_slack_cmd $side]]
    record ${check}_tns [ps [sta::total_negative_slack_cmd $side]]
    record ${check}_violations [sta::endpoint_violation_count $side]
}
lap slack

report_checks -path_delay max -group_path_count $path_count -format end > $out/setup_endpoints.rpt
report_checks -path_delay min -group_path_count $path_count -format end > $out/hold_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {fanout capacitance slew} > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {fanout capacitance slew} > $out/hold_paths.rpt
lap reports

# Drivers without parasitics, or with part of their net's parasitics unread
# An output that drives nothing, such as a full adder's unused carry, needs none. A driver
# on a net that crosses a tile pin is counted apart, as it has only its own level's part
# of the net.
proc connections {pin} {
    set loads 0
    set crosses 0
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {[$other is_hierarchical]} {
            if {[regexp {^u_tile\d+/[^/]+$} [get_full_name $other]]} {
                set crosses 1
            }
        } elseif {$other ne $pin && [$other is_load]} {
            incr loads
        }
    }
    $iterator finish
    list $loads $crosses
}

report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set bare [dict create]
set channel [open $out/annotation.rpt]
foreach line [split [read $channel] "\n"] {
    if {[string match "*partially unannotated*" $line]} {
        set kind partial
    } elseif {[string match "*unannotated*" $line]} {
        set kind unannotated
    }
    if {![regexp {^ (\S+)$} $line -> name]} continue
    # The clock nets are left out of the placed top's estimate on purpose
    if {!$tree_built && $name in {clk pclk tck}} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [[sta::top_instance] find_pin $name]
    }
    if {$pin ne "NULL"} {
        lassign [connections $pin] loads crosses
        if {!$loads} continue
        if {$crosses && $view eq "flat"} {
            dict lappend bare $kind,boundary $name
            continue
        }
    }
    dict lappend bare $kind,[expr {$view eq "flat" && [string match u_tile* $name] ? "tile" : "top"}] $name
}
close $channel
foreach kind {unannotated partial} {
    foreach level {top tile boundary} {
        set names [expr {[dict exists $bare $kind,$level] ? [dict get $bare $kind,$level] : {}}]
        record ${kind}_drivers $level [llength $names] {*}[lrange $names 0 4]
    }
}

# Paths across the tile boundary
# Each endpoint's worst path through a tile pin is kept, with the tile pin that it crosses
# and the clock pins that launch and capture it.
proc region {name} {
    if {[regexp {^(u_tile\d+)/} $name -> tile]} {
        return $tile
    }
    return top
}

proc tile_port {pin tile} {
    if {[get_full_name [$pin instance]] eq $tile} {
        return [$pin port_name]
    }
    set net [$pin net]
    if {$net eq "NULL"} {
        return -
    }
    string range [get_full_name $net] [string length $tile/] end
}

# Pins of a path from its launch point on: the launching clock pin or the input port
proc data_path {path} {
    set pins [lreverse [$path pins]]
    set first 0
    while {$first < [llength $pins] - 1 && [sta::is_clock [lindex $pins $first]]} {
        incr first
    }
    lrange $pins [expr {max($first - 1, 0)}] end
}

proc crossing {pins} {
    set previous [lindex $pins 0]
    set start [region [get_full_name $previous]]
    foreach pin [lrange $pins 1 end] {
        set here [region [get_full_name $pin]]
        if {$here ne $start} {
            if {$here eq "top"} {
                return [list $start $here $start [tile_port $previous $start]]
            }
            return [list $start $here $here [tile_port $pin $here]]
        }
        set previous $pin
    }
    return {}
}

set tile_pins {}
foreach pin [get_pins u_tile*/*] {
    if {[$pin port_name] ne "clk"} {
        lappend tile_pins $pin
    }
}
record tile_pins [llength $tile_pins]
set channel [open $out/boundary.tsv w]
puts $channel "check\tslack_ps\tfrom\tto\ttile\tport\tlaunch_pin\tendpoint\tcapture_clock_pin"
foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -through $tile_pins -path_delay $side -group_path_count $boundary_count \
        -endpoint_path_count 1]
    record boundary_paths $check [llength $ends]
    foreach end $ends {
        set pins [data_path [$end path]]
        set cross [crossing $pins]
        if {![llength $cross]} {
            set cross {- - - -}
        }
        set capture [$end target_clk_path]
        set capture_pin [expr {$capture eq "NULL" ? "-" : [get_full_name [$capture pin]]}]
        set row [list $check [ps [$end slack]] {*}$cross [get_full_name [lindex $pins 0]] \
            [get_full_name [$end pin]] $capture_pin]
        puts $channel [join $row "\t"]
    }
}
close $channel
lap boundary

# Clock arrival at every register of both levels and at the SRAMs
if {$arrivals} {
    source [file join [file dirname [info script]] clock_skew.tcl]
    proc arrival_group {pin} {
        if {[get_name [[$pin instance] cell]] in $::sram_cells} {
            return sram
        }
        region [get_full_name $pin]
    }
    record missing_arrivals [write_arrivals $out/arrivals.tsv arrival_group $sram_cells]
    lap arrivals
}
record done 1
close $result
