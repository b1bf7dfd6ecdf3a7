# sgdma_tile: settings of every stage

source flow/lib/platform.tcl
source flow/lib/stages.tcl

set block sgdma_tile
set out build/$block

# Floorplan
# The core is sized for 55% of it in synthesized cells. Scan flops, timing-driven placement
# and repair bring that near 58%, and taps, the clock tree and the hold and repair buffers
# bring the routed tile to 62%. With the slot clock gates the clock tree and the hold
# buffers take more than before, and 57% routed at 64%.
set utilization 0.55
set aspect 1.25
set core_margin 1.08
set signal_layers M2-M6
set pin_layer M5
set supply_pin_layer M6

# Memory-port registers lie in a band along the north edge, under their pins
set port_band_utilization 0.5

# Queue slots: strips filled to 70%, one strip every two strip heights
set slot_strip_density 0.7
set slot_strip_pitch 2.0
set slot_strip_margin 0.3

# Placement
set placement_density 0.66

# Repair on the routed database
# Hold is padded to 15 ps on extracted wires there, since sign-off reads the memory read
# inputs' hold up to 3.5 ps worse than this extraction does.
set hold_trim_margin 15
# Hold and the setup floor of the scan inputs' buffer choice in the repair on the routed tile
set scan_hold_target 15.5
set scan_setup_floor 12.5
# Time taken from the root clock gate's enable check for the repair on the routed tile
set root_gate_tightening 45

# Scan
set scan_clock clk
set scan_chains 16
set scan_enable scan_en
set scan_inputs scan_in
set scan_outputs scan_out
set scan_skip_ports {}
set scan_sweep north
