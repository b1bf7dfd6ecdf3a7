# Timing of one level's final database at SS and FF, in a session of its own, for the
# figures before and after a functional ECO. The ECO's own session reads its new wires
# alongside estimates that it made for the repair, so its figures are not used.

set level $::env(LEVEL)
source flow/$level/setup.tcl
set layout $::env(LAYOUT)
set reports $::env(REPORTS)
file mkdir $reports
read_db $layout/final.odb
define_corners SS FF
foreach corner {SS FF} {
    foreach lib [liberty_files $corner] {
        read_liberty -corner $corner $lib
    }
    if {$level eq "sgdma_top"} {
        foreach lib $sram_libs {
            read_liberty -corner $corner $lib
        }
        read_liberty -corner $corner $::env(TILE_VIEWS)/${tile}_$corner.lib
    }
}
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level/func.sdc"}]
read_spef $layout/final.spef

report_checks -path_delay max -scenes SS -format end -group_path_count 3 -digits 1 > $reports/setup_SS.txt
report_checks -path_delay min -scenes FF -format end -group_path_count 3 -digits 1 > $reports/hold_FF.txt
report_worst_slack -max -digits 1 > $reports/summary.txt
report_worst_slack -min -digits 1 >> $reports/summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt

# paths through the ECO's new nets
set eco_nets [get_nets -quiet eco_*]
if {[llength $eco_nets]} {
    report_checks -path_delay max -scenes SS -through $eco_nets -group_path_count 5 -fields {slew cap fanout} \
        -digits 1 > $reports/eco_setup_SS.txt
    report_checks -path_delay min -scenes FF -through $eco_nets -group_path_count 5 -digits 1 > $reports/eco_hold_FF.txt
}
