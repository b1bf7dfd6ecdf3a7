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
# The inputs that now meet one buffer, to be checked again after the setup repair below
proc single_buffer_load {port} {
    set net [[ord::get_db_block] findNet [get_full_name $port]]
    if {$net eq "NULL"} {
        return 0
    }
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
        return 0
    }
    return [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]
}
set buffered_inputs {}
foreach port [all_inputs] {
    if {[single_buffer_load $port]} {
        lappend buffered_inputs $port
    }
}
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

# Port buffers again
# The repair can fold a port's buffer into logic that it rebuilds: desc_data[209] met an
# AO32 gate directly after one such repair, and sign-off wants a buffer at every input that
# switches. An input buffered above that no longer meets a single buffer gets one again.
set mended 0
foreach port $buffered_inputs {
    if {![single_buffer_load $port]} {
        insert_buffer -net [get_full_name $port] -buffer_cell $port_buffer \
            -buffer_name port_mend -net_name port_mend
        incr mended
    }
}
puts "$mended input port buffers put back after the setup repair"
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
