# gatesyn script for one level, at the slow corner
source flow/lib/platform.tcl

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set reports $::env(SYNTH_REPORTS)
file mkdir [file dirname $out] $reports
set_thread_count $::env(THREADS)

# Libraries
foreach lib [liberty_files SS] {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef $tech_lef
read_lef {*}$cell_lefs
set_dont_use $dont_use_cells
set_tie_cells -high $tie_high -low $tie_low -per_port

# Registers keep their names and polarity for the sign-off checks, which pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set boxes {}
foreach box $::env(SYNTH_BLACKBOX) {
    lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_FILES)
if {$::env(SYNTH_KEEP_HIERARCHY)} {
    set_keep_hierarchy -all
}
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, so the clock is taken
# as ideal here, or every port path would lose the depth of the tree to come
set_clock_latency 0 [all_clocks]

# Inner stages guide the equivalence check, and the netlist is the same without them
set stages [file join [file dirname $out] stages]
file delete -force $stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $stages

report_results > $reports/results.txt
report_estimate > $reports/estimate.txt
report_cell_usage > $reports/cells.txt
report_checks -path_count 20 > $reports/paths.txt
write_netlist $out
