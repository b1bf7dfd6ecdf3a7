# sgdma_top, functional mode, release 1.3

set clock_period 666.667
set setup_uncertainty 20
source [file join [file dirname [info script]] clocks.tcl]

# Scan shift is off. test_mode stays free, since the TAP can set and clear it while the
# block runs, and it reaches clk through its own synchronizer.
set_case_analysis 0 [get_ports scan_en]

set scan_budget 100
set scan_output_budget 50
source [file join [file dirname [info script]] .. boundary.tcl]
source [file join [file dirname [info script]] .. ports.tcl]

# Tile-to-tile scan connections
# They carry data only in shift, where scan_en selects the scan inputs, and shift.sdc times
# them at the shift clock. With scan_en held at 0 here the tiles' scan inputs select nothing,
# as the equivalence check shows: with scan_en at 0 the netlist equals the RTL, which has no
# scan path.
set_false_path -to [get_pins {u_tile*/scan_in[*]}]
