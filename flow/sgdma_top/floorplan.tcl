# sgdma_top floorplan

source flow/sgdma_top/setup.tcl
read_platform_lefs
foreach lef $sram_lefs {
    read_lef $lef
}
read_lef $tile_views/$tile.lef
read_top_views SS

read_verilog $out/synth.v
link_design $block
read_sdc constraints/$block/func.sdc
source $platform/setRC.tcl

# Tile t is the one that drives bits 8t to 8t+7 of mem_rd_valid
set tiles {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $tile} continue
    set port [lindex [[[$inst findITerm {mem_rd_valid[0]}] getNet] getBTerms] 0]
    regexp {\[(\d+)\]} [$port getName] -> bit
    dict set tiles [expr {$bit / 8}] $inst
}
if {[dict size $tiles] != 8} {
    error "found [dict size $tiles] tiles by their memory ports"
}
set tile_master [[ord::get_db] findMaster $tile]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]

# Outline, from the south die edge up: strip, south tiles, spine, north tiles, strip
set row_height [microns [[find_site $site] getHeight]]
set site_width [microns [[find_site $site] getWidth]]
set strip [expr {$strip_rows * $row_height}]
set descriptor_master [[ord::get_db] findMaster fakeram_256x128]
set spine [expr {ceil(([microns [$descriptor_master getHeight]] + 2 * $spine_margin) / $row_height) * $row_height}]
set pitch [expr {ceil(($tile_width + $tile_channel) / $macro_grid) * $macro_grid}]
set columns [lmap column {0 1 2 3} { expr {ceil(($core_margin + $column * $pitch) / $macro_grid) * $macro_grid} }]
set core_width [expr {ceil(([lindex $columns end] + $tile_width - $core_margin) / $site_width) * $site_width}]
set core_height [expr {2 * $strip + 2 * $tile_height + $spine + 4 * $macro_halo}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# Tiles
# Tiles 0 to 3 face north in R0, tiles 4 to 7 are mirrored about the x axis so that their
# memory ports face south; both rows turn their spine edge to the spine.
set south_y [expr {$core_margin + $strip + $macro_halo}]
set north_y [expr {$south_y + $tile_height + 2 * $macro_halo + $spine}]
set spine_low [expr {$south_y + $tile_height + $macro_halo}]
set spine_high [expr {$spine_low + $spine}]
for {set index 0} {$index < 8} {incr index} {
    set x [lindex $columns [expr {$index % 4}]]
    set y [expr {$index < 4 ? $north_y : $south_y}]
    place_macro -macro_name [[dict get $tiles $index] getName] -location [list $x $y] \
        -orientation [expr {$index < 4 ? "R0" : "MX"}] -exact
}

# SRAMs in the spine
# The descriptor SRAMs stand at the west end, mirrored so that their pins face the logic to
# the east, with a gap for the western one's wires. The log SRAM faces west, toward the
# semaphores and the logic, near the east end.
set descriptor_srams {}
set log_srams {}
foreach inst [[ord::get_db_block] getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x128 { lappend descriptor_srams $inst }
        fakeram_256x64 { lappend log_srams $inst }
    }
}
set descriptor_srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $descriptor_srams]
set sram_width [microns [$descriptor_master getWidth]]
set x [expr {ceil(($core_margin + $macro_halo) / $macro_grid) * $macro_grid}]
set y [expr {round(($spine_low + $spine_high - [microns [$descriptor_master getHeight]]) / 2 / $macro_grid) * $macro_grid}]
foreach inst $descriptor_srams {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
    set x [expr {ceil(($x + $sram_width + $sram_gap) / $macro_grid) * $macro_grid}]
}
foreach inst $log_srams {
    set height [microns [[$inst getMaster] getHeight]]
    set x [expr {round(($core_margin + $core_width - $log_sram_from_east - $sram_width) / $macro_grid) * $macro_grid}]
    set y [expr {round(($spine_low + $spine_high - $height) / 2 / $macro_grid) * $macro_grid}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
}

# Link registers by their pins
# The descriptor link and TAP registers, with the gates between them and their pins, are
# kept just east of the descriptor SRAMs, and those of the semaphore link and APB east of
# the log SRAM, so that each port has its register next to its pin, as the budgets assume.
set link_west [expr {[microns [[[lindex $descriptor_srams end] getBBox] xMax]] + $macro_halo}]
set link_east [expr {[microns [[[lindex $log_srams 0] getBBox] xMax]] + $macro_halo}]
set link_low [expr {$spine_low + $macro_halo}]
set link_high [expr {$spine_high - $macro_halo}]
keep_in_region west_link_registers [port_cells [get_ports {rst_n desc_* tap_*}]] \
    [list $link_west $link_low [expr {$link_west + $link_band_width}] $link_high]
keep_in_region east_link_registers [port_cells [get_ports {presetn sem_* apb_*}]] \
    [list $link_east $link_low [expr {$core_margin + $core_width}] $link_high]

# Rows and taps
# Rows are cut around every macro, and pieces too short for a tap (the tile channels and
# the gap between the descriptor SRAMs) are dropped.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14
source flow/sgdma_top/pdn.tcl

# Memory ports on the outer edges, each straight over its tile pin
foreach index [dict keys $tiles] {
    set inst [dict get $tiles $index]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match mem_* [[$iterm getMTerm] getName]]} continue
        set port [lindex [$net getBTerms] 0]
        if {$port eq ""} continue
        lassign [$iterm getAvgXY] found x y
        set edge_y [expr {$index < 4 ? $die_height - 0.096 : 0.096}]
        place_pin -pin_name [$port getName] -layer $pin_layer_vertical -location [list [microns $x] $edge_y] \
            -pin_size {0.024 0.192}
    }
}

