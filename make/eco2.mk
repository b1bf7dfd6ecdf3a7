# Release 1.3: functional ECO on release 1.2's routed databases
#
# Release 1.2 is built as before (make/eco.mk), and its final databases are the start of
# this ECO. The patches of release 1.3 change the copy of release 1.2's sources once more,
# and a stage of each level edits release 1.2's routed database. The tile goes first, since
# the top reads its new views and GDS.

ECO2_SYNTH := $(ECO2)/synth
ECO2_PATCHES := $(ECO_PATCHES) eco/top_test_mode_sync.patch eco/top_bist_done.patch \
	eco/top_completion_taken.patch eco/tile_queue_age.patch
ECO2_START := eco/release-1.2.sha256
ECO2_TILE_VIEWS = $(ECO2_TILE)/abstract/$(TILE).lef $(foreach corner,$(CORNERS),$(ECO2_TILE)/abstract/$(TILE)_$(corner).lib)

.PHONY: eco2 eco2-src eco2-start eco2-synth eco2-synth-tile eco2-synth-top eco2-tile eco2-top \
	eco2-equiv-tile eco2-equiv-top

eco2: $(ECO2_TOP)/final.gds

# The patched copy of the RTL and the testbench
eco2-src: $(ECO2_SRC)/done

$(ECO2)/stamps/src: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv)) $(ECO2_PATCHES),)

