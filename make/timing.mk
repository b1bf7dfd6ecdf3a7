# Flat timing of release 1.3's top with its tiles, and clock skew within a tile and across the
# levels

PYTHON ?= python3
SIGNOFF_DIR ?= signoff
FLAT_OUT ?= build/checks/flat
SKEW_OUT ?= build/checks/skew

# FLAT_STAGE=placed times the placed top with ideal top clocks and estimated parasitics,
# for use before the top is routed
FLAT_STAGE ?= final
FLAT_ARGS ?= --top-netlist build/eco2/sgdma_top/final.v --top-spef build/eco2/sgdma_top/final.spef \
	--tile-netlist build/eco2/sgdma_tile/final.v --tile-spef build/eco2/sgdma_tile/final.spef \
	--tile-views build/eco2/sgdma_tile/abstract --constraints $(ECO2_CONSTRAINTS)
SKEW_ARGS ?= --tile-netlist build/eco2/sgdma_tile/final.v --tile-spef build/eco2/sgdma_tile/final.spef

.PHONY: flat-timing check-skew

flat-timing: $(ECO2_TOP)/final.gds
	$(PYTHON) scripts/flat_timing.py --stage $(FLAT_STAGE) --out $(FLAT_OUT) --pending $(SIGNOFF_DIR)/pending $(FLAT_ARGS)

# The skew across the levels is read from the last flat-timing run, which must be on the
# current netlists
check-skew:
	$(PYTHON) scripts/clock_skew.py --flat $(FLAT_OUT) --out $(SKEW_OUT) --pending $(SIGNOFF_DIR)/pending $(SKEW_ARGS)

# The top's port paths under the flow's extraction and under that of the last sign-off run
# of the top, one corner a session
PORT_READINGS_OUT ?= build/checks/port_readings
SIGNOFF_TOP_PARASITICS ?= build/signoff/sgdma_top/parasitics
.PHONY: port-readings
port-readings:
	@mkdir -p $(PORT_READINGS_OUT)
	$(foreach corner,SS FF,CORNER=$(corner) EXTRACTION=flow SPEF=build/sgdma_top/final.spef \
		$(call layout,flow/sgdma_top/port_readings.tcl,$(PORT_READINGS_OUT)/flow_$(corner).log) && \
		CORNER=$(corner) EXTRACTION=signoff SPEF=$(SIGNOFF_TOP_PARASITICS)/$(corner).spef \
		$(call layout,flow/sgdma_top/port_readings.tcl,$(PORT_READINGS_OUT)/signoff_$(corner).log) &&) true
	$(PYTHON) scripts/port_readings.py $(PORT_READINGS_OUT)/*.log --out $(PORT_READINGS_OUT)/summary.txt
