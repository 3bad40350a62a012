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
        clear-on-read-views-commit clear-on-read-signoff clear-on-read-checks clear-on-read-drc-extra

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