$(ECO2_SRC)/done: $(ECO2)/stamps/src
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)/tb
	cp -r rtl $(ECO2_SRC)/rtl
	cp tb/*.sv $(ECO2_SRC)/tb
	cp -r tb/models $(ECO2_SRC)/tb/models
	$(foreach patch,$(ECO2_PATCHES),patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch --quiet < $(patch) &&) true
	touch $@

# The start of each ECO must be release 1.2's layout, bit for bit
eco2-start: $(ECO_TILE)/final.gds $(ECO_TOP)/final.gds
	sha256sum -c $(ECO2_START)

# Synthesis of the patched RTL. Its netlist is the source of the new registers' logic, and
# the reference of equivalence.
eco2-synth: eco2-synth-tile eco2-synth-top

eco2-synth-tile: $(ECO2_SRC)/done
	$(MAKE) --no-print-directory synth-tile TILE_OUT=$(ECO2_SYNTH)/$(TILE) RTL_DIR=$(ECO2_SRC)/rtl

eco2-synth-top: $(ECO2_SRC)/done
	$(MAKE) --no-print-directory synth-top TOP_OUT=$(ECO2_SYNTH)/$(TOP) RTL_DIR=$(ECO2_SRC)/rtl

# The tile's ECO and its views for the top, one corner a session
eco2-tile: $(ECO2_TILE)/abstract/$(TILE).lef

$(ECO2)/stamps/tile: $(ECO_TILE)/final.gds eco2-synth-tile FORCE
	$(call stamp,$(ECO_TILE)/final.odb $(ECO_TILE)/final.spef $(ECO2_START) $(ECO2_SYNTH)/$(TILE)/synth.v \
		$(FLOW_LIB) flow/lib/eco.tcl flow/lib/eco_cones.tcl flow/lib/eco_cones.py $(TILE_SDC) flow/$(TILE)/setup.tcl \
		flow/$(TILE)/eco_queue_age.tcl flow/eco_timing.tcl tools/tools.mk,$(PNR_VERSION))

$(ECO2_TILE)/final.gds: $(ECO2)/stamps/tile
	$(MAKE) --no-print-directory eco2-start
	rm -rf $(ECO2_TILE)/reports $(ECO2_TILE)/final.*
	mkdir -p $(ECO2_TILE)/reports
	$(PYTHON) flow/lib/eco_cones.py $(ECO2_SYNTH)/$(TILE)/synth.v --top $(TILE) \
		--register 'u_back\.mark' --register 'u_back\.g_bank\[\d+\]\.u_queue\.(aged|marked)_count\[\d+\]' --out $(ECO2_TILE)/reports/cones.tcl
	ECO_CONES=$(ECO2_TILE)/reports/cones.tcl $(call layout,flow/$(TILE)/eco_queue_age.tcl,$(ECO2_TILE)/reports/eco_queue_age.log)
	LEVEL=$(TILE) LAYOUT=$(ECO_TILE) REPORTS=$(ECO2_TILE)/reports/timing_start \
		$(call layout,flow/eco_timing.tcl,$(ECO2_TILE)/reports/timing_start.log)
	LEVEL=$(TILE) LAYOUT=$(ECO2_TILE) REPORTS=$(ECO2_TILE)/reports/timing_eco \
		$(call layout,flow/eco_timing.tcl,$(ECO2_TILE)/reports/timing_eco.log)

$(ECO2)/stamps/tile_views: $(ECO2_TILE)/final.gds FORCE
	$(call stamp,$(ECO2_TILE)/final.odb $(ECO2_TILE)/final.spef $(FLOW_LIB) $(TILE_SDC) flow/$(TILE)/setup.tcl \
		flow/$(TILE)/eco_abstract.tcl tools/tools.mk,$(PNR_VERSION) $(CORNERS))

$(ECO2_TILE)/abstract/$(TILE).lef: $(ECO2)/stamps/tile_views
	@mkdir -p $(@D)
	@rm -f $(@D)/*.lib
	$(foreach corner,$(CORNERS),ECO_LAYOUT=$(ECO2_TILE) CORNER=$(corner) $(call layout,flow/$(TILE)/eco_abstract.tcl,$(@D)/abstract_$(corner).log) &&) true

# The top's ECO, with the tile's new views and GDS and the constraints of release 1.3
eco2-top: $(ECO2_TOP)/final.gds

$(ECO2)/stamps/top: $(ECO_TOP)/final.gds $(ECO2_TILE)/abstract/$(TILE).lef eco2-synth-top FORCE
	$(call stamp,$(ECO_TOP)/final.odb $(ECO_TOP)/final.spef $(ECO2_START) $(ECO2_SYNTH)/$(TOP)/synth.v \
		$(ECO2_TILE_VIEWS) $(ECO2_TILE)/final.gds $(ECO_TILE_VIEWS) $(FLOW_LIB) flow/lib/eco.tcl flow/lib/eco_cones.tcl \
		flow/lib/eco_cones.py $(TOP_SDC) $(ECO2_TOP_SDC) flow/$(TOP)/setup.tcl flow/$(TOP)/eco_control.tcl \
		flow/eco_timing.tcl tools/tools.mk,$(PNR_VERSION))

$(ECO2_TOP)/final.gds: $(ECO2)/stamps/top
	$(MAKE) --no-print-directory eco2-start
	rm -rf $(ECO2_TOP)/reports $(ECO2_TOP)/final.*
	mkdir -p $(ECO2_TOP)/reports
	$(PYTHON) flow/lib/eco_cones.py $(ECO2_SYNTH)/$(TOP)/synth.v --top $(TOP) \
		--register 'u_test_mode_clk\.stage[12]_q' --out $(ECO2_TOP)/reports/cones.tcl
	ECO_CONES=$(ECO2_TOP)/reports/cones.tcl $(call layout,flow/$(TOP)/eco_control.tcl,$(ECO2_TOP)/reports/eco_control.log)
	LEVEL=$(TOP) LAYOUT=$(ECO_TOP) TILE_VIEWS=$(ECO_TILE)/abstract SDC=$(ECO2_CONSTRAINTS)/func.sdc \
		REPORTS=$(ECO2_TOP)/reports/timing_start $(call layout,flow/eco_timing.tcl,$(ECO2_TOP)/reports/timing_start.log)
	LEVEL=$(TOP) LAYOUT=$(ECO2_TOP) TILE_VIEWS=$(ECO2_TILE)/abstract SDC=$(ECO2_CONSTRAINTS)/func.sdc \
		REPORTS=$(ECO2_TOP)/reports/timing_eco $(call layout,flow/eco_timing.tcl,$(ECO2_TOP)/reports/timing_eco.log)

# Equivalence of each ECO netlist with the patched RTL
eco2-equiv-tile: $(ECO2_TILE)/final.gds eco2-synth-tile
	$(call equivalence,$(TILE),$(shell $(PYTHON) flow/lib/rtl_files.py $(TILE) $(ECO2_SRC)/rtl),$(ECO2_TILE)/final.v,\
		$(ECO2_SYNTH)/$(TILE),clk,,scan_out,scan_en=0)

eco2-equiv-top: $(ECO2_TOP)/final.gds eco2-synth-top
	$(call equivalence,$(TOP),$(shell $(PYTHON) flow/lib/rtl_files.py $(TOP) $(ECO2_SRC)/rtl --stop $(TILE)),\
		$(ECO2_TOP)/final.v,$(ECO2_SYNTH)/$(TOP),clk pclk tck,$(TILE),scan_out scan_tile_out,scan_en=0)

# The views that the checks of release 1.3 read come with each level's GDS
$(ECO2_TILE)/final.v $(ECO2_TILE)/final.def $(ECO2_TILE)/final.spef: $(ECO2_TILE)/final.gds ;
$(ECO2_TOP)/final.v $(ECO2_TOP)/final.def $(ECO2_TOP)/final.spef: $(ECO2_TOP)/final.gds ;

# The tile after its ECO, with the new gates marked, for the run record
.PHONY: eco2-picture
eco2-picture: $(ECO2_TILE)/final.gds
	$(or $(PYTHON_EXE),$(PYTHON)) scripts/eco_picture.py $(ECO2_TILE)/final.gds $(ECO2_TILE)/final.def \
		runs/sgdma_tile-eco2.png --width 900 --prefix eco_age_
