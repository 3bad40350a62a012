# ------------------------------------------------------------------
# flow_t6_clear_on_read.mk    Release 2.1, metal-only ECO on 2.0
# ------------------------------------------------------------------
# The patches of eco/clear_on_read/ apply to copies of the derivative's built sources under
# $(CLEAR_SRC). The patched RTL is synthesized as the derivative was, and the ECO stage maps the
# difference onto the spare cells of the routed 2.0 database. Products mirror the 2.0 build, so
# that the checks run on them with BUILD=$(CLEAR_DIR).

CLEAR_DIR     := $(BUILD)/t6_clear_on_read
CLEAR_SRC     := $(CLEAR_DIR)/src
CLEAR_PATCHES := eco/clear_on_read/rtl.patch eco/clear_on_read/tb.patch eco/clear_on_read/design.patch
CLEAR_SYNTH   := $(CLEAR_DIR)/synth/$(T6_DESIGN).v
CLEAR_PATCH   := $(CLEAR_DIR)/patch/patch.txt
CLEAR_DEF     := $(CLEAR_DIR)/final/$(T6_DESIGN).def
CLEAR_GDS     := $(CLEAR_DIR)/final/$(T6_DESIGN).gds
CLEAR_VIEWS   := $(CLEAR_DIR)/views/views.done
CLEAR_HOLD    ?=
CLEAR_MAKE     = $(MAKE) --no-print-directory $(CLEAR_HOLD) BUILD=$(CLEAR_DIR) DESIGN=$(T6_DESIGN) NUM_TERMS= \
                 -o $(CLEAR_DEF) -o $(CLEAR_GDS) -o $(CLEAR_VIEWS) \
                 RTL_FILES="$$(ls $(CLEAR_SRC)/rtl/*.v | sort | tr '\n' ' ')" \
                 SIM_RTL="$$(ls $(CLEAR_SRC)/rtl/*.v | grep -v '/$(T6_DESIGN).v$$' | sort | tr '\n' ' ')$(CLEAR_SRC)/rtl/$(T6_DESIGN).v" \
                 SIM_BENCH="$(CLEAR_SRC)/tb/flamingo_dpd_tb_pkg.sv $(CLEAR_SRC)/tb/flamingo_dpd_tb.sv"

.PHONY: clear-on-read-src clear-on-read-synth clear-on-read-patch clear-on-read clear-on-read-views \
        clear-on-read-views-commit clear-on-read-signoff clear-on-read-checks clear-on-read-drc-extra \
        clear-on-read-spare-list

# ==================================================================
# Patched sources
# ==================================================================

clear-on-read-src: $(CLEAR_SRC)/design.json

