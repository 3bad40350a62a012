# ------------------------------------------------------------------
# flow_eco_clip.mk    Release 1.1 clip flag, an ECO on the 1.0 layout
# ------------------------------------------------------------------
# The patches of eco/clip/ are applied to copies of rtl/, tb/ and design.json under
# $(ECO_CLIP_DIR)/src, never to the originals. The patched RTL is synthesized as 1.0 was, and
# flow/eco_clip.tcl patches the routed 1.0 database with it. Products mirror the 1.0 build, so
# that the checks run on them with BUILD=$(ECO_CLIP_DIR).

ECO_CLIP_DIR     := $(BUILD)/eco_clip
ECO_CLIP_SRC     := $(ECO_CLIP_DIR)/src
ECO_CLIP_PATCHES := eco/clip/rtl.patch eco/clip/tb.patch eco/clip/design.patch
ECO_CLIP_SYNTH   := $(ECO_CLIP_DIR)/synth/$(DESIGN).v
ECO_CLIP_PATCH   := $(ECO_CLIP_DIR)/patch/patch.txt
ECO_CLIP_DEF     := $(ECO_CLIP_DIR)/final/$(DESIGN).def
ECO_CLIP_GDS     := $(ECO_CLIP_DIR)/final/$(DESIGN).gds
ECO_CLIP_VIEWS   := $(ECO_CLIP_DIR)/views/views.done
ECO_CLIP_MAKE     = $(MAKE) --no-print-directory BUILD=$(ECO_CLIP_DIR) -o $(ECO_CLIP_DEF) -o $(ECO_CLIP_VIEWS)

.PHONY: eco-clip-src eco-clip-synth eco-clip-patch eco-clip eco-clip-views eco-clip-views-commit \
        eco-clip-signoff eco-clip-checks

# ==================================================================
# Patched sources
# ==================================================================

eco-clip-src: $(ECO_CLIP_SRC)/design.json

