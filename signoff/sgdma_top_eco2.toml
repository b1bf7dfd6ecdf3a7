include = ["signoff/sgdma_top.limits.toml", "signoff/sgdma_top.bumps.toml"]
design = "designs/sgdma_top_eco2.json"

# Release 1.3: release 1.2's routed top with test_mode's synchronizer into clk, the BIST
# done bit set two cycles before busy falls and completions counted as taken at the
# arbiter, added by ECO, and the tiles of release 1.3
[frozen]
start = "build/eco/sgdma_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_test_mode_clk.*"]
reason = "the synchronizer's two new registers join an existing leaf of the clock tree as sinks, and no cell of the tree changes"

# The ECO's own bounds, from the stage's count before repair: the synchronizer's two
# registers and two gates, a buffer or inverter on the TAP's flop and one for the other
# polarity of test_mode, three gates for the acknowledge, two for the BIST request's
# reference and seven for the done bit, 18 cells, and as many again for repair buffers on
# the synchronized test_mode's nets, which run some 240 um each way, 36. Nets: 62 touched in
# the stage, and half as many again for nets that the router moves aside. The new cells
# take the sites of filler cells, which the command does not count as cells, so no start
# cell may go.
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
max = 36

[[goal]]
figure = "nets_rerouted"
max = 93

# Completions held at the semaphore link while the arbiter is at its limit, against a fence
# and STATUS, on the ports only
[[extra_bench]]
top = "completion_taken_tb"
files = ["build/eco2/src/tb/models/sgdma_sram_seed_pkg.sv", "build/eco2/src/tb/models/fakeram_256x128.sv", "build/eco2/src/tb/models/fakeram_256x64.sv", "build/eco2/src/tb/sgdma_tb_pkg.sv", "build/eco2/src/tb/sgdma_tb_memory.sv", "build/eco2/src/tb/sgdma_tb_apb.sv", "build/eco2/src/tb/sgdma_tb_tap.sv", "tb/eco/completion_taken_tb.sv"]

[files]
synth = "build/eco2/synth/sgdma_top/synth.v"
def = "build/eco2/sgdma_top/final.def"
gds = "build/eco2/sgdma_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sgdma_top/eco2/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sgdma_top/eco2/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sgdma_top/eco2/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/sgdma_top/eco2/bist.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco2/src/tb/models/sgdma_sram_seed_pkg.sv", "build/eco2/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco2/src/tb/models/sgdma_sram_seed_pkg.sv", "build/eco2/src/tb/models/fakeram_256x64.sv"]

# The tile's views are written from the tile after its ECO, one corner a session, and its
# own sign-off run is that of the ECO configuration
[[macro]]
name = "sgdma_tile"
lef = "build/eco2/sgdma_tile/abstract/sgdma_tile.lef"
gds = "build/eco2/sgdma_tile/final.gds"
lib = { slow = "build/eco2/sgdma_tile/abstract/sgdma_tile_SS.lib", typical = "build/eco2/sgdma_tile/abstract/sgdma_tile_TT.lib", fast = "build/eco2/sgdma_tile/abstract/sgdma_tile_FF.lib" }
report = "build/signoff/sgdma_tile_eco2/report.json"

# Scan is sampled by the tester at 100 MHz; in the at-speed modes the outputs keep a small
# outside delay after the chains' lockup latches
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.05]

# The link and memory budgets hold in scan shift too
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_tile_in*", "scan_tile_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the end of the top's chains"

# APB inputs that no register reads
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "registers are whole 32-bit words, and the interface ignores apb_pprot"

[[allow]]
what = "unread_input"
names = ["apb_pstrb[2]", "apb_pstrb[3]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "every writable register field lies in bits 15:0, so the upper half of a write and its strobes are ignored"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.acknowledge_q", "u_apb_bridge.request_q", "u_tap.bist_request_q"]
reason = "APB request and acknowledge between pclk and clk and the BIST request from tck, each a single bit into a two-stage sgdma_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done_flag_q", "u_mbist.fail_q", "u_mbist.fault_desc0_q", "u_mbist.fault_desc1_q", "u_mbist.fault_log_q", "u_mbist.hold_q"]
reason = "the BIST status goes to tck bit by bit through one two-stage sgdma_sync, and is read whole only when busy (hold_q) reads 0: each bit's path is bounded to one clk period, and done and the fault bits are final two clk cycles before busy falls, so a tck edge that takes busy 0 takes the final result"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.test_mode_q"]
to = ["u_test_mode_clk.stage1_q"]
modes = ["func"]
reason = "test_mode from the TAP enters clk only through its own two-stage sgdma_sync, whose output overrides the other synchronizers; the test modes hold both by case analysis"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_rst_n_clk.stage1_q", "u_reset.u_rst_n_pclk.stage1_q"]
reason = "rst_n is asserted asynchronously and released through a synchronizer in clk and in pclk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset.u_presetn_clk.stage1_q", "u_reset.u_presetn_pclk.stage1_q"]
reason = "presetn is asserted asynchronously and released through a synchronizer in clk and in pclk"

[[crossing]]
scheme = "reset"
from = ["u_reset.pclk_half_reset_q"]
reason = "the pclk half of the APB bridge reports that it has taken the reset, and the clk half stays in reset until that report has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_write_q", "u_apb_bridge.hold_wdata_q", "u_apb_bridge.hold_strb_q", "u_apb_bridge.hold_addr_q"]
to = ["u_apb_bridge.reg_write_q", "u_apb_bridge.reg_wdata_q", "u_apb_bridge.reg_strb_q", "u_apb_bridge.reg_addr_q"]
reason = "the APB request is held in pclk registers from before the request toggles until the acknowledge returns, and clk loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.response_error_q", "u_apb_bridge.response_rdata_q"]
to = ["u_apb_bridge.pslverr_q", "u_apb_bridge.prdata_q"]
reason = "the response is held in clk registers from before the acknowledge toggles, and pclk loads it only on the synchronized acknowledge"
