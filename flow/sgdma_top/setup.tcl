# sgdma_top: settings of every stage

source flow/lib/platform.tcl
source flow/lib/stages.tcl

set block sgdma_top
set out build/$block
set tile sgdma_tile
set tile_views build/$tile/abstract

# Floorplan
# Tiles sit on a grid of 0.432 um, a whole number of M5 tracks and of sites, so that their
# pins and the top's pins share tracks. The strips between the tile rows and the die edge
# hold the buffers of the memory ports, and the spine is as tall as the descriptor SRAMs
# with room for rows above and below them.
set core_margin 1.08
set macro_grid 0.432
set tile_channel 5.0
set macro_halo 1.08
set strip_rows 16
set spine_margin 4.32
set sram_gap 8.64
set log_sram_from_east 30.0
set link_band_width 24.0
set signal_layers M2-M7
set pin_layer_vertical M5
set pin_layer_horizontal M4
set supply_pin_layer M9

# Placement
set placement_density 0.6

# Clock tree
# The top's trees span the 646 um spine, so their wires set much of the latency. M6 and
# M7 have about 40% less resistance than M4 and M5, and the trees use only them.
set clock_layers M6-M7
set clock_wire_layer M6
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set trunk_buffer BUFx24_ASAP7_75t_SL
set delay_buffer BUFx4f_ASAP7_75t_SL
# Setup at SS and hold at FF that the repair on the routed top aims at on port paths, in
# this flow's extraction; sign-off reads port setup up to 11 ps worse
set port_setup_target 22.0
set port_hold_target 12.0
# The input port buffers, as the placement stage first puts them
set port_buffer BUFx3_ASAP7_75t_SL
set alignment_tolerance 8.0

# Scan: the top's own clk registers, and the tile chains that run through the top
set scan_clock clk
set scan_chains 8
set scan_enable scan_en
set scan_inputs scan_in
set scan_outputs scan_out
set scan_skip_ports {rst_n presetn}
set scan_sweep east
set tile_scan_chains 16
set tile_scan_inputs scan_tile_in
set tile_scan_outputs scan_tile_out

proc read_top_views {corner} {
    global sram_libs tile_views tile
    read_platform_libs $corner
    foreach lib $sram_libs {
        read_liberty $lib
    }
    read_liberty $tile_views/${tile}_$corner.lib
}
