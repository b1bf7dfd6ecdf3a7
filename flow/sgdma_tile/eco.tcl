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

# The minimum period in the tile's timing views
# The view writer takes the tile clk pin's minimum period from the root clock gate's
# enable check, and counts that check about 50 ps more strictly than the timer does: 671.3
# ps with 45.5 ps of slack on the enable at SS, 658.0 ps with the check left out. Sign-off
# of the top holds that period against the clock. For the repair alone, a delay limit on
# the enable takes root_gate_tightening ps from its required time, so that the repair
# gives the enable path the slack that the view needs. An uncertainty on the gate's clock
# pin would tighten every register behind the gate as well.
set root_enable [get_pins u_clock_gate.u_cell/ENA]
proc root_enable_slack {} {
    global root_enable
    return [get_property [lindex [find_timing_paths -to $root_enable -path_delay max -scenes SS] 0] slack]
}
set root_slack [root_enable_slack]
# The slack under a delay limit moves one for one with the limit: one probe finds the limit
set_max_delay [get_property [get_clocks clk] period] -to $root_enable
set root_limit [expr {[get_property [get_clocks clk] period] + $root_slack - $root_gate_tightening - [root_enable_slack]}]
set_max_delay $root_limit -to $root_enable
puts [format "root gate enable: slack %.1f ps, %.1f ps under a delay limit of %.1f ps for the repair" \
    $root_slack [root_enable_slack] $root_limit]
repair_timing -setup -skip_pin_swap -setup_margin 15
unset_path_exceptions -setup -to $root_enable
repair_timing -hold -hold_margin 11 -setup_margin 15

# The inputs' own hold margin, with the register-to-register hold checks set aside for the
# repair. Every input takes it: sign-off reads port paths a few picoseconds worse than this
# extraction, and a scan input left at the global 11 ps ended at +7.6 ps there.
set_false_path -hold -from [all_registers]
repair_timing -hold -hold_margin $hold_trim_margin -setup_margin 15
unset_path_exceptions -hold -from [all_registers]

# Scan inputs
# Each scan input reaches the first flop of its chain through an input buffer and two or
# three hold buffers, and its budget gives it a setup check at speed as well. Sign-off's
# shift mode reads their hold 3 to 5 ps worse than this session, whose reference register
# at FF comes later, and read two at +9.6 and +9.9 ps after the repair above. One more hold
# buffer costs these paths about 29 ps of setup at SS, more than some have, so the repair
# stops short. Instead each buffer on such a path is tried in the other sizes and threshold
# flavours of its kind, and the change that gains most hold while setup keeps
# scan_setup_floor stays, until the path holds scan_hold_target at FF.
# The search runs once here, over every size, and once more on the extracted wires after
# routing and the threshold swaps, over the flavours of each cell's own size, which need no
# new routing.
proc port_slacks {port} {
    set hold [get_property [lindex [find_timing_paths -from $port -path_delay min -scenes FF] 0] slack]
    set setup [get_property [lindex [find_timing_paths -from $port -path_delay max -scenes SS] 0] slack]
    return [list $hold $setup]
}
proc scan_input_buffers {same_size} {
    global scan_hold_target scan_setup_floor
    foreach port [get_ports scan_in*] {
        lassign [port_slacks $port] hold setup
        set start $hold
        while {$hold < $scan_hold_target} {
            set path [lindex [find_timing_paths -from $port -path_delay min -scenes FF] 0]
            set best ""
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} continue
                set cell [get_cells -quiet -of_objects $pin]
                if {$cell eq ""} continue
                set master [get_property $cell ref_name]
                if {![regexp {^BUFx(2|3|4|4f|5)_ASAP7_75t_(SL|L|R)$} $master -> size]} continue
                set name [get_full_name $cell]
                foreach candidate_size [expr {$same_size ? $size : {2 3 4 4f 5}}] {
                    foreach vt {SL L R} {
                        set candidate BUFx${candidate_size}_ASAP7_75t_$vt
                        if {$candidate eq $master} continue
                        replace_cell $name $candidate
                        lassign [port_slacks $port] h s
                        replace_cell $name $master
                        if {$s >= $scan_setup_floor && $h > $hold + 0.05 && ($best eq "" || $h > [lindex $best 2])} {
                            set best [list $name $candidate $h $s]
                        }
                    }
                }
            }
            if {$best eq ""} break
            lassign $best name candidate hold setup
            replace_cell $name $candidate
        }
        puts [format "scan input %s: hold at FF %.1f -> %.1f ps, setup at SS %.1f ps" \
            [get_full_name $port] $start $hold $setup]
    }
}
scan_input_buffers 0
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
# The SDC again, so that its reference register for the port budgets is chosen on the
# extracted wires, as the final reports and sign-off choose it
read_sdc constraints/$block/func.sdc
read_spef $out/eco.spef
repair_timing -setup -setup_margin 15 -sequence vt_swap -match_cell_footprint
# After the threshold swaps, which would undo it on paths under 15 ps of setup
scan_input_buffers 1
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
