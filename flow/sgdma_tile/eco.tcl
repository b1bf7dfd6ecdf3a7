# sgdma_tile repair on the routed database

source flow/sgdma_tile/setup.tcl
read_db $out/routed.odb

# Corners
define_corners SS TT FF
foreach corner {SS TT FF} {
    foreach lib [liberty_files $corner] {
        read_liberty -corner $corner $lib
    }
}
set_dont_use $dont_use_cells
set ::clock_tree_built 1
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock M4-M6
set reports $out/reports/eco
file mkdir $reports

# Extracted wires of the routed database
read_sdc constraints/$block/func.sdc
read_spef $out/routed.spef
foreach corner {SS FF} {
    report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1 -digits 1 > $reports/before_$corner.txt
}
global_route -start_incremental

# Hold buffers that the memory inputs do not need
# The memory read data and credits reach their registers through a chain of hold buffers,
# because their minimum input delay is negative. The routing stage pads them on global
# routes, which read these short wires slower than extraction does, so after routing some
# bits meet hold at FF by 30 ps and lose 25 ps of setup at SS for it. The slowest hold
# buffer that the bit can spare and still meet hold by the margin goes, one at a time.
set db_block [ord::get_db_block]
set removed 0
foreach port [get_ports {mem_rd_data* mem_wr_credit*}] {
    while 1 {
        set path [lindex [find_timing_paths -from $port -path_delay min -scenes FF] 0]
        if {$path eq ""} break
        set slack [get_property $path slack]
        set candidate ""
        set candidate_delay 0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set cell [get_cells -of_objects $pin]
            if {![string match hold* [get_full_name $cell]] || [get_property $pin direction] ne "output"} continue
            set input [get_pins -of_objects $cell -filter "direction == input"]
            set delay [expr {[get_property $pin arrival_min_fall] - [get_property $input arrival_min_fall]}]
            set delay [expr {max($delay, [get_property $pin arrival_min_rise] - [get_property $input arrival_min_rise])}]
            if {$slack - $delay >= $hold_trim_margin && $delay > $candidate_delay} {
                set candidate $cell
                set candidate_delay $delay
            }
        }
        if {$candidate eq ""} {
            puts [format "hold at FF from %s: %.1f ps" [get_full_name $port] $slack]
            break
        }
        set inst [$db_block findInst [get_full_name $candidate]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        remove_buffers $candidate
        incr removed
    }
}
puts "$removed hold buffers taken off the memory inputs"

# Slew and load limits with scan_en free, then setup, then hold, 11 ps everywhere and 15 ps
# on the memory inputs. The SDC holds scan_en at
# 0, so timing leaves its buffer tree without slews, and sign-off found 30 of its pins 2%
# over the flops' 320 ps limit.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_pin_swap -setup_margin 15
repair_timing -hold -hold_margin 11 -setup_margin 15

# The memory inputs' own hold margin, with every other hold check set aside for the repair
set_false_path -hold -from [all_registers]
set_false_path -hold -from [get_ports {rst_n disp_* done_* scan_*}]
repair_timing -hold -hold_margin $hold_trim_margin -setup_margin 15
read_sdc constraints/$block/func.sdc
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $reports/drc.rpt -verbose 1
drt::check_drc -output_file $reports/drc_check.rpt

# Threshold swaps on the extracted wires, which need no new routing. They aim at 15 ps,
# since sign-off reads the memory read inputs about 2 ps worse than this extraction.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco.spef
read_spef $out/eco.spef
repair_timing -setup -setup_margin 15 -sequence vt_swap -match_cell_footprint
write_stage eco

# Extracted timing after the repair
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
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -violators -digits 1 > $reports/limits_scan_free.txt
set_case_analysis 0 [get_ports scan_en]
report_port_skew clk 33.3 $reports/port_skew.txt
report_clock_slews clk 60 {SS TT FF} $reports/clock_slews.txt
report_utilization $reports/utilization.txt
