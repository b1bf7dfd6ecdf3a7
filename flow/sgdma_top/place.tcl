# sgdma_top placement

source flow/sgdma_top/setup.tcl
source scripts/scan_insert.tcl
read_db $out/floorplan.odb
read_top_views SS
read_sdc constraints/$block/func.sdc
source $platform/setRC.tcl
set reports $out/reports/place
file mkdir $out/scan

# Scan flops, and the tile chains joined to their output ports
scan_swap $scan_flops $scan_clock $scan_enable $scan_skip_ports $reports/scan_swap.txt
scan_join_tiles $tile_scan_inputs $tile_scan_outputs $tile_scan_chains $tile $out/scan/tile_chains.txt
global_connect

# Port buffers, so that each memory feed-through has one in the strip by its pin
buffer_ports
global_placement -timing_driven -density $placement_density

# Chains by location
scan_stitch $scan_chains $scan_inputs $scan_outputs $scan_sweep $out/scan/chains.txt
global_connect

# Repair and legal places
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_placed_timing $reports
report_utilization $reports/utilization.txt
report_design_area > $reports/area.txt
write_settings $reports/settings.json {block signal_layers supply_pin_layer macro_halo tile_channel \
    scan_chains scan_inputs scan_outputs tile_scan_inputs tile_scan_outputs lockup_latch}
write_stage placed
