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

# Release 1.2 is the functional ECO of release 1.1's layouts (make/eco.mk), and release
# 1.3 that of release 1.2's (make/eco2.mk)
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_TILE := $(ECO)/$(TILE)
ECO_TOP := $(ECO)/$(TOP)
ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_TILE := $(ECO2)/$(TILE)
ECO2_TOP := $(ECO2)/$(TOP)
ECO2_CONSTRAINTS := constraints/$(TOP)/eco2
ECO2_TOP_SDC := $(sort $(wildcard $(ECO2_CONSTRAINTS)/*.sdc $(ECO2_CONSTRAINTS)/*.tcl))

SRAM_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
FLOW_LIB := $(filter-out flow/lib/eco.tcl flow/lib/eco_cones.tcl,$(wildcard flow/lib/*.tcl))
SCAN_SCRIPT := scripts/scan_insert.tcl
TILE_SDC := $(sort $(wildcard constraints/$(TILE)/*.sdc constraints/$(TILE)/*.tcl))
TOP_SDC := $(sort $(wildcard constraints/$(TOP)/*.sdc constraints/$(TOP)/*.tcl))
CORNERS := SS TT FF
TILE_VIEWS = $(TILE_OUT)/abstract/$(TILE).lef $(foreach corner,$(CORNERS),$(TILE_OUT)/abstract/$(TILE)_$(corner).lib)

.PHONY: all ci synth-tile synth-top counts-tile counts-top area-kinds floorplan-tile floorplan-top place-tile place-top \
	abstract-tile check-tile check-top early-tile early-top equiv-tile equiv-top clean FORCE
.DELETE_ON_ERROR:

all: finish-tile finish-top

# CI: the sources of release 1.3, then the flow of both levels to release 1.1's GDS, the
# checks of the layout and the functional ECOs of both levels to release 1.3, and at the end
# the equivalence of each level's last netlist with the patched RTL, whose synthesis runs
# with the tests of the ECO's sources.
# The command's runs on the sources read nothing that the flow writes, so they, the unit
# tests, the tests of the ECO's sources and the flow run as separate parts, CI_PARTS at a
# time and each on THREADS threads. The longest parts are listed first.
# Make prints each command's output whole when it ends. The first step that fails stops its
# part, and the run fails once the other parts have ended. The patched copies of the sources
# are made first, since several parts read them and each would otherwise make them anew.
CI_OUT := build/ci
CI_PARTS ?= 4

# The sign-off configurations of release 1.3, the ECO of release 1.2's layouts
SIGNOFF_TILE ?= $(SIGNOFF_DIR)/$(TILE)_eco2.toml
SIGNOFF_TOP ?= $(SIGNOFF_DIR)/$(TOP)_eco2.toml

.PHONY: ci-sources-tile ci-sources-top ci-unit-tests ci-eco-tests ci-layout
ci:
	$(MAKE) --no-print-directory eco-src eco2-src
	$(MAKE) -j $(CI_PARTS) --output-sync=line --no-print-directory \
		ci-layout ci-unit-tests ci-eco-tests ci-sources-top ci-sources-tile
	$(MAKE) --no-print-directory eco2-equiv-tile eco2-equiv-top

ci-sources-tile: eco2-src
	signoff run $(SIGNOFF_TILE) -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(CI_OUT)/$(TILE)

ci-unit-tests:
	$(PYTHON) tests/model/test_model.py
	$(PYTHON) tests/scripts/test_spef_join.py
	$(MAKE) unit-gate
	$(MAKE) unit-queue
	$(MAKE) unit-survivors

ci-eco-tests: eco2-src
	$(MAKE) eco2-synth
	$(MAKE) stray-credit-rtl
	$(MAKE) queue-age
	$(MAKE) top-faults

ci-sources-top: eco2-src
	signoff run $(SIGNOFF_TOP) -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(CI_OUT)/$(TOP)

ci-layout:
	$(MAKE) finish-tile finish-top
	$(MAKE) check-tile check-top
	$(MAKE) early-tile early-top EARLY_OUT=$(CI_OUT)
	$(PYTHON) scripts/check_placed_slack.py $(TILE) $(TOP) --build build --pending $(SIGNOFF_DIR)/pending
	$(PYTHON) scripts/bump_sources.py $(TOP_OUT)/final.def $(CI_OUT)/sgdma_top.bumps.toml
	cmp $(CI_OUT)/sgdma_top.bumps.toml $(SIGNOFF_DIR)/sgdma_top.bumps.toml
	$(MAKE) eco2

# Content stamps
# A stage is redone when the content of its inputs changes, not their dates. Each stamp holds
# a hash of the stage's inputs and settings, and is rewritten only when that hash differs.
# The new hash goes to a file of the shell's own, since parallel parts of CI check the same
# stamp at once.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1); printf '%s\n' $(2); } | sha256sum > $$new && \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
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

# Tile cells by unit and by kind, from the same run
area-kinds: $(TILE_OUT)/reports/counts/kinds.tsv

$(TILE_OUT)/reports/counts/kinds.tsv: $(TILE_OUT)/reports/counts/cells.txt scripts/area_kinds.py
	$(PYTHON) scripts/area_kinds.py $(TILE_OUT)/reports/counts/netlist.v > $@.new
	mv $@.new $@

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

$(TILE_OUT)/stamps/abstract: $(TILE_OUT)/final.gds FORCE
	$(call stamp,$(TILE_OUT)/final.odb $(TILE_OUT)/final.spef $(FLOW_LIB) $(TILE_SDC) flow/$(TILE)/setup.tcl flow/$(TILE)/abstract.tcl tools/tools.mk,$(PNR_VERSION) $(CORNERS))

$(TILE_OUT)/abstract/$(TILE).lef: $(TILE_OUT)/stamps/abstract
	@mkdir -p $(@D)
	@rm -f $(@D)/*.lib
	$(foreach corner,$(CORNERS),CORNER=$(corner) $(call layout,flow/$(TILE)/abstract.tcl,$(@D)/abstract_$(corner).log) &&) true

# Checks of the placed design
check-tile: $(TILE_OUT)/placed.odb
	$(PYTHON) scripts/check_floorplan.py $(TILE) $(TILE_OUT)

check-top: $(TOP_OUT)/placed.odb
	$(PYTHON) scripts/check_floorplan.py $(TOP) $(TOP_OUT)

EARLY_OUT ?= build/signoff

early-tile: $(TILE_OUT)/placed.odb
	signoff run $(SIGNOFF_DIR)/$(TILE).toml -j $(THREADS) --early $(TILE_OUT)/placed.def --out $(EARLY_OUT)/$(TILE).early

early-top: $(TOP_OUT)/placed.odb
	signoff run $(SIGNOFF_DIR)/$(TOP).toml -j $(THREADS) --early $(TOP_OUT)/placed.def --out $(EARLY_OUT)/$(TOP).early

# Equivalence of the last netlist of the flow with the RTL. The top's tiles and SRAMs are
# compared at their pins, and scan is held off.
TILE_LAST ?= $(TILE_OUT)/final.v
TOP_LAST ?= $(TOP_OUT)/final.v

equiv-tile: $(TILE_OUT)/final.gds
	$(call equivalence,$(TILE),$(TILE_RTL),$(TILE_LAST),$(TILE_OUT),clk,,scan_out,scan_en=0)

equiv-top: $(TOP_OUT)/final.gds
	$(call equivalence,$(TOP),$(TOP_RTL),$(TOP_LAST),$(TOP_OUT),clk pclk tck,$(TILE),scan_out scan_tile_out,scan_en=0)

# Clock tree of the tile, with setup and hold repair at both corners
.PHONY: clock-tile route-tile finish-tile
clock-tile: $(TILE_OUT)/clock.odb

$(TILE_OUT)/stamps/clock: $(TILE_OUT)/placed.odb FORCE
	$(call stamp,$< $(FLOW_LIB) $(TILE_SDC) flow/$(TILE)/setup.tcl flow/$(TILE)/clock.tcl tools/tools.mk,$(PNR_VERSION))

$(TILE_OUT)/clock.odb: $(TILE_OUT)/stamps/clock
	@mkdir -p $(TILE_OUT)/reports/clock
	$(call layout,flow/$(TILE)/clock.tcl,$(TILE_OUT)/reports/clock/clock.log)

# Global route, repair on global routes, detailed route and extraction
route-tile: $(TILE_OUT)/routed.odb

$(TILE_OUT)/stamps/route: $(TILE_OUT)/clock.odb FORCE
	$(call stamp,$< $(FLOW_LIB) $(TILE_SDC) flow/$(TILE)/setup.tcl flow/$(TILE)/route.tcl tools/tools.mk,$(PNR_VERSION))

$(TILE_OUT)/routed.odb: $(TILE_OUT)/stamps/route
	@mkdir -p $(TILE_OUT)/reports/route
	$(call layout,flow/$(TILE)/route.tcl,$(TILE_OUT)/reports/route/route.log)

# Repair on the routed database, from extracted wires
.PHONY: eco-tile
eco-tile: $(TILE_OUT)/eco.odb

$(TILE_OUT)/stamps/eco: $(TILE_OUT)/routed.odb FORCE
	$(call stamp,$< $(TILE_OUT)/routed.spef $(FLOW_LIB) $(TILE_SDC) flow/$(TILE)/setup.tcl flow/$(TILE)/eco.tcl tools/tools.mk,$(PNR_VERSION))

$(TILE_OUT)/eco.odb: $(TILE_OUT)/stamps/eco
	@mkdir -p $(TILE_OUT)/reports/eco
	$(call layout,flow/$(TILE)/eco.tcl,$(TILE_OUT)/reports/eco/eco.log)

# Fill, final DEF, netlist, parasitics and GDS
finish-tile: $(TILE_OUT)/final.gds

$(TILE_OUT)/stamps/finish: $(TILE_OUT)/eco.odb FORCE
	$(call stamp,$< $(FLOW_LIB) flow/lib/stream_gds.py flow/$(TILE)/setup.tcl flow/$(TILE)/finish.tcl tools/tools.mk,$(PNR_VERSION))

$(TILE_OUT)/final.gds: $(TILE_OUT)/stamps/finish
	@mkdir -p $(TILE_OUT)/reports/finish
	$(call layout,flow/$(TILE)/finish.tcl,$(TILE_OUT)/reports/finish/finish.log)

# Clock tree of the top, with the SRAMs on the register tree
.PHONY: clock-top route-top finish-top
clock-top: $(TOP_OUT)/clock.odb

$(TOP_OUT)/stamps/clock: $(TOP_OUT)/placed.odb FORCE
	$(call stamp,$< $(TILE_VIEWS) $(FLOW_LIB) $(TOP_SDC) flow/$(TOP)/setup.tcl flow/$(TOP)/clock.tcl tools/tools.mk,$(PNR_VERSION))

$(TOP_OUT)/clock.odb: $(TOP_OUT)/stamps/clock
	@mkdir -p $(TOP_OUT)/reports/clock
	$(call layout,flow/$(TOP)/clock.tcl,$(TOP_OUT)/reports/clock/clock.log)

route-top: $(TOP_OUT)/routed.odb

$(TOP_OUT)/stamps/route: $(TOP_OUT)/clock.odb FORCE
	$(call stamp,$< $(TILE_VIEWS) $(FLOW_LIB) $(TOP_SDC) flow/$(TOP)/setup.tcl flow/$(TOP)/route.tcl tools/tools.mk,$(PNR_VERSION))

$(TOP_OUT)/routed.odb: $(TOP_OUT)/stamps/route
	@mkdir -p $(TOP_OUT)/reports/route
	$(call layout,flow/$(TOP)/route.tcl,$(TOP_OUT)/reports/route/route.log)

# Repair on the routed database, from extracted wires
.PHONY: eco-top
eco-top: $(TOP_OUT)/eco.odb

$(TOP_OUT)/stamps/eco: $(TOP_OUT)/routed.odb FORCE
	$(call stamp,$< $(TOP_OUT)/routed.spef $(TILE_VIEWS) $(FLOW_LIB) $(TOP_SDC) flow/$(TOP)/setup.tcl flow/$(TOP)/eco.tcl tools/tools.mk,$(PNR_VERSION))

$(TOP_OUT)/eco.odb: $(TOP_OUT)/stamps/eco
	@mkdir -p $(TOP_OUT)/reports/eco
	$(call layout,flow/$(TOP)/eco.tcl,$(TOP_OUT)/reports/eco/eco.log)

finish-top: $(TOP_OUT)/final.gds

$(TOP_OUT)/stamps/finish: $(TOP_OUT)/eco.odb $(TILE_OUT)/final.gds FORCE
	$(call stamp,$< $(TILE_OUT)/final.gds $(FLOW_LIB) flow/lib/stream_gds.py flow/$(TOP)/setup.tcl flow/$(TOP)/finish.tcl tools/tools.mk,$(PNR_VERSION))

$(TOP_OUT)/final.gds: $(TOP_OUT)/stamps/finish
	@mkdir -p $(TOP_OUT)/reports/finish
	$(call layout,flow/$(TOP)/finish.tcl,$(TOP_OUT)/reports/finish/finish.log)

# Hand-off views of both levels: GDS, abstract, Liberty at each corner, netlist,
# parasitics and the SDC of each mode
# They come from release 1.3's layouts and constraints. Release 1.2's come with
# HANDOFF_LAYOUTS=build/eco HANDOFF_TOP_CONSTRAINTS=constraints/sgdma_top, and release
# 1.1's with HANDOFF_LAYOUTS=build and HANDOFF_SCRIPT=flow/handoff.tcl.
HANDOFF := build/handoff
HANDOFF_LAYOUTS ?= $(ECO2)
HANDOFF_TOP_CONSTRAINTS ?= $(ECO2_CONSTRAINTS)
HANDOFF_SCRIPT ?= flow/eco_handoff.tcl
.PHONY: handoff
handoff: $(HANDOFF)/$(TILE)/$(TILE).gds $(HANDOFF)/$(TOP)/$(TOP).gds

$(HANDOFF)/$(TILE)/$(TILE).gds: $(HANDOFF_LAYOUTS)/$(TILE)/final.gds $(TILE_SDC) $(HANDOFF_SCRIPT)
	rm -rf $(@D) && mkdir -p $(@D)
	$(foreach corner,$(CORNERS),LEVEL=$(TILE) CORNER=$(corner) LAYOUTS=$(HANDOFF_LAYOUTS) \
		$(call layout,$(HANDOFF_SCRIPT),$(@D)/handoff_$(corner).log) &&) true
	cp $(HANDOFF_LAYOUTS)/$(TILE)/final.v $(@D)/$(TILE).v
	cp $(HANDOFF_LAYOUTS)/$(TILE)/final.spef $(@D)/$(TILE).spef
	cp $(HANDOFF_LAYOUTS)/$(TILE)/final.gds $@

$(HANDOFF)/$(TOP)/$(TOP).gds: $(HANDOFF_LAYOUTS)/$(TOP)/final.gds $(TOP_SDC) $(ECO2_TOP_SDC) $(HANDOFF_SCRIPT)
	rm -rf $(@D) && mkdir -p $(@D)
	$(foreach corner,$(CORNERS),LEVEL=$(TOP) CORNER=$(corner) LAYOUTS=$(HANDOFF_LAYOUTS) \
		CONSTRAINTS=$(HANDOFF_TOP_CONSTRAINTS) $(call layout,$(HANDOFF_SCRIPT),$(@D)/handoff_$(corner).log) &&) true
	cp $(HANDOFF_LAYOUTS)/$(TOP)/final.v $(@D)/$(TOP).v
	cp $(HANDOFF_LAYOUTS)/$(TOP)/final.spef $(@D)/$(TOP).spef
	cp $(HANDOFF_LAYOUTS)/$(TOP)/final.gds $@

# The hand-off views opened as the chip integrator would
# Each level's LEF goes into the layout tool over the platform's LEF, and its netlist is
# timed with its SPEF, its Liberty and the SDC of each mode at every corner, one session a
# corner. The top's session takes the tile's hand-off Liberty and LEF. The verdict then
# reads the GDS. It must first fail on a truncated LEF whose other views are missing, and on
# a list of the top's unconstrained endpoints with one missing and one too many.
HANDOFF_CHECK := build/checks/handoff
HANDOFF_BAD := tests/cases/handoff_truncated
HANDOFF_SHORT_LIST := tests/cases/handoff_short_list
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
HANDOFF_VERDICT = $(HANDOFF_PYTHON) scripts/check_handoff.py --tile $(TILE) --corners $(CORNERS) \
	--layer-names $(PLATFORM_DIR)/KLayout/asap7.lyp

# $(call handoff_session,script,folder,settings)
handoff_session = mkdir -p $(2) && HANDOFF_OUT=$(2) $(3) $(call layout,$(1),$(2)/session.log); \
	echo $$? > $(2)/status;
handoff_modes = $(basename $(notdir $(wildcard constraints/$(1)/*.sdc)))

.PHONY: check-handoff
check-handoff:
	rm -rf $(HANDOFF_CHECK)
	$(call handoff_session,scripts/handoff_lef.tcl,$(HANDOFF_CHECK)/truncated/$(TILE)/lef,\
		HANDOFF_LEVEL=$(TILE) HANDOFF_LEF=$(HANDOFF_BAD)/$(TILE)/$(TILE).lef)
	! $(HANDOFF_VERDICT) --views $(HANDOFF_BAD) --out $(HANDOFF_CHECK)/truncated --levels $(TILE) \
		> $(HANDOFF_CHECK)/truncated/verdict.txt
	grep -q '^FAULT $(TILE): abstract: read error' $(HANDOFF_CHECK)/truncated/verdict.txt
	grep -q '^FAULT $(TILE): missing view $(HANDOFF_BAD)/$(TILE)/$(TILE).gds' $(HANDOFF_CHECK)/truncated/verdict.txt
	$(foreach level,$(TILE) $(TOP),\
		$(call handoff_session,scripts/handoff_lef.tcl,$(HANDOFF_CHECK)/$(level)/lef,\
			HANDOFF_LEVEL=$(level) HANDOFF_LEF=$(HANDOFF)/$(level)/$(level).lef)\
		$(foreach corner,$(CORNERS),$(call handoff_session,scripts/handoff_timing.tcl,$(HANDOFF_CHECK)/$(level)/$(corner),\
			HANDOFF_LEVEL=$(level) HANDOFF_CORNER=$(corner) HANDOFF_VIEWS=$(HANDOFF)/$(level) \
			HANDOFF_MODES='$(call handoff_modes,$(level))' HANDOFF_TILE=$(TILE) HANDOFF_TILE_VIEWS=$(HANDOFF)/$(TILE))))
	! $(HANDOFF_VERDICT) --views $(HANDOFF) --out $(HANDOFF_CHECK) --levels $(TOP) \
		--listed $(HANDOFF_SHORT_LIST) > $(HANDOFF_CHECK)/short_list.txt
	grep -q '^FAULT $(TOP): SS func: 1 unconstrained endpoints that unconstrained.txt does not list' \
		$(HANDOFF_CHECK)/short_list.txt
	grep -q '^FAULT $(TOP): SS func: 1 endpoints in unconstrained.txt are constrained' $(HANDOFF_CHECK)/short_list.txt
	$(HANDOFF_VERDICT) --views $(HANDOFF) --out $(HANDOFF_CHECK) --levels $(TILE) $(TOP) --layouts $(HANDOFF_LAYOUTS)

# The top's IR feed points, from the bump array and the final M9 straps. The file is
# committed, and CI fails when the layout has moved the straps under it.
.PHONY: bumps-top
bumps-top: $(TOP_OUT)/final.gds
	$(PYTHON) scripts/bump_sources.py $(TOP_OUT)/final.def $(SIGNOFF_DIR)/sgdma_top.bumps.toml

# Project checks of the final layout that the sign-off command does not make
.PHONY: check-outline throughput-depth4
check-outline: $(ECO2_TILE)/final.gds
	$(PYTHON) scripts/check_tile_outline.py $(ECO2_TILE)/final.def $(ECO2_TILE)/reports/utilization.txt

throughput-depth4: eco2-src
	$(PYTHON) scripts/throughput_depth4.py --rtl $(ECO2_SRC)/rtl

# The whole testbench at another queue depth, on a copy of the RTL (make bench-depth DEPTH=4)
.PHONY: bench-depth
bench-depth:
	$(PYTHON) scripts/bench_depth.py $(DEPTH)

# Sign-off of release 1.3
# Both levels are built to release 1.1's GDS, and the functional ECOs of releases 1.2 and
# 1.3 are applied to it in turn, with the hand-off views of the result. The command judges the ECO configurations:
# the tile first, since the top's run needs the tile's own PASS on the same GDS, and then the top,
# on SIGNOFF_TOP_JOBS cores. The project checks run beside the two, the heaviest first:
# flat timing (15 GB) and the top's scan shift (13 GB) mostly overlap the tile's run, and
# the top's run peaked at 23 GB of its own. Each part's run time and peak memory go to
# build/checks/results/resources.tsv, and each check's exit code to build/checks/results. A
# check that fails must stand in signoff/pending under its key, and a failed command run
# fails the target. SIGNOFF_FLAGS passes options to both command runs, such as --release
# for the release bars and --record to write the figures to runs/signoff.csv.
RESULTS := build/checks/results
RESOURCES := $(RESULTS)/resources.tsv
MEASURED = $(PYTHON) scripts/run_measured.py $(RESOURCES)
SIGNOFF_FLAGS ?=
SIGNOFF_TOP_JOBS ?= 6
PROJECT_CHECKS := flat_timing:flat-timing scan_chains_top:scan-sim-top scan_chains_tile:scan-sim-tile \
	reset_xcheck:xcheck netlist_test:netlist-test slvt_share:check-vt idle_power:check-power \
	clock_skew:check-skew tile_outline:check-outline throughput_depth4:throughput-depth4 tile_gate:unit-gate \
	tile_queue:unit-queue mutant_survivors:unit-survivors stray_credit:stray-credit queue_age:queue-age \
	top_faults:top-faults
.PHONY: signoff signoff-commands signoff-command-tile signoff-command-top project-checks
signoff:
	@mkdir -p $(RESULTS)
	@rm -f $(RESOURCES)
	$(MEASURED) build $(MAKE) finish-tile finish-top eco eco2 eco2-synth handoff scan-doc
	$(MAKE) -j 2 signoff-commands project-checks; echo $$? > $(RESULTS)/checks.status
	@cat $(RESOURCES)
	@for level in $(TILE) $(TOP); do \
		test "$$(cat $(RESULTS)/command_$$level.status)" = 0 || { echo "the sign-off run of $$level failed"; exit 1; }; \
	done
	@test "$$(cat $(RESULTS)/checks.status)" = 0 || { echo "a project check failed"; exit 1; }

signoff-commands:
	$(MAKE) signoff-command-tile
	$(MAKE) signoff-command-top

signoff-command-tile:
	@mkdir -p $(RESULTS)
	$(MEASURED) command_$(TILE) signoff run $(SIGNOFF_TILE) -j $(THREADS) $(SIGNOFF_FLAGS); \
		echo $$? > $(RESULTS)/command_$(TILE).status

signoff-command-top:
	@mkdir -p $(RESULTS)
	$(MEASURED) command_$(TOP) signoff run $(SIGNOFF_TOP) -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS); \
		echo $$? > $(RESULTS)/command_$(TOP).status

project-checks: $(ECO2_TILE)/final.gds $(ECO2_TOP)/final.gds
	@mkdir -p $(RESULTS)
	$(foreach check,$(PROJECT_CHECKS),$(MEASURED) $(firstword $(subst :, ,$(check))) $(MAKE) $(lastword $(subst :, ,$(check))); \
		echo $$? > $(RESULTS)/$(firstword $(subst :, ,$(check))).status; ) true
	$(PYTHON) scripts/check_pending.py $(RESULTS) $(foreach check,$(PROJECT_CHECKS),$(firstword $(subst :, ,$(check)))) \
		--pending $(SIGNOFF_DIR)/pending

clean:
	rm -rf $(TILE_OUT) $(TOP_OUT)

# Unit benches of the tile and the top's survivors run on release 1.3's patched RTL
UNIT_RTL = RTL_SRC=$(ECO2_SRC)/rtl

# Root clock gate of one tile, from inside, with mutants that open or close it wrongly
.PHONY: unit-gate
unit-gate: eco2-src
	$(UNIT_RTL) sh tb/unit/run_tile_gate.sh

# Queue slots and their clock gates, from inside the tile, with mutants
.PHONY: unit-queue
unit-queue: eco2-src
	$(UNIT_RTL) sh tb/unit/run_tile_queue.sh

# Surviving mutants of the top-level testbench, each on its own copy of the RTL
.PHONY: unit-survivors
unit-survivors: eco2-src
	$(UNIT_RTL) sh tb/unit/run_survivors.sh

# Stray write credits at the tile's memory port. The bench must fail on release 1.1's RTL
# and pass on the patched RTL, with and without its probe of the root clock gate, and on the
# tile's ECO netlist, and each mutant of the filter must fail it.
.PHONY: stray-credit stray-credit-rtl
stray-credit-rtl: eco2-src
	sh tb/eco/run_stray_credit.sh rtl rtl fail
	sh tb/eco/run_stray_credit.sh rtl $(ECO2_SRC)/rtl pass
	sh tb/eco/run_stray_credit.sh ports $(ECO2_SRC)/rtl pass
	sh tb/eco/run_stray_credit.sh mutants $(ECO2_SRC)/rtl

stray-credit: stray-credit-rtl $(ECO2_TILE)/final.v
	sh tb/eco/run_stray_credit.sh netlist $(ECO2_TILE)/final.v pass

# Words that wait past the queue stamps' range, in every bank. The bench must fail on
# release 1.2's RTL, pass on release 1.3's at queue depths 16, 4 and 20, and fail on each of
# 16 edits of the word counts, two of them survivors of the sign-off runs. The sign-off
# command runs it on the tile's netlists too.
.PHONY: queue-age
queue-age: eco-src eco2-src
	sh tb/eco/run_queue_age.sh $(ECO_SRC) fail
	sh tb/eco/run_queue_age.sh $(ECO_SRC) fail 4
	sh tb/eco/run_queue_age.sh $(ECO2_SRC) pass
	sh tb/eco/run_queue_age.sh $(ECO2_SRC) pass 4
	sh tb/eco/run_queue_age.sh $(ECO2_SRC) pass 20
	sh tb/eco/run_queue_age.sh mutants $(ECO2_SRC)

# test_mode's crossing, the BIST done bit and the taken completions at the top's pins. Each
# bench must fail on release 1.2's RTL and pass on release 1.3's.
.PHONY: top-faults
top-faults: eco-src eco2-src
	$(foreach bench,test_mode bist_done completion_taken,sh tb/eco/run_top_faults.sh $(bench) $(ECO_SRC) fail && \
		sh tb/eco/run_top_faults.sh $(bench) $(ECO2_SRC) pass &&) true

# Protocol models, outside CI (they need Debian's rumur)
include model/murphi/model.mk

# Scan shift simulation of a level's netlist against its chain files, and the four-state
# start-up check of the RTL
include tools/sim.mk
include make/netlist.mk
include make/power.mk
include make/timing.mk
include make/eco.mk
include make/eco2.mk

.PHONY: scan-sim-tile scan-sim-top xcheck
CHECKS := build/checks
SRAM_MODELS := tb/models/sgdma_sram_seed_pkg.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv
SCAN_TILE_NETLIST ?= $(ECO2_TILE)/final.v
SCAN_TOP_NETLIST ?= $(ECO2_TOP)/final.v
SCAN_TILE_CHAINS ?= $(TILE_OUT)/scan/chains.txt
SCAN_TOP_CHAINS ?= $(TOP_OUT)/scan/chains.txt
SCAN_TOP_ORDER ?= $(TOP_OUT)/scan/tile_chains.txt
SCAN_TILE_SECONDS ?= 900
SCAN_TOP_SECONDS ?= 5400

scan-sim-tile: $(SCAN_TILE_NETLIST) $(SCAN_TILE_CHAINS)
	@mkdir -p $(CHECKS)/scan_tile
	$(PYTHON) scripts/scan_sim.py models $(CHECKS)/scan_tile/cells.v --netlist $(SCAN_TILE_NETLIST)
	$(PYTHON) scripts/scan_sim.py bench tile --netlist $(SCAN_TILE_NETLIST) --chains $(SCAN_TILE_CHAINS) \
		--out $(CHECKS)/scan_tile
	timeout $(SCAN_TILE_SECONDS) $(call simulate,scan_tb,$(CHECKS)/scan_tile/cells.v $(SCAN_TILE_NETLIST) \
		$(CHECKS)/scan_tile/scan_tb.sv,$(CHECKS)/scan_tile/sim.log); echo $$? > $(CHECKS)/scan_tile/status
	$(PYTHON) scripts/scan_sim.py verdict $(CHECKS)/scan_tile $(CHECKS)/scan_tile/sim.log

scan-sim-top: $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) $(SCAN_TOP_CHAINS) $(SCAN_TOP_ORDER) \
		$(SCAN_TILE_CHAINS)
	@mkdir -p $(CHECKS)/scan_top
	$(PYTHON) scripts/scan_sim.py models $(CHECKS)/scan_top/cells.v --netlist $(SCAN_TOP_NETLIST) \
		$(SCAN_TILE_NETLIST) --sources $(SRAM_MODELS)
	$(PYTHON) scripts/scan_sim.py bench top --netlist $(SCAN_TOP_NETLIST) --chains $(SCAN_TOP_CHAINS) \
		--tile-chains $(SCAN_TILE_CHAINS) --tile-order $(SCAN_TOP_ORDER) --out $(CHECKS)/scan_top
	timeout $(SCAN_TOP_SECONDS) $(call simulate,scan_tb,$(CHECKS)/scan_top/cells.v $(SRAM_MODELS) \
		$(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST) $(CHECKS)/scan_top/scan_tb.sv,$(CHECKS)/scan_top/sim.log); \
		echo $$? > $(CHECKS)/scan_top/status
	$(PYTHON) scripts/scan_sim.py verdict $(CHECKS)/scan_top $(CHECKS)/scan_top/sim.log

# XCHECK_ARGS takes plusargs, such as +reset_clk_cycles=N for a shorter reset
XCHECK_RTL = $(shell $(PYTHON) flow/lib/rtl_files.py $(TOP) $(ECO2_SRC)/rtl || echo rtl-incomplete)
XCHECK_ARGS ?=

xcheck: eco2-src
	@mkdir -p $(CHECKS)/xcheck
	$(PYTHON) scripts/scan_sim.py models $(CHECKS)/xcheck/cells.v
	timeout 600 $(call simulate,xcheck_tb,$(SRAM_MODELS) $(XCHECK_RTL) $(CHECKS)/xcheck/cells.v tb/xcheck/xcheck_tb.sv,\
		$(CHECKS)/xcheck/sim.log,$(XCHECK_ARGS)); echo $$? > $(CHECKS)/xcheck/status
	@grep -E 'reset released|XCHECK' $(CHECKS)/xcheck/sim.log || tail -5 $(CHECKS)/xcheck/sim.log
	@test "$$(cat $(CHECKS)/xcheck/status)" = 0 && grep -q '^XCHECK PASS' $(CHECKS)/xcheck/sim.log

# Scan chain description of both levels, traced in the final netlists and held to the chain
# files that the scan simulation reads, with the order of every flop beside the hand-off views
SCAN_ORDER_DIR ?= $(HANDOFF)/scan

.PHONY: scan-doc
scan-doc: $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST) $(SCAN_TILE_CHAINS) $(SCAN_TOP_CHAINS) $(SCAN_TOP_ORDER)
	$(PYTHON) scripts/scan_doc.py --tile-netlist $(SCAN_TILE_NETLIST) --top-netlist $(SCAN_TOP_NETLIST) \
		--tile-chains $(SCAN_TILE_CHAINS) --top-chains $(SCAN_TOP_CHAINS) --tile-order $(SCAN_TOP_ORDER) \
		--out doc/scan.rst --order-dir $(SCAN_ORDER_DIR)