$(ECO_CLIP_SRC)/inputs.sha: FORCE
	$(call stamp,$@,$(RTL_FILES) $(sort $(wildcard tb/*.sv)) design.json $(ECO_CLIP_PATCHES),)

# Paths in design.json move to the copies before its own patch is applied.
$(ECO_CLIP_SRC)/design.json: $(ECO_CLIP_SRC)/inputs.sha
	@rm -rf $(ECO_CLIP_SRC)/rtl $(ECO_CLIP_SRC)/tb $(ECO_CLIP_SRC)/design.json*
	@cp -r rtl tb $(ECO_CLIP_SRC)/
	@cd $(ECO_CLIP_SRC) && patch -p0 --no-backup-if-mismatch -s < $(CURDIR)/eco/clip/rtl.patch
	@cd $(ECO_CLIP_SRC) && patch -p0 --no-backup-if-mismatch -s < $(CURDIR)/eco/clip/tb.patch
	@sed -e 's|"rtl/|"$(ECO_CLIP_SRC)/rtl/|' -e 's|"tb/|"$(ECO_CLIP_SRC)/tb/|' design.json > $@
	@cd $(ECO_CLIP_SRC) && patch --no-backup-if-mismatch -s design.json < $(CURDIR)/eco/clip/design.patch
	@echo "patched sources in $(ECO_CLIP_SRC)"

# ==================================================================
# Synthesis of the patched RTL
# ==================================================================

eco-clip-synth: $(ECO_CLIP_SYNTH)

$(ECO_CLIP_DIR)/synth/inputs.sha: $(ECO_CLIP_SRC)/design.json FORCE
	$(call stamp,$@,$(ECO_CLIP_SRC)/rtl/*.v $(SDC_FILES) tools/synth.tcl,$(shell gatesyn --version))

$(ECO_CLIP_SYNTH): $(ECO_CLIP_DIR)/synth/inputs.sha
	@ls $(ECO_CLIP_SRC)/rtl/*.v | sort > $(ECO_CLIP_DIR)/synth/rtl_files.txt
	$(call run,$(ECO_CLIP_DIR)/synth/synth.log,gatesyn tools/synth.tcl $(ECO_CLIP_DIR)/synth $(ECO_CLIP_DIR)/synth/rtl_files.txt)
	@cat $(ECO_CLIP_DIR)/synth/cells_by_unit.txt

# ==================================================================
# Patch and layout
# ==================================================================

eco-clip-patch: $(ECO_CLIP_PATCH)

$(ECO_CLIP_DIR)/patch/inputs.sha: $(ECO_CLIP_SYNTH) $(FINAL_DEF) FORCE
	$(call stamp,$@,$(ECO_CLIP_SYNTH) $(BUILD)/final/$(DESIGN).v $(FINAL_DEF) flow/eco_patch.py eco/clip/scope.txt,)

$(ECO_CLIP_PATCH): $(ECO_CLIP_DIR)/patch/inputs.sha
	$(call run,$(ECO_CLIP_DIR)/patch/patch.log,python3 flow/eco_patch.py $(ECO_CLIP_SYNTH) \
	    $(BUILD)/final/$(DESIGN).v $(FINAL_DEF) $@ $$(grep -v '^#' eco/clip/scope.txt))
	@grep '^eco_patch: [0-9]' $(ECO_CLIP_DIR)/patch/patch.log

eco-clip: $(ECO_CLIP_GDS)

$(ECO_CLIP_DIR)/final/inputs.sha: $(ECO_CLIP_PATCH) $(FINAL_DEF) FORCE
	$(call stamp,$@,$(ECO_CLIP_PATCH) $(FINAL_DEF) $(SDC_FILES) $(FLOW_LIB) flow/eco_clip.tcl,$(LAYPNR_ID))

$(ECO_CLIP_DEF): $(ECO_CLIP_DIR)/final/inputs.sha
	$(call run,$(ECO_CLIP_DIR)/final/eco_clip.log,env $(LAYOUT_ENV) ECO_START=$(BUILD)/final/$(DESIGN).odb \
	    ECO_PATCH=$(ECO_CLIP_PATCH) FLOW_BUILD=$(ECO_CLIP_DIR) $(LAYOUT_TOOL) flow/eco_clip.tcl)
	@cat $(ECO_CLIP_DIR)/final/summary.txt

$(ECO_CLIP_GDS): $(ECO_CLIP_DEF) flow/gds.py
	$(call run,$(ECO_CLIP_DIR)/final/gds.log,$(PYTHON_EXE) flow/gds.py $(ECO_CLIP_DEF) $@)
	@tail -n 1 $(ECO_CLIP_DIR)/final/gds.log

# ==================================================================
# Views of the ECO layout
# ==================================================================

eco-clip-views: $(ECO_CLIP_VIEWS)

$(ECO_CLIP_VIEWS): $(ECO_CLIP_DEF) $(ECO_CLIP_GDS) $(SDC_FILES) $(FLOW_LIB) flow/views.tcl
	@rm -rf $(ECO_CLIP_DIR)/views && mkdir -p $(ECO_CLIP_DIR)/views
	$(call run,$(ECO_CLIP_DIR)/views/views.log,env $(LAYOUT_ENV) FLOW_BUILD=$(ECO_CLIP_DIR) VIEWS_CORNER= $(LAYOUT_TOOL) flow/views.tcl)
	@for corner in $(VIEWS_CORNERS); do \
	    echo "views $$corner > $(ECO_CLIP_DIR)/views/views_$$corner.log"; \
	    env $(LAYOUT_ENV) FLOW_BUILD=$(ECO_CLIP_DIR) VIEWS_CORNER=$$corner $(LAYOUT_TOOL) flow/views.tcl \
	        > $(ECO_CLIP_DIR)/views/views_$$corner.log 2>&1 \
	        || { tail -n 30 $(ECO_CLIP_DIR)/views/views_$$corner.log; exit 1; }; \
	done
	$(call check_views_sdc,$(foreach mode,$(VIEWS_MODES),$(ECO_CLIP_DIR)/views/$(DESIGN)_$(mode).sdc))
	@touch $@

# The 1.1 views go to views/clip/, beside the 1.0 views.
eco-clip-views-commit: $(ECO_CLIP_VIEWS)
	@mkdir -p $(VIEWS_COMMITTED)/clip
	@for file in $(VIEWS_RELEASE); do cp $(ECO_CLIP_DIR)/views/$$file $(VIEWS_COMMITTED)/clip/$$file || exit 1; done
	@ls -l $(VIEWS_COMMITTED)/clip

# ==================================================================
# Sign-off and the project's checks on the ECO layout
# ==================================================================

eco-clip-signoff: $(ECO_CLIP_VIEWS)
	signoff run signoff/$(DESIGN)_clip.toml

# Clock tree, scan shift, power and rate switch on the ECO layout, four states on the patched RTL
# and bench. All of them run, and any failure fails the target.
ECO_CLIP_CHECKS = check-clock-tree check-scan-shift check-power check-rate-switch sim-x

eco-clip-checks: $(ECO_CLIP_VIEWS)
	@status=0; \
	for check in $(ECO_CLIP_CHECKS); do \
	    $(ECO_CLIP_MAKE) -k $$check \
	        SIM_RTL="$$(ls $(ECO_CLIP_SRC)/rtl/*.v | grep -v '/flamingo_dpd.v$$' | sort | tr '\n' ' ')$(ECO_CLIP_SRC)/rtl/flamingo_dpd.v" \
	        SIM_BENCH="$(ECO_CLIP_SRC)/tb/flamingo_dpd_tb_pkg.sv $(ECO_CLIP_SRC)/tb/flamingo_dpd_tb.sv" \
	        || { status=1; echo "eco-clip: $$check failed"; }; \
	done; \
	exit $$status
