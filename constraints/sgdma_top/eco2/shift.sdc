# sgdma_top, scan shift at 100 MHz, release 1.3

set clock_period 10000
set setup_uncertainty 300
source [file join [file dirname [info script]] clocks.tcl]

# The chains shift, the tiles' root gates are open through their test enable, and test
# mode holds the synchronizers from pclk and tck at their idle values
set_case_analysis 1 [get_ports scan_en]
source [file join [file dirname [info script]] test_mode.tcl]
hold_test_mode 1

set scan_budget 3000
set scan_output_budget 3000
source [file join [file dirname [info script]] .. boundary.tcl]
source [file join [file dirname [info script]] .. ports.tcl]