$(CLEAR_SRC)/inputs.sha: $(T6_SRC)/design.json FORCE
	$(call stamp,$@,$(T6_SRC)/rtl/*.v $(T6_SRC)/tb/*.sv $(T6_SRC)/design.json $(CLEAR_PATCHES),)

# Paths in design.json move from the derivative's copies to these before its own patch.
$(CLEAR_SRC)/design.json: $(CLEAR_SRC)/inputs.sha
	@rm -rf $(CLEAR_SRC)/rtl $(CLEAR_SRC)/tb $(CLEAR_SRC)/design.json*
	@cp -r $(T6_SRC)/rtl $(T6_SRC)/tb $(CLEAR_SRC)/
	@cd $(CLEAR_SRC) && patch -p0 --no-backup-if-mismatch -s < $(CURDIR)/eco/clear_on_read/rtl.patch
	@[ ! -s eco/clear_on_read/tb.patch ] || { cd $(CLEAR_SRC) && patch -p0 --no-backup-if-mismatch -s < $(CURDIR)/eco/clear_on_read/tb.patch; }
	@sed -e 's|"$(T6_SRC)/|"$(CLEAR_SRC)/|' $(T6_SRC)/design.json > $@.new
	@[ ! -s eco/clear_on_read/design.patch ] || { cd $(CLEAR_SRC) && patch --no-backup-if-mismatch -s design.json.new < $(CURDIR)/eco/clear_on_read/design.patch; }
	@mv $@.new $@
	@echo "patched sources in $(CLEAR_SRC)"

# ==================================================================
# Synthesis of the patched RTL
# ==================================================================

clear-on-read-synth: clear-on-read-src
	@$(CLEAR_MAKE) synth

# ==================================================================
# Patch onto the spare cells and the metal-only layout
# ==================================================================

# The routed 2.0 layout is built by its own make first, then held.
CLEAR_START = $(T6_DIR)/final/$(T6_DESIGN).odb

clear-on-read-patch: t6 clear-on-read-synth
	@$(MAKE) --no-print-directory $(CLEAR_PATCH)

clear-on-read: t6 clear-on-read-synth
	@$(MAKE) --no-print-directory $(CLEAR_GDS)

$(CLEAR_DIR)/patch/inputs.sha: FORCE
	$(call stamp,$@,$(CLEAR_SYNTH) $(T6_DIR)/final/$(T6_DESIGN).v $(T6_DEF) eco/clear_on_read/start.sha256 flow/eco_spare_patch.py flow/eco_patch.py,)

# The metal layers of 2.1 must fit the base layers of release 2.0, so the rebuilt start layout is
# held to the DEF and GDS of release 2.0 (eco/clear_on_read/start.sha256) before anything is patched.
$(CLEAR_PATCH): $(CLEAR_DIR)/patch/inputs.sha
	@cd $(T6_DIR)/final && sha256sum --check --strict --quiet $(CURDIR)/eco/clear_on_read/start.sha256 \
	    || { echo "the rebuilt 2.0 layout differs from release 2.0 ($(T6_DIR)/final)"; exit 1; }
	$(call run,$(CLEAR_DIR)/patch/patch.log,python3 flow/eco_spare_patch.py $(CLEAR_SYNTH) \
	    $(T6_DIR)/final/$(T6_DESIGN).v $(T6_DEF) $@ $(CLEAR_DIR)/patch/report.txt 'u_regs.*')
	@grep -E '^(changed|group|eco_spare_patch)' $(CLEAR_DIR)/patch/patch.log

$(CLEAR_DIR)/final/inputs.sha: $(CLEAR_PATCH) FORCE
	$(call stamp,$@,$(CLEAR_PATCH) $(T6_DEF) $(SDC_FILES) $(FLOW_LIB) flow/eco_clear_on_read.tcl,$(LAYPNR_ID))

$(CLEAR_DEF): $(CLEAR_DIR)/final/inputs.sha
	$(call run,$(CLEAR_DIR)/final/eco.log,env FLOW_BUILD=$(CLEAR_DIR) FLOW_THREADS=$(FLOW_THREADS) FLOW_DESIGN=$(T6_DESIGN) \
	    ECO_START=$(CLEAR_START) ECO_PATCH=$(CLEAR_PATCH) $(LAYOUT_TOOL) flow/eco_clear_on_read.tcl)
	@cat $(CLEAR_DIR)/final/summary.txt

$(CLEAR_GDS): $(CLEAR_DEF) flow/gds.py
	$(call run,$(CLEAR_DIR)/final/gds.log,$(PYTHON_EXE) flow/gds.py $(CLEAR_DEF) $@)
	@tail -n 1 $(CLEAR_DIR)/final/gds.log

# ==================================================================
# Views of the 2.1 layout
# ==================================================================

clear-on-read-views: clear-on-read
	@$(MAKE) --no-print-directory $(CLEAR_VIEWS)

$(CLEAR_VIEWS): $(CLEAR_DEF) $(CLEAR_GDS) $(SDC_FILES) $(FLOW_LIB) flow/views.tcl
	@rm -rf $(CLEAR_DIR)/views && mkdir -p $(CLEAR_DIR)/views
	$(call run,$(CLEAR_DIR)/views/views.log,env FLOW_BUILD=$(CLEAR_DIR) FLOW_THREADS=$(FLOW_THREADS) FLOW_DESIGN=$(T6_DESIGN) \
	    VIEWS_CORNER= $(LAYOUT_TOOL) flow/views.tcl)
	@for corner in $(VIEWS_CORNERS); do \
	    echo "views $$corner > $(CLEAR_DIR)/views/views_$$corner.log"; \
	    env FLOW_BUILD=$(CLEAR_DIR) FLOW_THREADS=$(FLOW_THREADS) FLOW_DESIGN=$(T6_DESIGN) VIEWS_CORNER=$$corner \
	        $(LAYOUT_TOOL) flow/views.tcl > $(CLEAR_DIR)/views/views_$$corner.log 2>&1 \
	        || { tail -n 30 $(CLEAR_DIR)/views/views_$$corner.log; exit 1; }; \
	done
	$(call check_views_sdc,$(foreach mode,$(VIEWS_MODES),$(CLEAR_DIR)/views/$(T6_DESIGN)_$(mode).sdc))
	@touch $@

# The 2.1 views go to views/t6_clear_on_read/, beside those of 2.0.
clear-on-read-views-commit: clear-on-read-views
	@mkdir -p views/t6_clear_on_read
	@for file in $(subst $(DESIGN),$(T6_DESIGN),$(VIEWS_RELEASE)); do \
	    cp $(CLEAR_DIR)/views/$$file views/t6_clear_on_read/$$file || exit 1; \
	done
	@ls -l views/t6_clear_on_read

# ==================================================================
# Sign-off and the project's checks on the 2.1 layout
# ==================================================================

clear-on-read-signoff: clear-on-read-views
	signoff run signoff/$(T6_DESIGN)_clear_on_read.toml

# Clock tree, scan shift, power and rate switch on the 2.1 layout, four states on the patched RTL
# and bench. All of them run, and any failure fails the target.
CLEAR_CHECKS = check-clock-tree check-scan-shift check-power check-rate-switch sim-x

clear-on-read-checks: clear-on-read-src
	@status=0; \
	for check in $(CLEAR_CHECKS); do \
	    $(CLEAR_MAKE) -k $$check || { status=1; echo "clear-on-read: $$check failed"; }; \
	done; \
	exit $$status

# It reads the built GDS and builds nothing, so that it can run beside other parts of make signoff.
clear-on-read-drc-extra:
	signoff run signoff/$(T6_DESIGN)_clear_on_read_extra_rules.toml --only drc --out $(BUILD)/signoff_extra_rules_t6_clear_on_read

# Spare cell tables of the 2.1 notes, with the cells that the patch takes
clear-on-read-spare-list: clear-on-read
	python3 flow/spare_list.py $(CLEAR_DEF) doc/spare_cells_t6_clear_on_read.rst $(CLEAR_PATCH)
