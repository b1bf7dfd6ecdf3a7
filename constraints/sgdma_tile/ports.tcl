# Tile port budgets, counted from the mean clock arrival at the tile's registers

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Shared-memory port
# Budgets derived from the top's 300 ps at its own pins, as the specification's port budget
# section gives them. Inputs keep 380 ps for the top's feed-through buffer (42 ps), the 5%
# derates on the top's part of the clock latency (20 ps), the offset between the top's
# mean arrival and the tiles' registers (8 ps) and 10 ps in hand. Their hold budget is
# -16 ps, so the tile carries the hold delay that the top's longer clock latency calls
# for, and the top's feed-throughs need no hold buffers. Outputs keep 400 ps, with 64 ps
# for the top's buffer and wire out.
set memory_inputs [get_ports {mem_rd_data[*] mem_wr_credit[*]}]
set memory_outputs [get_ports {mem_rd_valid[*] mem_rd_row[*] mem_wr_valid[*] mem_wr_row[*] mem_wr_data[*] mem_wr_strb[*]}]
set_input_delay {*}$outside -max 380 $memory_inputs
set_input_delay {*}$outside -min -16 $memory_inputs
set_output_delay {*}$outside -max 400 $memory_outputs
set_output_delay {*}$outside -min 0 $memory_outputs

# Dispatch, completion and reset from the spine
# Both ends are registered, and the top's bus runs up to half the spine, so the top keeps
# 400 ps of the cycle and the tile the rest for its pin-to-register wires.
set spine_inputs [get_ports {rst_n disp_valid disp_data[*] done_ready}]
set spine_outputs [get_ports {disp_credit done_valid done_info[*]}]
set_input_delay {*}$outside -max 400 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 400 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Scan
# Each chain ends on a lockup latch that opens on the falling edge, so a chain's data
# leaves the tile half a cycle late. We give scan_in the first half of the cycle and the
# top's wire, and scan_out what is left of the second half.
set_input_delay {*}$outside -max 450 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$outside -max 150 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
