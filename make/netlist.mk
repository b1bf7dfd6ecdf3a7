# IDCODE and memory BIST through the TAP on release 1.3's netlists

.PHONY: netlist-test

NETLIST_OUT := build/checks/netlist
NETLIST_TOP ?= $(ECO2_TOP)/final.v
NETLIST_TILE ?= $(ECO2_TILE)/final.v
NETLIST_BENCH := $(ECO2_SRC)/tb/sgdma_tb_pkg.sv $(ECO2_SRC)/tb/sgdma_tb_tap.sv tb/gate/netlist_tb.sv
NETLIST_SECONDS ?= 900
NETLIST_RUNS := clean stuck_desc0 stuck_desc1 stuck_log

# $(call netlist_run,name,plusargs): one simulation, its exit code and seconds in name.status
netlist_run = start=$$(date +%s); \
	timeout $(NETLIST_SECONDS) $(call simulate,netlist_tb,$(NETLIST_OUT)/cells.v $(SRAM_MODELS) $(NETLIST_TILE) \
	$(NETLIST_TOP) $(NETLIST_OUT)/tap_state.sv $(NETLIST_BENCH),$(NETLIST_OUT)/$(1).log,$(2)); \
	echo $$? $$(($$(date +%s) - start)) > $(NETLIST_OUT)/$(1).status

netlist-test: $(NETLIST_TOP) $(NETLIST_TILE) $(NETLIST_BENCH)
	@mkdir -p $(NETLIST_OUT)
	@rm -f $(NETLIST_OUT)/*.log $(NETLIST_OUT)/*.status $(NETLIST_OUT)/tap_state.sv
	$(PYTHON) scripts/scan_sim.py models $(NETLIST_OUT)/cells.v --netlist $(NETLIST_TOP) $(NETLIST_TILE) \
		--sources $(SRAM_MODELS)
	$(PYTHON) scripts/netlist_test.py tap-state $(NETLIST_TOP) $(NETLIST_OUT)/tap_state.sv

# fault-free SRAMs, then one stuck bit in each
	$(call netlist_run,clean,+seed=1)
	$(call netlist_run,stuck_desc0,+seed=2 +stuck_memory=desc0 +stuck_address=3 +stuck_bit=126 +stuck_value=0)
	$(call netlist_run,stuck_desc1,+seed=3 +stuck_memory=desc1 +stuck_address=165 +stuck_bit=77 +stuck_value=1)
	$(call netlist_run,stuck_log,+seed=4 +stuck_memory=log +stuck_address=255 +stuck_bit=40 +stuck_value=0)
	$(PYTHON) scripts/netlist_test.py verdict $(NETLIST_OUT) $(NETLIST_RUNS) --limit $(NETLIST_SECONDS)
