# A level's timing view at one corner, and its netlist timed with its SPEF in every mode

source [file join [file dirname [info script]] .. flow lib platform.tcl]

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_VIEWS)
set modes $::env(HANDOFF_MODES)
set out $::env(HANDOFF_OUT)
set tile $::env(HANDOFF_TILE)
set tile_views $::env(HANDOFF_TILE_VIEWS)
file mkdir $out

set result [open $out/result.txt w]
proc record {key args} {
    puts $::result [join [list $key {*}$args] "\t"]
    flush $::result
}

proc ps {time} {
    format %.2f [sta::time_sta_ui $time]
}

proc peak_memory_gb {} {
    set status [open /proc/self/status]
    regexp {VmHWM:\s+(\d+)} [read $status] -> peak
    close $status
    format %.2f [expr {$peak / 1048576.0}]
}

# Physical views
# The netlist holds fill and taps, which have no timing. With the cells' LEF read they
# link as physical cells instead of as unknown modules.
read_platform_lefs
if {$level ne $tile} {
    foreach lef $sram_lefs {
        read_lef $lef
    }
    read_lef $tile_views/$tile.lef
}

# Libraries
foreach lib [liberty_files $corner] {
    read_liberty $lib
}
if {$level ne $tile} {
    foreach lib $sram_libs {
        read_liberty $lib
    }
    read_liberty $tile_views/${tile}_$corner.lib
}
read_liberty $views/${level}_$corner.lib

# The level's own timing view
set library ${level}_$corner
if {[sta::find_liberty $library] eq "NULL"} {
    error "$views/${level}_$corner.lib holds no library $library"
}
set cells [get_lib_cells -quiet $library/*]
record liberty_cells [llength $cells] {*}[lmap cell $cells { get_name $cell }]
set view [[sta::find_liberty $library] find_liberty_cell $level]
if {$view ne "NULL"} {
    set iterator [$view liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        record liberty_pin [get_name $port] [sta::liberty_port_direction $port]
    }
    $iterator finish
}

# Netlist
read_verilog $views/$level.v
link_design $level
foreach port [get_ports *] {
    record port [get_full_name $port] [get_property $port direction]
}

# Leaf instances by kind
# Fill and taps have a LEF master but no Liberty cell and no connection. Any other
# instance without a Liberty cell is unresolved.
set leaves 0
set timed 0
set physical [dict create]
set unresolved {}
set blocks {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
    set instance [$iterator next]
    incr leaves
    set cell [$instance liberty_cell]
    set master [get_name [$instance cell]]
    if {$master eq $tile} {
        lappend blocks $instance
    }
    if {$cell ne "NULL"} {
        incr timed
        continue
    }
    set connected 0
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
        if {[[$pins next] net] ne "NULL"} {
            set connected 1
            break
        }
    }
    $pins finish
    if {$connected} {
        lappend unresolved [get_full_name $instance]
    } else {
        dict incr physical $master
    }
}
$iterator finish
record leaf_instances $leaves
record timed_instances $timed
dict for {master count} $physical {
    record physical_only $master $count
}
record unresolved [llength $unresolved] {*}[lrange $unresolved 0 19]

# Tile instances, each against the tile's timing view of this corner
foreach instance $blocks {
    set cell [$instance liberty_cell]
    set source -
    set ports 0
    if {$cell ne "NULL"} {
        set source [get_name [$cell liberty_library]]
        set iterator [$cell liberty_port_iterator]
        while {[$iterator has_next]} {
            if {![[$iterator next] is_pwr_gnd]} {
                incr ports
            }
        }
        $iterator finish
    }
    set pins 0
    set iterator [$instance pin_iterator]
    while {[$iterator has_next]} {
        if {[[$iterator next] net] ne "NULL"} {
            incr pins
        }
    }
    $iterator finish
    record block_instance [get_full_name $instance] $source $ports $pins
}

# Modes
# Each mode starts from a fresh link, which drops the constraints and parasitics of the
# one before. The SPEF goes in after the SDC so that the port loads count.
foreach mode $modes {
    link_design $level
    read_sdc $views/$mode.sdc
    read_spef $views/$level.spef

    record endpoints $mode [sta::endpoint_count]
    foreach {check side} {setup max hold min} {
        set worst [sta::worst_slack_cmd $side]
        set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
        set endpoint [expr {[llength $ends] ? [get_full_name [[lindex $ends 0] pin]] : "-"}]
        record $check $mode [ps $worst] [ps [sta::total_negative_slack_cmd $side]] \
            [sta::endpoint_violation_count $side] $endpoint
    }

    check_setup -verbose -unconstrained_endpoints > $out/unconstrained_$mode.txt
    check_setup -verbose -no_clock > $out/unclocked_$mode.txt

    # The verbose report gives a count line and then the names, indented
    foreach {kind file} [list unconstrained $out/unconstrained_$mode.txt unclocked $out/unclocked_$mode.txt] {
        set channel [open $file]
        set names {}
        set stated 0
        foreach line [split [read $channel] "\n"] {
            if {[regexp {^\s+(\S+)$} $line -> name]} {
                lappend names $name
            } elseif {[regexp {(\d+)} $line -> count]} {
                incr stated $count
            }
        }
        close $channel
        record $kind $mode $stated [llength $names] {*}$names
    }
}

record peak_memory_gb [peak_memory_gb]
record done 1
close $result
