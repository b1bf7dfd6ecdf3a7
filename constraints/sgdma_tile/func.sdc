# sgdma_tile, functional mode

set clock_period 666.667
set setup_uncertainty 20
source [file join [file dirname [info script]] clocks.tcl]

# Scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] boundary.tcl]
source [file join [file dirname [info script]] ports.tcl]
