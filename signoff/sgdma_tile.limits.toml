# Issoudun-SGDMA copy tile, hardened once and placed eight times in sgdma_top.
# Port budgets of the partition are derived from the top's and kept in the tile's own configuration.
kind = "block"
kit = "asap7"

# Twice the tile's planned 38,000 cells at a reorder-queue depth of 16.
cells = 76000

# The tile's share of the 3% static drop, taken at the workload's own power.
# At 1.25 times that power it is 0.625%, and the top keeps 2.375%.
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Main clock at 1.5 GHz: setup uncertainty 3% of the period, hold 8 ps.
[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 0.6667
uncertainty_ns = [0.008, 0.020]

# Scan shift at 100 MHz on the same clock pin.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Outline at RTL freeze: 157.0 um x 126.1 um, 1.25:1 at 62% routed utilization,
# with 2% for a change that a failing target calls for.
[[goal]]
figure = "die_area_um2"
max = 20200
