# sgdma_tile floorplan

source flow/sgdma_tile/setup.tcl
read_platform_lefs
read_platform_libs SS

read_verilog $out/synth.v
link_design $block
read_sdc constraints/$block/func.sdc
source $platform/setRC.tcl

# Outline
# The core is sized from the cells as they will be after the scan swap, at the placed
# utilization. Its height is a whole number of rows and its width of sites.
set row_height [microns [[find_site $site] getHeight]]
set site_width [microns [[find_site $site] getWidth]]
set cell_area [expr {[standard_cell_area] + [scan_growth $scan_flops]}]
set core_area [expr {$cell_area / $utilization}]
set core_height [snap [expr {sqrt($core_area / $aspect)}] $row_height]
set core_width [snap [expr {$core_height * $aspect}] $site_width]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# Taps and power grid
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell
source flow/sgdma_tile/pdn.tcl

# Memory port on the north edge, bank by bank from west to east
for {set bank 0} {$bank < 8} {incr bank} {
    set pins [port_bits mem_rd_valid $bank $bank]
    lappend pins {*}[port_bits mem_rd_row [expr {10 * $bank}] [expr {10 * $bank + 9}]]
    lappend pins {*}[port_bits mem_rd_data [expr {32 * $bank}] [expr {32 * $bank + 31}]]
    lappend pins {*}[port_bits mem_wr_valid $bank $bank]
    lappend pins {*}[port_bits mem_wr_row [expr {10 * $bank}] [expr {10 * $bank + 9}]]
    lappend pins {*}[port_bits mem_wr_data [expr {32 * $bank}] [expr {32 * $bank + 31}]]
    lappend pins {*}[port_bits mem_wr_strb [expr {4 * $bank}] [expr {4 * $bank + 3}]]
    lappend pins {*}[port_bits mem_wr_credit $bank $bank]
    set from [expr {$core_margin + $bank * $core_width / 8}]
    set to [expr {$from + $core_width / 8}]
    place_edge_pins $pins north [expr {$from + 0.3}] [expr {$to - 0.3}] $pin_layer
    dict set bank_ports $bank [get_ports $pins]
}

# Spine side: the clock at the centre, control and scan beside it, descriptor bits outside
set centre [expr {$die_width / 2}]
place_pin -pin_name clk -layer $pin_layer -location [list $centre 0.096] -pin_size {0.024 0.192}
set west [concat [port_bits scan_in 0 7] [port_bits scan_out 0 7] rst_n disp_valid done_ready]
set east [concat disp_credit done_valid scan_en [port_bits scan_in 8 15] [port_bits scan_out 8 15]]
place_edge_pins $west south [expr {$centre - 12}] [expr {$centre - 1}] $pin_layer
place_edge_pins $east south [expr {$centre + 1}] [expr {$centre + 12}] $pin_layer
place_edge_pins [concat [port_bits disp_data 0 127]] south $core_margin [expr {$centre - 13}] $pin_layer
place_edge_pins [concat [port_bits done_info] [port_bits disp_data 128 255]] south [expr {$centre + 13}] \
    [expr {$die_width - $core_margin}] $pin_layer

# Root clock gate
# It stays where the clock enters, at the middle of the south edge, so that the gated tree
# starts there and the ungated intake and completion registers stay close.
set gates [lmap pin [get_pins -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"] {
    set inst [[ord::get_db_block] findInst [get_name [$pin instance]]]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set inst
}]
if {[llength $gates] != 1} {
    error "expected one root clock gate on clk, found [llength $gates]"
}
fix_instance_near [lindex $gates 0] $centre [expr {$core_margin + 2 * $row_height}]

# Memory-port registers in a band along the north edge
# The registers that take read data and credits and those that drive the write and read
# requests, with any gates between them and the pins, are kept in a band under the pins,
# each bank's under its own stretch of the edge. The band is deep enough for them at half
# density.
set band_area 0
for {set bank 0} {$bank < 8} {incr bank} {
    dict set bank_cells $bank [port_cells [dict get $bank_ports $bank]]
    set band_area [expr {$band_area + [instance_area [dict get $bank_cells $bank]]}]
}
set band_height [expr {ceil($band_area / $port_band_utilization / $core_width / $row_height) * $row_height}]
set band_top [expr {$core_margin + $core_height}]
for {set bank 0} {$bank < 8} {incr bank} {
    set west [expr {$core_margin + $bank * $core_width / 8}]
    keep_in_region memory_port_band_$bank [dict get $bank_cells $bank] \
        [list $west [expr {$band_top - $band_height}] [expr {$west + $core_width / 8}] $band_top]
}

# Queue slots in strips, bank by bank below the port band
# Each slot's registers and clock gate share one strip across the width of their bank's
# stretch of the edge, and a bank's slots are stacked downward from the port band in slot
# order. The gaps between strips take the bank's pick and read logic. A slot kept in one
# strip lets its scan chain cross it once, so a lockup latch comes only at its ends; the
# placer alone spreads a slot's bits over the width of the tile.
set slot_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_back\.g_bank\\?\[(\d+)\\?\]\.u_queue\.g_slot\\?\[(\d+)\\?\]\.} [$inst getName] -> bank slot]} {
        dict lappend slot_cells "$bank $slot" $inst
    }
}
set column [expr {$core_width / 8}]
set strip_width [expr {$column - 2 * $slot_strip_margin}]
set slot_area 0
foreach inst [dict get $slot_cells "0 0"] {
    set master [$inst getMaster]
    if {[regexp {^([A-Za-z0-9]+)_(ASAP7_75t_.*)$} [$master getName] -> base tail] && [dict exists $scan_flops $base]} {
        set master [[ord::get_db] findMaster [dict get $scan_flops $base]_$tail]
    }
    set slot_area [expr {$slot_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set strip_height [expr {ceil($slot_area / $slot_strip_density / $strip_width / $row_height) * $row_height}]
set strip_pitch [expr {ceil($strip_height * $slot_strip_pitch / $row_height) * $row_height}]
set queue_top [expr {$band_top - $band_height}]
dict for {key insts} $slot_cells {
    lassign $key bank slot
    set west [expr {$core_margin + $bank * $column + $slot_strip_margin}]
    set top [expr {$queue_top - $slot * $strip_pitch}]
    keep_in_region slot_strip_${bank}_$slot $insts [list $west [expr {$top - $strip_height}] [expr {$west + $strip_width}] $top]
}

# Spine-side registers in a band along the south edge
# The dispatch, completion and reset registers face the top's spine, whose bus spends most
# of the cycle, so they are kept by their pins too.
set spine_cells [port_cells [get_ports {rst_n disp_* done_*}]]
set spine_height [expr {ceil([instance_area $spine_cells] / $port_band_utilization / $core_width / $row_height) * $row_height}]
keep_in_region spine_band $spine_cells [list $core_margin $core_margin [expr {$core_margin + $core_width}] \
    [expr {$core_margin + $spine_height}]]

report_utilization $out/reports/floorplan/utilization.txt
write_stage floorplan
