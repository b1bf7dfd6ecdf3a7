# sgdma_tile clock tree and repair

source flow/sgdma_tile/setup.tcl
read_db $out/placed.odb

# Corners
# Repair works at the slow and fast corners together. The typical corner is loaded only
# for the clock slew, whose limit is set there.
define_corners SS TT FF
foreach corner {SS TT FF} {
    foreach lib [liberty_files $corner] {
        read_liberty -corner $corner $lib
    }
}
set_dont_use $dont_use_cells
read_sdc constraints/$block/func.sdc
source $platform/setRC.tcl
set reports $out/reports/clock
file mkdir $reports

# Port buffers
# Sign-off wants a buffer between every switching port and its logic. Repair alone had
# left 82 spine inputs driving the intake's logic directly.
buffer_ports
detailed_placement

# Clock pin on a track
# The floorplan puts clk at the exact centre of the south edge, between two M5 tracks, and
# the router marks an M5 shape off its grid. The pin moves to the nearest free track.
set clock_box [[lindex [[[ord::get_db_block] findBTerm clk] getBPins] 0] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set track_x ""
foreach track [free_edge_tracks south [expr {[microns $clock_x] - 1}] [expr {[microns $clock_x] + 1}] $pin_layer] {
    if {$track_x eq "" || abs($track - $clock_x) < abs($track_x - $clock_x)} {
        set track_x $track
    }
}
place_pin -pin_name clk -layer $pin_layer \
    -location [list [microns $track_x] [microns [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]]] \
    -pin_size [list [microns [$clock_box dx]] [microns [$clock_box dy]]]

# Clock wires
# The platform prices every clock wire at 51 ohm/um, as on the lower layers. The trunks
# are routed on M4 to M6, so the tree is sized with M5's values (19 ohm/um).
set_routing_layers -signal $signal_layers -clock M4-M6
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Tree below the root gate
# SLVT buffers keep the insertion delay near 210 ps at SS, and with it the skew that the
# 5% derates add. A slew limit of 50 ps at SS has the register clock pins built for about
# 39 ps there, which leaves the whole tree under 40 ps at the typical corner, against the
# 60 ps limit.
set_max_transition -clock_path 50 [get_clocks clk]
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $clock_buffers
report_cts -out_file $reports/cts.txt

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc constraints/$block/func.sdc
estimate_parasitics -placement
foreach corner {SS FF} {
    report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1 -digits 1 > $reports/unrepaired_$corner.txt
}

# Repair at both corners
# Hold is only met here, and padded to 10 ps on global routes and extracted wires. On
# placement estimates the tree reaches the read registers later than it does when routed,
# so hold repair here gave the memory read inputs, whose hold budget is negative, buffers
# that the routed tile did not need: release 1.0 ended 31 ps over at FF there and 5.5 ps
# of setup at SS. Those inputs are left to the routing stage's hold repair, which sees
# the routed tree.
repair_timing -setup
set_false_path -hold -from [get_ports {mem_rd_data* mem_wr_credit*}]
repair_timing -hold -setup_margin 10
read_sdc constraints/$block/func.sdc
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
foreach corner {SS TT FF} {
    report_clock_latency -scenes $corner -digits 1 > $reports/latency_$corner.txt
}
foreach corner {SS FF} {
    report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1 -digits 1 > $reports/slack_$corner.txt
}
report_placed_timing $reports

# Clock slew at the typical corner
# The limit is set here for the report alone, after every repair, so that no step sizes
# the tree for it at the slow corner.
set_max_transition -clock_path 60 [get_clocks clk]
report_check_types -max_slew -scenes TT -max_count 5 -digits 1 > $reports/clock_slew_typical.txt
report_check_types -max_slew -scenes TT -violators -digits 1 >> $reports/clock_slew_typical.txt
report_utilization $reports/utilization.txt
report_design_area > $reports/area.txt
write_stage clock
