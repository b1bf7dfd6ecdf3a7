# Issoudun-SGDMA top: eight sgdma_tile partitions, the descriptor queue, dispatch,
# semaphores and completion log, APB4 registers, TAP and memory BIST.
kind = "block"
kit = "asap7"

# Twice the planned 20,000 cells of the top's own logic.
cells = 40000

# The top's share of the 3% static drop, taken at the workload's own power with the
# tiles at their own runs' power. At 1.25 times that power it is 2.375%, and the tile keeps 0.625%.
[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each SRAM counts as 2.5 mW in the power and IR analysis.
[power]
macro_mw = { fakeram_256x128 = 2.5, fakeram_256x64 = 2.5 }

# Main clock at 1.5 GHz in functional, at-speed capture and memory BIST modes.
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "bist"]
period_ns = 0.6667
uncertainty_ns = [0.008, 0.020]

# Scan shift at 100 MHz on the same clock pin.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# APB clock, asynchronous to clk.
[[timing.clock]]
name = "pclk"
modes = ["func", "shift", "capture", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# TAP clock, asynchronous to clk.
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "bist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.600]

# Shared-memory ports of all eight tiles.
[[timing.port]]
name = "mem_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# Descriptor link from the command processor, across the cluster.
[[timing.port]]
name = "desc_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.367]
output_ns = [0.0, 0.367]

# Semaphore link to the cluster sync unit.
[[timing.port]]
name = "sem_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

# APB4 register port on pclk.
[[timing.port]]
name = "apb_*"
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# TAP data pins on tck.
[[timing.port]]
name = "tap_*"
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Each tile sustains at least 28 bytes per cycle on the mixed-stride workload.
[[goal]]
figure = "bench_worst_tile_bytes_per_cycle"
min = 28.0

# Read data at the tile port to write leaving the tile, without collisions.
[[goal]]
figure = "bench_read_to_write_cycles"
max = 7

# Outline at RTL freeze: two rows of four tiles around the spine, 646.7 um x 360.2 um,
# with room for the tile's 2%.
[[goal]]
figure = "die_area_um2"
max = 237000
