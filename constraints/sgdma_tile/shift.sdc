# sgdma_tile, scan shift at 100 MHz

set clock_period 10000
set setup_uncertainty 300
source [file join [file dirname [info script]] clocks.tcl]

# The chains shift, and the root clock gate is open through its test enable
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] boundary.tcl]
source [file join [file dirname [info script]] ports.tcl]
