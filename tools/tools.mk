# Tools of the flow, their versions in tools/README.rst

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Threads for every synthesis and layout run
THREADS ?= 4

SYNTH_EFFORT ?= medium
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null)
PNR_VERSION := $(shell $(PNR_TOOL) --version 2>/dev/null)

# $(call synthesize,top,files,sdc,netlist,reports,blackboxes,macro libs,keep hierarchy)
synthesize = TMPDIR=/tmp SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' \
	SYNTH_REPORTS='$(5)' SYNTH_BLACKBOX='$(6)' SYNTH_MACRO_LIBS='$(7)' SYNTH_KEEP_HIERARCHY='$(8)' \
	SYNTH_EFFORT='$(SYNTH_EFFORT)' THREADS='$(THREADS)' \
	$(SYNTH_TOOL) --run-record $(5)/run.json tools/synth.tcl > $(5)/synth.log 2>&1

# $(call layout,script,log): one stage of the layout in a session of its own
layout = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1

include tools/equiv.mk
