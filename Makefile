# Issoudun-SGDMA: synthesis and layout of sgdma_tile and sgdma_top

include tools/tools.mk

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export THREADS
RTL_DIR ?= rtl
PYTHON ?= python3
SIGNOFF_DIR ?= signoff

TILE := sgdma_tile
TOP := sgdma_top
TILE_OUT := build/$(TILE)
TOP_OUT := build/$(TOP)

SRAM_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
FLOW_LIB := $(wildcard flow/lib/*.tcl)
SCAN_SCRIPT := scripts/scan_insert.tcl
TILE_SDC := $(wildcard constraints/$(TILE)/*)
TOP_SDC := $(wildcard constraints/$(TOP)/*)
CORNERS := SS TT FF
TILE_VIEWS = $(TILE_OUT)/abstract/$(TILE).lef $(foreach corner,$(CORNERS),$(TILE_OUT)/abstract/$(TILE)_$(corner).lib)

.PHONY: all ci synth-tile synth-top counts-tile counts-top floorplan-tile floorplan-top place-tile place-top \
	abstract-tile check-tile check-top early-tile early-top clean FORCE
.DELETE_ON_ERROR:

all: place-tile place-top

ci: check-tile check-top early-tile early-top

# Content stamps
# A stage is redone when the content of its inputs changes, not their dates. Each stamp holds
# a hash of the stage's inputs and settings, and is rewritten only when that hash differs.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# RTL of each level
# The top's synthesis sees the tile as a black box, so it needs only the tile's own file.
TILE_RTL = $(shell $(PYTHON) flow/lib/rtl_files.py $(TILE) $(RTL_DIR) || echo rtl-incomplete)
TOP_RTL = $(shell $(PYTHON) flow/lib/rtl_files.py $(TOP) $(RTL_DIR) --stop $(TILE) || echo rtl-incomplete)

# Synthesis
synth-tile: $(TILE_OUT)/synth.v
synth-top: $(TOP_OUT)/synth.v

$(TILE_OUT)/stamps/synth: FORCE
	$(call stamp,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl tools/tools.mk flow/lib/platform.tcl,$(SYNTH_VERSION) $(SYNTH_EFFORT))

$(TILE_OUT)/synth.v: $(TILE_OUT)/stamps/synth
	@mkdir -p $(TILE_OUT)/reports/synth
	$(call synthesize,$(TILE),$(TILE_RTL),constraints/$(TILE)/func.sdc,$@,$(TILE_OUT)/reports/synth,,,0)

$(TOP_OUT)/stamps/synth: FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk flow/lib/platform.tcl,$(SYNTH_VERSION) $(SYNTH_EFFORT))

$(TOP_OUT)/synth.v: $(TOP_OUT)/stamps/synth
	@mkdir -p $(TOP_OUT)/reports/synth
	$(call synthesize,$(TOP),$(TOP_RTL),constraints/$(TOP)/func.sdc,$@,$(TOP_OUT)/reports/synth,$(TILE),$(SRAM_LIBS),0)

# Cells per unit, from a run that keeps every module
counts-tile: $(TILE_OUT)/reports/counts/cells.txt
counts-top: $(TOP_OUT)/reports/counts/cells.txt

$(TILE_OUT)/reports/counts/cells.txt: $(TILE_OUT)/stamps/synth
	@mkdir -p $(@D)
	$(call synthesize,$(TILE),$(TILE_RTL),constraints/$(TILE)/func.sdc,$(@D)/netlist.v,$(@D),,,1)

$(TOP_OUT)/reports/counts/cells.txt: $(TOP_OUT)/stamps/synth
	@mkdir -p $(@D)
	$(call synthesize,$(TOP),$(TOP_RTL),constraints/$(TOP)/func.sdc,$(@D)/netlist.v,$(@D),$(TILE),$(SRAM_LIBS),1)

# Floorplan, power grid and pins
floorplan-tile: $(TILE_OUT)/floorplan.odb
floorplan-top: $(TOP_OUT)/floorplan.odb

$(TILE_OUT)/stamps/floorplan: $(TILE_OUT)/synth.v FORCE
	$(call stamp,$< $(FLOW_LIB) $(TILE_SDC) flow/$(TILE)/setup.tcl flow/$(TILE)/floorplan.tcl flow/$(TILE)/pdn.tcl tools/tools.mk,$(PNR_VERSION))

$(TILE_OUT)/floorplan.odb: $(TILE_OUT)/stamps/floorplan
	@mkdir -p $(TILE_OUT)/reports/floorplan
	$(call layout,flow/$(TILE)/floorplan.tcl,$(TILE_OUT)/reports/floorplan/floorplan.log)

$(TOP_OUT)/stamps/floorplan: $(TOP_OUT)/synth.v $(TILE_OUT)/abstract/$(TILE).lef FORCE
	$(call stamp,$< $(TILE_VIEWS) $(FLOW_LIB) $(TOP_SDC) flow/$(TOP)/setup.tcl flow/$(TOP)/floorplan.tcl flow/$(TOP)/pdn.tcl tools/tools.mk,$(PNR_VERSION))

$(TOP_OUT)/floorplan.odb: $(TOP_OUT)/stamps/floorplan
	@mkdir -p $(TOP_OUT)/reports/floorplan
	$(call layout,flow/$(TOP)/floorplan.tcl,$(TOP_OUT)/reports/floorplan/floorplan.log)

# Scan swap, global placement, chains by location and detailed placement
place-tile: $(TILE_OUT)/placed.odb
place-top: $(TOP_OUT)/placed.odb

$(TILE_OUT)/stamps/place: $(TILE_OUT)/floorplan.odb FORCE
	$(call stamp,$< $(FLOW_LIB) $(SCAN_SCRIPT) flow/$(TILE)/setup.tcl flow/$(TILE)/place.tcl tools/tools.mk,$(PNR_VERSION))

$(TILE_OUT)/placed.odb: $(TILE_OUT)/stamps/place
	@mkdir -p $(TILE_OUT)/reports/place
	$(call layout,flow/$(TILE)/place.tcl,$(TILE_OUT)/reports/place/place.log)

$(TOP_OUT)/stamps/place: $(TOP_OUT)/floorplan.odb FORCE
	$(call stamp,$< $(TILE_VIEWS) $(FLOW_LIB) $(SCAN_SCRIPT) flow/$(TOP)/setup.tcl flow/$(TOP)/place.tcl tools/tools.mk,$(PNR_VERSION))

$(TOP_OUT)/placed.odb: $(TOP_OUT)/stamps/place
	@mkdir -p $(TOP_OUT)/reports/place
	$(call layout,flow/$(TOP)/place.tcl,$(TOP_OUT)/reports/place/place.log)

# The tile's abstract and timing views for the top, one session a corner
abstract-tile: $(TILE_OUT)/abstract/$(TILE).lef

$(TILE_OUT)/stamps/abstract: $(TILE_OUT)/placed.odb FORCE
	$(call stamp,$< $(FLOW_LIB) $(TILE_SDC) flow/$(TILE)/setup.tcl flow/$(TILE)/abstract.tcl tools/tools.mk,$(PNR_VERSION) $(CORNERS))

$(TILE_OUT)/abstract/$(TILE).lef: $(TILE_OUT)/stamps/abstract
	@mkdir -p $(@D)
	@rm -f $(@D)/*.lib
	$(foreach corner,$(CORNERS),CORNER=$(corner) $(call layout,flow/$(TILE)/abstract.tcl,$(@D)/abstract_$(corner).log) &&) true

# Checks of the placed design
check-tile: $(TILE_OUT)/placed.odb
	$(PYTHON) scripts/check_floorplan.py $(TILE) $(TILE_OUT)

check-top: $(TOP_OUT)/placed.odb
	$(PYTHON) scripts/check_floorplan.py $(TOP) $(TOP_OUT)

early-tile: $(TILE_OUT)/placed.odb
	signoff run $(SIGNOFF_DIR)/$(TILE).toml --early $(TILE_OUT)/placed.def

early-top: $(TOP_OUT)/placed.odb
	signoff run $(SIGNOFF_DIR)/$(TOP).toml --early $(TOP_OUT)/placed.def

# Later stages
.PHONY: clock-tile clock-top route-tile route-top eco-tile eco-top finish-tile finish-top signoff
clock-tile clock-top route-tile route-top eco-tile eco-top finish-tile finish-top signoff:
	@echo "$@: this stage is not part of the flow yet" >&2
	@exit 1

clean:
	rm -rf $(TILE_OUT) $(TOP_OUT)
