# Flat timing of the top with its tiles, and clock skew within a tile and across the levels

PYTHON ?= python3
SIGNOFF_DIR ?= signoff
FLAT_OUT ?= build/checks/flat
SKEW_OUT ?= build/checks/skew

# FLAT_STAGE=placed times the placed top with ideal top clocks and estimated parasitics,
# for use before the top is routed
FLAT_STAGE ?= final
FLAT_ARGS ?=
SKEW_ARGS ?=

.PHONY: flat-timing check-skew

flat-timing:
	$(PYTHON) scripts/flat_timing.py --stage $(FLAT_STAGE) --out $(FLAT_OUT) --pending $(SIGNOFF_DIR)/pending $(FLAT_ARGS)

# The skew across the levels is read from the last flat-timing run, which must be on the
# current netlists
check-skew:
	$(PYTHON) scripts/clock_skew.py --flat $(FLAT_OUT) --out $(SKEW_OUT) --pending $(SIGNOFF_DIR)/pending $(SKEW_ARGS)
