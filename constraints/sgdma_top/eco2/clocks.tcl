# Top clocks, with the main clock's period and setup uncertainty set by the mode

create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -setup 600 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk tck}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays get 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Crossings
# pclk and tck are asynchronous to clk. Every path between them enters a synchronizer (the
# APB request and acknowledge, the BIST request and status, test_mode) or is data held
# stable under a synchronized request (the APB access and its response), so each keeps a
# bound of one clk period and no hold check.
foreach {from to} {pclk clk clk pclk tck clk clk tck} {
    set_max_delay -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to] 666.667
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# Asynchronous resets
# rst_n and presetn go only into reset synchronizers, so they keep the same bound.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] 666.667
set_false_path -hold -from [get_ports {rst_n presetn}]

# Both resets also gate apb_pready directly, as the APB bridge's reset pins. That path gets
# the APB output budget plus 1 ns for the gate and the wire to the east edge.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] -to [get_ports apb_pready] 5000
