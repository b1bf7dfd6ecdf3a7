# SLVT share of each level, and idle against full-load power of the tiles and the top

.PHONY: check-vt check-power

PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# SLVT share
VT_OUT := build/checks/vt
VT_CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
VT_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	build/eco2/sgdma_tile/abstract/sgdma_tile.lef
VT_LEVELS ?= build/eco2/sgdma_tile/final.def build/eco2/sgdma_top/final.def

# The check must first be seen to fail on a layout with too much SLVT and on one with a cell
# that it cannot size.
check-vt:
	@mkdir -p $(VT_OUT)
	! $(PYTHON) scripts/vt_share.py tests/cases/vt_share_slvt_heavy.def --lef $(VT_CELL_LEFS) > $(VT_OUT)/slvt_heavy.txt
	grep -q '^  FAIL: SLVT is 63.16%' $(VT_OUT)/slvt_heavy.txt
	! $(PYTHON) scripts/vt_share.py tests/cases/vt_share_unknown_cell.def --lef $(VT_CELL_LEFS) > $(VT_OUT)/unknown_cell.txt
	grep -q '^  FAIL: 1 cells of 1 masters cannot be classified' $(VT_OUT)/unknown_cell.txt
	$(PYTHON) scripts/vt_share.py $(VT_LEVELS) --lef $(VT_CELL_LEFS) $(VT_MACRO_LEFS) > $(VT_OUT)/levels.txt; \
		status=$$?; cat $(VT_OUT)/levels.txt; exit $$status

# Idle against full-load power
# The RTL of the top runs the bench's workload and an idle block, and the pins of the top
# and of each tile are recorded. Each tile's routed netlist and the top's netlist (with the
# tiles' recorded outputs in place of the tiles) then replay their pins, and OpenSTA reads
# the dump of each window. Until the top is routed its placed netlist stands in, without
# parasitics. POWER_CORNERS lists the corners, and the requirement is judged at POWER_JUDGE.
# The verdict is then taken again on the same reports with a limit far below any real
# figure, and must fail.
POWER_OUT := build/checks/power
POWER_CORNERS ?= SS TT
POWER_JUDGE ?= SS
POWER_LIMIT ?= 0.15
POWER_JOBS ?= 4
POWER_TILE_NETLIST ?= build/eco2/sgdma_tile/final.v
POWER_TILE_SPEF ?= build/eco2/sgdma_tile/final.spef
POWER_TOP_NETLIST ?= build/eco2/sgdma_top/final.v
POWER_TOP_SPEF ?= build/eco2/sgdma_top/final.spef
POWER_TILE_VIEWS ?= build/eco2/sgdma_tile/abstract

# The layouts are copied first, so that a level rebuilt during the check cannot mix two
# netlists into one result.
POWER_IN := $(POWER_OUT)/inputs
POWER_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
	$(POWER_IN)/sgdma_tile_CORNER.lib
POWER_RTL = $(shell $(PYTHON) flow/lib/rtl_files.py sgdma_top build/eco2/src/rtl || echo rtl-incomplete)
POWER_SRAM_MODELS := tb/models/sgdma_sram_seed_pkg.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv
POWER_BENCH := $(addprefix build/eco2/src/,tb/sgdma_tb_pkg.sv tb/sgdma_tb_memory.sv tb/sgdma_tb_apb.sv tb/sgdma_tb_tap.sv tb/sgdma_tb.sv)
POWER_TRACE := tb/power/power_tile_trace.sv tb/power/power_top_trace.sv tb/power/power_trace_bind.sv
POWER_REPORT = $(POWER_OUT) --tile-netlist $(POWER_IN)/sgdma_tile.v --tile-spef $(POWER_IN)/sgdma_tile.spef \
	--tile-sdc constraints/sgdma_tile/func.sdc --top-netlist $(POWER_IN)/sgdma_top.v \
	--top-spef '$(if $(POWER_TOP_SPEF),$(POWER_IN)/sgdma_top.spef)' \
	--top-sdc $(ECO2_CONSTRAINTS)/func.sdc --top-macro-libs $(POWER_MACRO_LIBS) --corners $(POWER_CORNERS) \
	--judge $(POWER_JUDGE) --jobs $(POWER_JOBS)
