# Clock arrival at the registers, and the tile's own skew session when SKEW_OUT is set

# Active edge of each register clock pin
# A flop's active edge is the one that triggers it, and a latch's the one that opens it,
# such as the falling edge for the lockup latches. The SRAMs hold no register in their
# Liberty, so their clock pins are added as rising-edge sinks.
proc clock_sinks {clock sram_cells} {
    set sinks {}
    foreach edge {rise fall} {
        foreach pin [all_registers -clock_pins -${edge}_clock $clock] {
            dict set sinks $pin $edge
        }
    }
    foreach instance [get_cells -hierarchical *] {
        if {[get_name [$instance cell]] ni $sram_cells} continue
        set pin [get_pins [get_full_name $instance]/clk]
        if {[get_name $clock] in [lmap found [get_property $pin clocks] { get_name $found }]} {
            dict set sinks $pin rise
        }
    }
    return $sinks
}

# Latency of the active edge at a pin in ps, midway between its early and late arrival.
# The 5% derates move those apart by a tenth of the latency, which is not skew.
proc clock_latency {pin clock edge} {
    set vertex [lindex [$pin vertices] 0]
    set waveform [$clock waveform]
    set edge_time [sta::time_sta_ui [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]]
    set times {}
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
        if {$path eq "NULL"} {
            return {}
        }
        lappend times [expr {[sta::time_sta_ui [$path arrival]] - $edge_time}]
    }
    return [list [lindex $times 0] [lindex $times 1] [expr {([lindex $times 0] + [lindex $times 1]) / 2}]]
}

# One line a sink: clock, group, edge, early, late and midway latency, pin
proc write_arrivals {file_name group_of sram_cells} {
    set channel [open $file_name w]
    puts $channel "clock\tgroup\tedge\tearly_ps\tlate_ps\tmidway_ps\tpin"
    set missing 0
    foreach clock [all_clocks] {
        dict for {pin edge} [clock_sinks $clock $sram_cells] {
            set latency [clock_latency $pin $clock $edge]
            if {![llength $latency]} {
                incr missing
                continue
            }
            set name [get_full_name $pin]
            set row [list [get_name $clock] [$group_of $pin] $edge {*}[lmap value $latency { format %.2f $value }] $name]
            puts $channel [join $row "\t"]
        }
    }
    close $channel
    return $missing
}

# Skew of launch and capture registers as report_clock_skew gives it, without the clock
# uncertainty that the report adds. Returns the skew and both pins.
proc clock_skew {check out} {
    report_clock_skew -$check -digits 2 > $out
    set channel [open $out]
    set text [read $channel]
    close $channel
    if {![regexp {(-?[\d.]+) source latency (\S+)} $text -> source source_pin]
        || ![regexp {(-?[\d.]+) target latency (\S+)} $text -> target target_pin]
        || ![regexp {(-?[\d.]+) CRPR} $text -> crpr]} {
        error "report_clock_skew -$check gave no figures:\n$text"
    }
    list [format %.2f [expr {$source + $target + $crpr}]] $source_pin $target_pin
}

if {![info exists ::env(SKEW_OUT)]} {
    return
}

# The tile alone, from its routed netlist and parasitics
set corner $::env(SKEW_CORNER)
set out $::env(SKEW_OUT)
file mkdir $out
set result [open $out/result.txt w]
proc record {key args} {
    puts $::result [join [list $key {*}$args] "\t"]
    flush $::result
}

set platform $::env(PLATFORM_DIR)
source flow/lib/platform.tcl
foreach lib [liberty_files $corner] {
    read_liberty $lib
}
read_verilog $::env(SKEW_NETLIST)
link_design sgdma_tile
read_spef -reduce $::env(SKEW_SPEF)
set clock_tree_built 1
source $::env(SKEW_SDC)
set_propagated_clock [all_clocks]

# Skew is taken without the OCV derates, which the slack checks carry
unset_timing_derate

# The netlist given here has each clock gate's enable on a port of its own, because the
# root gate's enable check would see the whole tree below the gate as skew
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
record clock_gates [llength $gates]
report_parasitic_annotation > $out/annotation.rpt

proc whole_tile {pin} {
    return tile
}
sta::worst_slack_cmd max
record missing_arrivals [write_arrivals $out/arrivals.tsv whole_tile {}]
foreach check {setup hold} {
    record skew $check {*}[clock_skew $check $out/${check}_skew.rpt]
}
record done 1
close $result
