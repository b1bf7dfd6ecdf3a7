`verilator_config
// The package holds sizes for every unit, and the tile ignores the reserved
// descriptor bits and the fence bit, which dispatch uses.
lint_off -rule UNUSEDPARAM -file "*rtl/sgdma_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/sgdma_tile_intake.sv" -match "*pin_desc*"
