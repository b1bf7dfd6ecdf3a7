# sgdma_tile, at-speed capture

set clock_period 666.667
set setup_uncertainty 20
source [file join [file dirname [info script]] clocks.tcl]

# Capture pulses take the functional paths, and the root gate follows its enable
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] boundary.tcl]
source [file join [file dirname [info script]] ports.tcl]
