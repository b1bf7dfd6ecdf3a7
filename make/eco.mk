# Release 1.2: functional ECO on release 1.1's routed databases
#
# Release 1.1's RTL, constraints and stages stay as they are and build its databases. The
# patches in eco/ change a copy of the sources, which is synthesized for equivalence only,
# and a stage of each level edits its routed database. The tile goes first, since the top
# reads its new views and GDS.

ECO_PATCHES := eco/tile_stray_credit.patch eco/top_idcode.patch
ECO_SYNTH := $(ECO)/synth
ECO_START := eco/release-1.1.sha256
ECO_TILE_VIEWS = $(ECO_TILE)/abstract/$(TILE).lef $(foreach corner,$(CORNERS),$(ECO_TILE)/abstract/$(TILE)_$(corner).lib)

.PHONY: eco eco-src eco-start eco-tile eco-top eco-synth eco-equiv-tile eco-equiv-top

eco: $(ECO_TOP)/final.gds

# The patched copy of the RTL and the testbench
eco-src: $(ECO_SRC)/done

$(ECO)/stamps/src: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv)) $(ECO_PATCHES),)

$(ECO_SRC)/done: $(ECO)/stamps/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tb
	cp -r rtl $(ECO_SRC)/rtl
	cp tb/*.sv $(ECO_SRC)/tb
	cp -r tb/models $(ECO_SRC)/tb/models
	$(foreach patch,$(ECO_PATCHES),patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $(patch) &&) true
	touch $@

# The start of each ECO must be release 1.1's layout, bit for bit
eco-start: $(TILE_OUT)/final.gds $(TOP_OUT)/final.gds
	sha256sum -c $(ECO_START)

# Synthesis of the patched RTL, for equivalence only
.PHONY: eco-synth-tile eco-synth-top
eco-synth: eco-synth-tile eco-synth-top

eco-synth-tile: $(ECO_SRC)/done
	$(MAKE) --no-print-directory synth-tile TILE_OUT=$(ECO_SYNTH)/$(TILE) RTL_DIR=$(ECO_SRC)/rtl

eco-synth-top: $(ECO_SRC)/done
	$(MAKE) --no-print-directory synth-top TOP_OUT=$(ECO_SYNTH)/$(TOP) RTL_DIR=$(ECO_SRC)/rtl

# The tile's ECO and its views for the top, one corner a session
eco-tile: $(ECO_TILE)/abstract/$(TILE).lef

$(ECO)/stamps/tile: $(TILE_OUT)/final.gds FORCE
	$(call stamp,$(TILE_OUT)/final.odb $(TILE_OUT)/final.spef $(ECO_START) $(FLOW_LIB) flow/lib/eco.tcl \
		$(TILE_SDC) flow/$(TILE)/setup.tcl flow/$(TILE)/eco_credit.tcl flow/eco_timing.tcl tools/tools.mk,$(PNR_VERSION))

$(ECO_TILE)/final.gds: $(ECO)/stamps/tile
	$(MAKE) --no-print-directory eco-start
	rm -rf $(ECO_TILE)/reports $(ECO_TILE)/final.*
	mkdir -p $(ECO_TILE)/reports
	$(call layout,flow/$(TILE)/eco_credit.tcl,$(ECO_TILE)/reports/eco_credit.log)
	LEVEL=$(TILE) LAYOUT=$(TILE_OUT) REPORTS=$(ECO_TILE)/reports/timing_start \
		$(call layout,flow/eco_timing.tcl,$(ECO_TILE)/reports/timing_start.log)
	LEVEL=$(TILE) LAYOUT=$(ECO_TILE) REPORTS=$(ECO_TILE)/reports/timing_eco \
		$(call layout,flow/eco_timing.tcl,$(ECO_TILE)/reports/timing_eco.log)

$(ECO)/stamps/tile_views: $(ECO_TILE)/final.gds FORCE
	$(call stamp,$(ECO_TILE)/final.odb $(ECO_TILE)/final.spef $(FLOW_LIB) $(TILE_SDC) flow/$(TILE)/setup.tcl \
		flow/$(TILE)/eco_abstract.tcl tools/tools.mk,$(PNR_VERSION) $(CORNERS))

$(ECO_TILE)/abstract/$(TILE).lef: $(ECO)/stamps/tile_views
	@mkdir -p $(@D)
	@rm -f $(@D)/*.lib
	$(foreach corner,$(CORNERS),CORNER=$(corner) $(call layout,flow/$(TILE)/eco_abstract.tcl,$(@D)/abstract_$(corner).log) &&) true

# The top's ECO, with the tile's new views and GDS
eco-top: $(ECO_TOP)/final.gds

$(ECO)/stamps/top: $(TOP_OUT)/final.gds $(ECO_TILE)/abstract/$(TILE).lef FORCE
	$(call stamp,$(TOP_OUT)/final.odb $(TOP_OUT)/final.spef $(ECO_START) $(ECO_TILE_VIEWS) $(ECO_TILE)/final.gds \
		$(TILE_VIEWS) $(FLOW_LIB) flow/lib/eco.tcl $(TOP_SDC) flow/$(TOP)/setup.tcl flow/$(TOP)/eco_idcode.tcl \
		flow/eco_timing.tcl tools/tools.mk,$(PNR_VERSION))

$(ECO_TOP)/final.gds: $(ECO)/stamps/top
	$(MAKE) --no-print-directory eco-start
	rm -rf $(ECO_TOP)/reports $(ECO_TOP)/final.*
	mkdir -p $(ECO_TOP)/reports
	$(call layout,flow/$(TOP)/eco_idcode.tcl,$(ECO_TOP)/reports/eco_idcode.log)
	LEVEL=$(TOP) LAYOUT=$(TOP_OUT) TILE_VIEWS=$(TILE_OUT)/abstract REPORTS=$(ECO_TOP)/reports/timing_start \
		$(call layout,flow/eco_timing.tcl,$(ECO_TOP)/reports/timing_start.log)
	LEVEL=$(TOP) LAYOUT=$(ECO_TOP) TILE_VIEWS=$(ECO_TILE)/abstract REPORTS=$(ECO_TOP)/reports/timing_eco \
		$(call layout,flow/eco_timing.tcl,$(ECO_TOP)/reports/timing_eco.log)

# Equivalence of each ECO netlist with the patched RTL's synthesis, as for release 1.1
eco-equiv-tile: $(ECO_TILE)/final.gds eco-synth-tile
	$(call equivalence,$(TILE),$(shell $(PYTHON) flow/lib/rtl_files.py $(TILE) $(ECO_SRC)/rtl),$(ECO_TILE)/final.v,\
		$(ECO_SYNTH)/$(TILE),clk,,scan_out,scan_en=0)

eco-equiv-top: $(ECO_TOP)/final.gds eco-synth-top
	$(call equivalence,$(TOP),$(shell $(PYTHON) flow/lib/rtl_files.py $(TOP) $(ECO_SRC)/rtl --stop $(TILE)),\
		$(ECO_TOP)/final.v,$(ECO_SYNTH)/$(TOP),clk pclk tck,$(TILE),scan_out scan_tile_out,scan_en=0)

# The views that the checks of release 1.2 read come with each level's GDS
$(ECO_TILE)/final.v $(ECO_TILE)/final.def $(ECO_TILE)/final.spef: $(ECO_TILE)/final.gds ;
$(ECO_TOP)/final.v $(ECO_TOP)/final.def $(ECO_TOP)/final.spef: $(ECO_TOP)/final.gds ;

# The tile after its ECO, with the new gates marked, for the run record
.PHONY: eco-picture
eco-picture: $(ECO_TILE)/final.gds
	$(or $(PYTHON_EXE),$(PYTHON)) scripts/eco_picture.py $(ECO_TILE)/final.gds $(ECO_TILE)/final.def \
		runs/sgdma_tile-eco.png --width 900
