# sgdma_top, at-speed capture

set clock_period 666.667
set setup_uncertainty 20
source [file join [file dirname [info script]] clocks.tcl]

# Capture pulses take the functional paths while test mode holds the synchronizers from
# pclk and tck at their idle values
set_case_analysis 0 [get_ports scan_en]
source [file join [file dirname [info script]] test_mode.tcl]
hold_test_mode 1

set scan_budget 100
set scan_output_budget 50
source [file join [file dirname [info script]] boundary.tcl]
source [file join [file dirname [info script]] ports.tcl]
