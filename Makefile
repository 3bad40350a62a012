# ------------------------------------------------------------------
# Makefile    Build, layout and checks of flamingo_dpd
# ------------------------------------------------------------------
# The steps and the tools that run them are in tools/*.mk (tools/README.rst).

SHELL := /bin/bash

.PHONY: all signoff drc-extra early picture vectors ci clean

all: final

include $(sort $(wildcard tools/*.mk))

# ==================================================================
# Sign-off
# ==================================================================

# Every result from the RTL to the GDS and the views of release 1.0 and of the 1.1 clip ECO on
# its layout, then the sign-off and the project's own checks of both. All of them run, and any
# failure fails the target.
SIGNOFF_CHECKS = check-clock-tree \
                 $(if $(wildcard tools/checks.mk),check-rate-switch check-scan-shift check-power) \
                 $(if $(wildcard tools/sim.mk),sim-x) \
                 $(if $(wildcard tools/mutants.mk),check-mutants)

signoff: final eco-clip-views
	@status=0; \
	signoff run signoff/$(DESIGN).toml || status=1; \
	$(MAKE) --no-print-directory drc-extra || { status=1; echo "signoff: drc-extra failed"; }; \
	for check in $(SIGNOFF_CHECKS); do \
	    $(MAKE) --no-print-directory -k $$check || { status=1; echo "signoff: $$check failed"; }; \
	done; \
	signoff run signoff/$(DESIGN)_clip.toml || { status=1; echo "signoff: the clip ECO's sign-off failed"; }; \
	$(MAKE) --no-print-directory eco-clip-checks || { status=1; echo "signoff: the clip ECO's checks failed"; }; \
	exit $$status

# DRC of the final layout with the kit's extra rules, which the main configuration leaves out.
drc-extra: $(FINAL_GDS)
	signoff run signoff/$(DESIGN)_extra_rules.toml --only drc --out $(BUILD)/signoff_extra_rules

# Constraints and placement of the placed DEF, before the clock tree and routing.
early: $(PLACE_DEF)
	signoff run signoff/$(DESIGN).toml --early $(PLACE_DEF)

# ==================================================================
# Layout picture
# ==================================================================

# From the final DEF once there is one, else from the placed DEF.
picture: $(PLACE_DEF)
	@def=$(FINAL_DEF); [ -f $$def ] || def=$(PLACE_DEF); \
	echo "picture of $$def"; \
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$def PICTURE_PNG=doc/layout.png \
	    openroad -exit -no_init flow/picture.tcl > $(BUILD)/picture.log 2>&1 \
	    || { tail -n 20 $(BUILD)/picture.log; exit 1; }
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
	    "model=python3 model/test_model.py" \
	    "design=signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/signoff" \
	    "clip-design=$(MAKE) --no-print-directory eco-clip-src && signoff run signoff/$(DESIGN)_clip.toml --only lock,design,bench --out $(BUILD)/ci/signoff_clip" \
	    "four-state=$(MAKE) --no-print-directory sim-x" \
	    "flow=$(MAKE) --no-print-directory ci-flow" \
	    "equiv=$(MAKE) --no-print-directory ci-equiv" \
	    "early=$(MAKE) --no-print-directory early" \
	    "mutant-proofs=PROVE_SECONDS=600 $(MAKE) --no-print-directory check-mutants"

clean:
	find $(BUILD)/ -mindepth 1 -maxdepth 1 -exec rm -rf {} +
