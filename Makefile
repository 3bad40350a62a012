# ------------------------------------------------------------------
# Makefile    Build, layout and checks of flamingo_dpd
# ------------------------------------------------------------------
# The steps and the tools that run them are in tools/*.mk (tools/README.rst).

SHELL := /bin/bash

.PHONY: all signoff early picture vectors ci clean

all: place

include $(sort $(wildcard tools/*.mk))

# ==================================================================
# Sign-off
# ==================================================================

signoff: $(FINAL_GDS)
	signoff run signoff/$(DESIGN).toml

# Constraints and placement of the placed DEF, before the clock tree and routing.
early: $(PLACE_DEF)
	signoff run signoff/$(DESIGN).toml --early $(PLACE_DEF)

# ==================================================================
# Layout picture
# ==================================================================

# From the routed DEF once there is one, else from the placed DEF.
PICTURE_DEF = $(firstword $(wildcard $(FINAL_DEF)) $(PLACE_DEF))

picture: $(PLACE_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=doc/layout.png \
	    openroad -exit -no_init flow/picture.tcl > $(BUILD)/place/picture.log 2>&1
	@ls -l doc/layout.png

# ==================================================================
# Model vectors
# ==================================================================

vectors:
	python3 model/gen_vectors.py

# ==================================================================
# Continuous integration
# ==================================================================

ci:
	tests/ci.sh \
	    "design=signoff run signoff/$(DESIGN).toml --only lock,design,bench" \
	    "flow=$(MAKE) --no-print-directory ci-flow" \
	    "equiv=$(MAKE) --no-print-directory ci-equiv" \
	    "early=$(MAKE) --no-print-directory early"

clean:
	find $(BUILD)/ -mindepth 1 -maxdepth 1 -exec rm -rf {} +