POWER_TILE_REPLAY = $(POWER_OUT)/cells.v $(POWER_IN)/sgdma_tile.v tb/power/power_tile_replay_tb.sv
POWER_TOP_REPLAY = $(POWER_OUT)/cells.v $(POWER_SRAM_MODELS) $(POWER_IN)/sgdma_top_stubs.v tb/power/power_tile_stub.sv \
	$(POWER_OUT)/power_tap_state.sv tb/power/power_top_replay_tb.sv

check-power: $(POWER_TILE_NETLIST) $(POWER_TILE_SPEF) $(POWER_TOP_NETLIST) eco2-src
	@rm -rf $(POWER_OUT)
	@mkdir -p $(POWER_OUT)/workload $(POWER_OUT)/idle $(POWER_IN)
	cp $(POWER_TILE_NETLIST) $(POWER_IN)/sgdma_tile.v
	cp $(POWER_TILE_SPEF) $(POWER_IN)/sgdma_tile.spef
	cp $(POWER_TOP_NETLIST) $(POWER_IN)/sgdma_top.v
	$(if $(POWER_TOP_SPEF),cp $(POWER_TOP_SPEF) $(POWER_IN)/sgdma_top.spef)
	$(foreach corner,$(POWER_CORNERS),cp $(POWER_TILE_VIEWS)/sgdma_tile_$(corner).lib $(POWER_IN) &&) true
	$(PYTHON) scripts/scan_sim.py models $(POWER_OUT)/cells.v --netlist $(POWER_IN)/sgdma_tile.v $(POWER_IN)/sgdma_top.v \
		--sources $(POWER_SRAM_MODELS)
	$(PYTHON) scripts/idle_power.py tap-state $(POWER_IN)/sgdma_top.v $(POWER_OUT)/power_tap_state.sv

# the top's netlist with a stand-in for each tile
	sed 's/^ sgdma_tile u_tile/ power_tile_stub u_tile/' $(POWER_IN)/sgdma_top.v > $(POWER_IN)/sgdma_top_stubs.v
	test $$(grep -c '^ power_tile_stub u_tile' $(POWER_IN)/sgdma_top_stubs.v) -eq 8

	$(call simulate,sgdma_tb,$(POWER_SRAM_MODELS) $(POWER_RTL) $(POWER_OUT)/cells.v $(POWER_BENCH) $(POWER_TRACE),\
		$(POWER_OUT)/workload/sim.log,+test=workload +trace_dir=$(POWER_OUT)/workload)
	$(call simulate,power_idle_tb,$(POWER_SRAM_MODELS) $(POWER_RTL) $(POWER_OUT)/cells.v tb/power/power_idle_tb.sv \
		$(POWER_TRACE),$(POWER_OUT)/idle/sim.log,+trace_dir=$(POWER_OUT)/idle)

	for run in workload idle; do \
		for tile in 0 1 2 3 4 5 6 7; do \
			arguments=$$($(PYTHON) scripts/idle_power.py replay $(POWER_OUT)/$$run $$run tile$$tile) || exit 1; \
			$(call simulate,power_tile_replay_tb,$(POWER_TILE_REPLAY),$(POWER_OUT)/$$run/replay_tile$$tile.log,\
				$$arguments) || exit 1; \
		done; \
		arguments=$$($(PYTHON) scripts/idle_power.py replay $(POWER_OUT)/$$run $$run top) || exit 1; \
		$(call simulate,power_top_replay_tb,$(POWER_TOP_REPLAY),$(POWER_OUT)/$$run/replay_top.log,$$arguments) \
			|| exit 1; \
	done

	$(PYTHON) scripts/idle_power.py report $(POWER_REPORT) --limit $(POWER_LIMIT) > $(POWER_OUT)/summary.txt; \
		status=$$?; cat $(POWER_OUT)/summary.txt; exit $$status

	! $(PYTHON) scripts/idle_power.py report $(POWER_REPORT) --reuse --limit 0.01 > $(POWER_OUT)/low_limit.txt
	grep -q '^  FAIL: idle standard-cell power of the top and the eight tiles' $(POWER_OUT)/low_limit.txt
