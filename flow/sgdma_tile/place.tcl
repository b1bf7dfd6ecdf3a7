# sgdma_tile placement

source flow/sgdma_tile/setup.tcl
source scripts/scan_insert.tcl
read_db $out/floorplan.odb
read_platform_libs SS
read_sdc constraints/$block/func.sdc
source $platform/setRC.tcl
set reports $out/reports/place
file mkdir $out/scan

# Scan flops
scan_swap $scan_flops $scan_clock $scan_enable $scan_skip_ports $reports/scan_swap.txt
global_connect

global_placement -timing_driven -density $placement_density

# Chains by location
scan_stitch $scan_chains $scan_inputs $scan_outputs $scan_sweep $out/scan/chains.txt
global_connect

# Repair and legal places
# The scan enable is held by case analysis in every mode, so its net is buffered only if
# the repair is told to look at such ports.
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
write_settings $reports/settings.json {block utilization aspect signal_layers pin_layer supply_pin_layer \
    scan_chains scan_inputs scan_outputs lockup_latch}
write_stage placed
