# sgdma_top, memory BIST at 1.5 GHz

set clock_period 666.667
set setup_uncertainty 20
source [file join [file dirname [info script]] clocks.tcl]

# The BIST runs at speed in functional operation, with scan and test mode off
set_case_analysis 0 [get_ports scan_en]
source [file join [file dirname [info script]] test_mode.tcl]
hold_test_mode 0

set scan_budget 100
set scan_output_budget 50
source [file join [file dirname [info script]] boundary.tcl]
source [file join [file dirname [info script]] ports.tcl]
