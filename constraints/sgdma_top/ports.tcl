# Top port budgets, counted from the mean clock arrival at the top's registers

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Shared-memory ports of the eight tiles, buffered feed-throughs to the tiles' registers
set memory_inputs [get_ports {mem_rd_data[*] mem_wr_credit[*]}]
set memory_outputs [get_ports {mem_rd_valid[*] mem_rd_row[*] mem_wr_valid[*] mem_wr_row[*] mem_wr_data[*] mem_wr_strb[*]}]
set_input_delay {*}$outside -max 300 $memory_inputs
set_input_delay {*}$outside -min 0 $memory_inputs
set_output_delay {*}$outside -max 300 $memory_outputs
set_output_delay {*}$outside -min 0 $memory_outputs

# Descriptor link from the command processor
set_input_delay {*}$outside -max 367 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$outside -max 367 [get_ports desc_ready]
set_output_delay {*}$outside -min 0 [get_ports desc_ready]

# Semaphore link to the cluster sync unit
set_input_delay {*}$outside -max 333 [get_ports sem_ready]
set_input_delay {*}$outside -min 0 [get_ports sem_ready]
set_output_delay {*}$outside -max 333 [get_ports {sem_valid sem_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {sem_valid sem_data[*]}]

# Scan
# The tester drives and samples the scan ports while the chains shift at 100 MHz, with the
# budget that the mode gives. Chains end on lockup latches that open on the falling edge,
# so in the at-speed modes, where nothing is sampled at speed, the outputs keep only a
# small outside delay.
set scan_input_ports [get_ports {scan_en scan_in[*] scan_tile_in[*]}]
set scan_output_ports [get_ports {scan_out[*] scan_tile_out[*]}]
set_input_delay {*}$outside -max $scan_budget $scan_input_ports
set_input_delay {*}$outside -min 0 $scan_input_ports
set_output_delay {*}$outside -max $scan_output_budget $scan_output_ports
set_output_delay {*}$outside -min 0 $scan_output_ports

# APB4 on pclk
# The APB and TAP budgets also count from the mean clock arrival at their registers, so
# that the trees of the slow clocks are not taken as hold time at the pins.
set apb_clock [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# TAP on tck
set tap_clock [at_mean_arrival tck]
set_input_delay {*}$tap_clock -max 10000 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap_clock -min 0 [get_ports {tap_tms tap_tdi}]
# TDO and its enable change on the falling edge of tck, as IEEE 1149.1 has it, so that the
# tester's rising-edge sample gets half a period to settle. Against the next rising edge
# the 10 ns budget would leave the path no time, so it is counted against the falling edge
# that launches it, and the integration notes give the clock-to-TDO time.
set_output_delay {*}$tap_clock -clock_fall -max 10000 [get_ports {tap_tdo tap_tdo_en}]
set_output_delay {*}$tap_clock -clock_fall -min 0 [get_ports {tap_tdo tap_tdo_en}]
