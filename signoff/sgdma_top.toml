include = ["signoff/sgdma_top.limits.toml", "signoff/sgdma_top.bumps.toml"]
design = "design.json"

[files]
synth = "build/sgdma_top/synth.v"
def = "build/sgdma_top/final.def"
gds = "build/sgdma_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sgdma_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sgdma_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sgdma_top/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/sgdma_top/bist.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/sgdma_sram_seed_pkg.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/sgdma_sram_seed_pkg.sv", "tb/models/fakeram_256x64.sv"]

# The tile's views are written from the routed tile, one corner a session
[[macro]]
name = "sgdma_tile"
lef = "build/sgdma_tile/abstract/sgdma_tile.lef"
gds = "build/sgdma_tile/final.gds"
lib = { slow = "build/sgdma_tile/abstract/sgdma_tile_SS.lib", typical = "build/sgdma_tile/abstract/sgdma_tile_TT.lib", fast = "build/sgdma_tile/abstract/sgdma_tile_FF.lib" }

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
