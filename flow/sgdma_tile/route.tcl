# sgdma_tile routing

source flow/sgdma_tile/setup.tcl
read_db $out/clock.odb

# Corners
define_corners SS TT FF
foreach corner {SS TT FF} {
    foreach lib [liberty_files $corner] {
        read_liberty -corner $corner $lib
    }
}
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc constraints/$block/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set reports $out/reports/route
file mkdir $reports

# Worst slack over one corner, in ps
proc corner_slack {corner side} {
    set worst ""
    foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Global route
# The platform takes a quarter off every layer's capacity. Without that cut no layer of
# this tile is over 31% used and no edge overflows. Each cut that we tried (a quarter
# everywhere, or more on M2 and M3) left edges over their cut capacity and slowed the
# detailed route, and none relieved the tightest spots, which are pin clusters of the read
# pipeline near (92, 90) um. Every layer keeps its full capacity.
set_routing_layers -signal $signal_layers -clock M4-M6
set_global_routing_layer_adjustment $signal_layers 0
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
foreach corner {SS FF} {
    report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1 -digits 1 > $reports/global_$corner.txt
}

# Antennas
# The platform's technology LEF has no antenna rules, so the check should find nothing. A
# violation would be cured with metal bridges, since the kit has no diode cell.
if {[check_antennas -report_file $reports/antenna_global.txt] > 0} {
    repair_antennas -jumper_only
}

# Repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 10 -setup_margin 10
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing

# Detailed routing starts only within 20 ps of setup and 5 ps of hold
set repaired {}
foreach corner {SS FF} {
    dict set repaired $corner [list [corner_slack $corner max] [corner_slack $corner min]]
    report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1 -digits 1 > $reports/repaired_$corner.txt
}
puts "slack on global routes after repair (setup, hold in ps): $repaired"
dict for {corner slacks} $repaired {
    lassign $slacks setup hold
    if {$setup < -20 || $hold < -5} {
        error "$corner misses setup by [expr {-$setup}] ps or hold by [expr {-$hold}] ps on global routes: no detailed route"
    }
}

detailed_route -output_drc $reports/drc.rpt -verbose 1
if {[check_antennas -report_file $reports/antenna.txt] > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $reports/drc.rpt -verbose 1
}

# Hold on extracted wires
# Global-route estimates make the short spine inputs up to 13 ps slower than extraction
# does, so some of them end under the margin. They get their buffers here, on extracted
# wires, and the changed nets are routed again.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/first_route.spef
read_spef $reports/first_route.spef
read_sdc constraints/$block/func.sdc
read_spef $reports/first_route.spef
global_route -start_incremental
repair_timing -hold -hold_margin 10 -setup_margin 10
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/drc.rpt -verbose 1
drt::check_drc -output_file $reports/drc_check.rpt
report_wire_length -summary -detailed_route > $reports/wire_length.txt

# The database and DEF go out first, because extraction drops the router's patches
write_stage routed

# Extracted timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/routed.spef
read_spef $out/routed.spef

# The mean clock arrival is taken again from extracted wires. The SDC's output loads count
# only once the parasitics are read after them.
read_sdc constraints/$block/func.sdc
read_spef $out/routed.spef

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
report_utilization $reports/utilization.txt

# Clock slew at the typical corner, against the 60 ps limit set for this report only
set_max_transition -clock_path 60 [get_clocks clk]
report_check_types -max_slew -scenes TT -max_count 5 -digits 1 > $reports/clock_slew_typical.txt
report_check_types -max_slew -scenes TT -violators -digits 1 >> $reports/clock_slew_typical.txt
