# Top port paths under the flow's and sign-off's extractions, one corner a session

source flow/sgdma_top/setup.tcl
set corner $::env(CORNER)
set extraction $::env(EXTRACTION)
set spef $::env(SPEF)
read_db $out/final.odb
read_top_views $corner
set ::clock_tree_built 1

# The SDC again after the parasitics, so that its reference register is chosen on them
read_sdc constraints/$block/func.sdc
read_spef $spef
read_sdc constraints/$block/func.sdc
read_spef $spef

set side [expr {$corner eq "FF" ? "min" : "max"}]
foreach port [get_ports {desc_valid desc_data[*] mem_rd_data[*] mem_wr_credit[*]}] {
    set path [lindex [find_timing_paths -from $port -path_delay $side] 0]
    if {$path eq ""} continue
    puts [format "port %s %s %s %.2f" $extraction $corner [get_full_name $port] [get_property $path slack]]
}

# The clock channel from the clock pin, which the clock stage routes wide
foreach name {clk_trunk_0_out clk_trunk_1_out} {
    set net [get_nets $name]
    set load [lindex [get_pins -of_objects $net -filter "direction == input"] 0]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    set arrival_in [get_property $load arrival_max_rise]
    set arrival_out [get_property $driver arrival_max_rise]
    puts [format "wire %s %s %s %.2f" $extraction $corner $name [expr {$arrival_in - $arrival_out}]]
}
report_checks -from [get_ports desc_data[250]] -path_delay $side -format full_clock_expanded -fields {slew cap} -digits 2