# Clock pin in the north channel between tiles 1 and 2
# The clock enters over the middle of the spine rather than at its west end, so the trunk
# down the channel is about 180 um instead of 323 um along the spine. Every port path pays
# the 5% derates on the whole latency, and this takes about 125 ps out of it.
set channel_west [microns [[[dict get $tiles 1] getBBox] xMax]]
set channel_east [microns [[[dict get $tiles 2] getBBox] xMin]]
set channel_centre [expr {($channel_west + $channel_east) / 2}]
set clock_track ""
foreach track [free_edge_tracks north [expr {$channel_centre - 1}] [expr {$channel_centre + 1}] $pin_layer_vertical] {
    if {$clock_track eq "" || abs([microns $track] - $channel_centre) < abs([microns $clock_track] - $channel_centre)} {
        set clock_track $track
    }
}
if {$clock_track eq ""} {
    error "no free $pin_layer_vertical track for clk in the channel at x = $channel_centre um"
}
place_pin -pin_name clk -layer $pin_layer_vertical -location [list [microns $clock_track] [expr {$die_height - 0.096}]] \
    -pin_size {0.024 0.192}

# West edge: descriptor link, reset, TAP and scan; east edge: semaphore link and APB
set centre [expr {($spine_low + $spine_high) / 2}]
set west_low [concat [port_bits scan_tile_out] [port_bits scan_tile_in] [port_bits scan_out] [port_bits scan_in] \
    scan_en tap_tdo_en tap_tdo tap_tdi tap_tms tck rst_n]
set west_high [concat desc_valid desc_ready [port_bits desc_data]]
place_edge_pins $west_low west [expr {$spine_low + 1}] [expr {$centre - 1}] $pin_layer_horizontal
place_edge_pins $west_high west [expr {$centre + 1}] [expr {$spine_high - 1}] $pin_layer_horizontal
set east [concat pclk presetn apb_psel apb_penable apb_pwrite [port_bits apb_paddr] [port_bits apb_pwdata] \
    [port_bits apb_pstrb] [port_bits apb_pprot] [port_bits apb_prdata] apb_pready apb_pslverr \
    sem_valid sem_ready [port_bits sem_data]]
place_edge_pins $east east [expr {$spine_low + 1}] [expr {$spine_high - 1}] $pin_layer_horizontal

report_utilization $out/reports/floorplan/utilization.txt
write_stage floorplan
