# Standard-cell power of one level for a list of activity dumps, in plain OpenSTA

source [file join [file dirname [info script]] .. flow lib platform.tcl]

set out $::env(POWER_OUT)

# Libraries, netlist and parasitics
foreach lib [liberty_files $::env(POWER_CORNER)] {
    read_liberty $lib
}
foreach lib $::env(POWER_MACRO_LIBS) {
    read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_DESIGN)
read_sdc $::env(POWER_SDC)
if {$::env(POWER_SPEF) ne ""} {
    set_propagated_clock [all_clocks]
    read_spef $::env(POWER_SPEF)
}

# Cells behind the root clock gate, found by walking its output through the tree's
# buffers and inverters down to the clock pins they feed
set gated {}
if {$::env(POWER_GATE) ne ""} {
    set frontier [get_pins $::env(POWER_GATE)]
    while {[llength $frontier] > 0} {
        set next {}
        foreach net [get_nets -quiet -of_objects $frontier] {
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                lappend gated $cell
                if {[regexp {^(BUF|INV|CKINV|HB)} [get_property [get_lib_cells -of_objects $cell] name]]} {
                    lappend next {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
                }
            }
        }
        set frontier $next
    }
    puts "POWER gated_cells [llength $gated]"
}

# One report per dump. Each dump carries every pin of the netlist, so the next one
# replaces all of the last one's activities.
set scene [sta::cmd_scene]
foreach {run vcd} $::env(POWER_RUNS) {
    read_vcd -scope $::env(POWER_SCOPE) $vcd
    report_activity_annotation > $out/$run.annotation.txt
    report_power > $out/$run.power.txt
    report_power -format json -digits 6 > $out/$run.power.json
    if {$::env(POWER_GATE) ne ""} {
        set dynamic 0.0
        foreach cell $gated {
            lassign [sta::instance_power $cell $scene] internal switching leakage total
            set dynamic [expr {$dynamic + $internal + $switching}]
        }
        puts "POWER $run gated_dynamic $dynamic"
    }
}
