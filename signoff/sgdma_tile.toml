include = "signoff/sgdma_tile.limits.toml"
design = "designs/sgdma_tile.json"

[files]
synth = "build/sgdma_tile/synth.v"
def = "build/sgdma_tile/final.def"
gds = "build/sgdma_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sgdma_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sgdma_tile/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sgdma_tile/capture.sdc"]

# The tile's memory-port budgets, derived from the top's 300 ps
[[timing.port]]
name = "mem_*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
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
