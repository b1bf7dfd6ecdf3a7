# sgdma_top repair on the routed database

source flow/sgdma_top/setup.tcl
read_db $out/routed.odb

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
set ::clock_tree_built 1
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $out/reports/eco
file mkdir $reports

# Extracted wires of the routed database
read_sdc constraints/$block/func.sdc
read_spef $out/routed.spef
foreach corner {SS FF} {
    report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1 -digits 1 > $reports/before_$corner.txt
}

# Slew and load limits first. The SDC holds scan_en at 0, so timing leaves its buffer tree
# without slews, and sign-off found 33 scan-enable pins 2% over the flops' 320 ps limit.
# The tree is repaired with scan_en free. Then setup, then hold with a smaller margin than
# before routing, since the wires are now extracted. The changed nets are routed again
# around the unchanged ones.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $reports/drc.rpt -verbose 1
drt::check_drc -output_file $reports/drc_check.rpt
write_stage eco

# Extracted timing after the repair
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco.spef
read_spef $out/eco.spef
read_sdc constraints/$block/func.sdc
read_spef $out/eco.spef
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
