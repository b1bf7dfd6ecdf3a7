include = "signoff/sgdma_tile.limits.toml"
design = "designs/sgdma_tile_eco2.json"

# Release 1.3: release 1.2's routed tile with the queues' word counts for the age limit
# added by ECO
[frozen]
start = "build/eco/sgdma_tile/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_back.mark*", "u_back.g_bank*.u_queue.aged_count*", "u_back.g_bank*.u_queue.marked_count*"]
reason = "the ECO's 81 new registers, the mark and ten word-count registers in each bank, join existing leaves of the clock tree as sinks, and no cell of the tree changes"

# The ECO's own bounds, from the stage's count before repair: the mark register and ten
# word-count registers a bank, the 454 gates of their logic in the patched RTL's synthesis
# (built once a bank), 71 buffers and inverters through which that logic reads existing
# registers, and ten gates a bank on the head age, 686 cells, and 10% more for repair
# buffers, 760. Nets: 840 touched in the stage, and half as many again for nets that the
# router moves aside. The new cells take the sites of filler cells, which the command does
# not count as cells, so no start cell may go.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 760

[[goal]]
figure = "nets_rerouted"
max = 1260

# Area recovery at QUEUE_DEPTH 16: at most 55,000 synthesized cells, 21% under release
# 1.0's 69,574, with the queues near their planned 19,000
[[goal]]
figure = "synth_cells"
max = 55000

# A credit pulse that no write waits for, on each bank in each window of the change, then
# normal traffic, so that the mutants of the filter meet it
[[extra_bench]]
top = "stray_credit_tb"
files = ["tb/eco/stray_credit_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# Words that wait past the stamps' range for their credits, and words that don't, in every bank
[[extra_bench]]
top = "queue_age_tb"
files = ["tb/eco/queue_age_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

[files]
synth = "build/eco2/synth/sgdma_tile/synth.v"
def = "build/eco2/sgdma_tile/final.def"
gds = "build/eco2/sgdma_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sgdma_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sgdma_tile/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sgdma_tile/capture.sdc"]

# The tile's memory-port budgets, derived from the top's 300 ps with the top's
# feed-through, derates and clock offset, as the specification's timing budgets give them
[[timing.port]]
name = "mem_rd_data*"
input_ns = [-0.016, 0.380]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "mem_wr_credit*"
input_ns = [-0.016, 0.380]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "mem_rd_valid*"
output_ns = [0.0, 0.400]
load_ff = 2

[[timing.port]]
name = "mem_rd_row*"
output_ns = [0.0, 0.400]
load_ff = 2

[[timing.port]]
name = "mem_wr_valid*"
output_ns = [0.0, 0.400]
load_ff = 2

[[timing.port]]
name = "mem_wr_row*"
output_ns = [0.0, 0.400]
load_ff = 2

[[timing.port]]
name = "mem_wr_data*"
output_ns = [0.0, 0.400]
load_ff = 2

[[timing.port]]
name = "mem_wr_strb*"
output_ns = [0.0, 0.400]
load_ff = 2

# Dispatch, completion and reset from the spine, registered at both ends
[[timing.port]]
name = "disp_*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2

[[timing.port]]
name = "done_*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"

# Scan: each chain leaves the tile half a cycle late, after its lockup latch
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.150]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain leaves a gated clock branch or the tile"

# Descriptor bits that the tile never needs
[[allow]]
what = "unread_input"
names = ["disp_data[22]"]
reason = "the fence bit is acted on by the top's dispatch, before the descriptor reaches a tile"

[[allow]]
what = "unread_input"
names = ["disp_data[23]", "disp_data[26]", "disp_data[27]", "disp_data[28]", "disp_data[29]", "disp_data[30]", "disp_data[31]", "disp_data[47]", "disp_data[63]"]
reason = "reserved bits of the descriptor, ignored by definition"

[[allow]]
what = "unread_input"
names = ["disp_data[143]", "disp_data[159]", "disp_data[175]", "disp_data[191]", "disp_data[207]", "disp_data[223]", "disp_data[239]", "disp_data[255]"]
reason = "bit 15 of each 16-bit stride adds a multiple of 32768 to an address, and addresses are taken modulo 32768"
