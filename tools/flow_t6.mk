# ------------------------------------------------------------------
# flow_t6.mk    Release 2.0, the six-term derivative flamingo_dpd_t6
# ------------------------------------------------------------------
# The derivative's sources are copies of rtl/, tb/ and design.json under $(T6_SRC), with the clip
# patches of release 1.1 and then the patches of eco/t6/ applied. The flow of flow.mk builds them
# under $(T6_DIR) with DESIGN=flamingo_dpd_t6, so that the products mirror the 1.0 build.

T6_DESIGN  := flamingo_dpd_t6
T6_DIR     := $(BUILD)/t6
T6_SRC     := $(T6_DIR)/src
T6_PATCHES := $(ECO_CLIP_PATCHES) eco/t6/rtl.patch eco/t6/tb.patch eco/t6/design.patch
T6_SYNTH   := $(T6_DIR)/synth/$(T6_DESIGN).v
T6_PLACE   := $(T6_DIR)/place/$(T6_DESIGN).def
T6_DEF     := $(T6_DIR)/final/$(T6_DESIGN).def
T6_GDS     := $(T6_DIR)/final/$(T6_DESIGN).gds
T6_VIEWS   := $(T6_DIR)/views/views.done

# The RTL list is read when the sub-make starts, once the copies exist. T6_HOLD keeps the sub-make
# from looking at the built layout's steps again.
T6_RTL_LIST = $$(ls $(T6_SRC)/rtl/*.v | sort | tr '\n' ' ')
T6_HOLD    ?=
T6_MAKE     = $(MAKE) --no-print-directory $(T6_HOLD) BUILD=$(T6_DIR) DESIGN=$(T6_DESIGN) NUM_TERMS= PICTURE_OUT=doc/layout_t6.png \
              PIN_REFERENCE=views/flamingo_dpd.lef \
              RTL_FILES="$(T6_RTL_LIST)" \
              SIM_RTL="$$(ls $(T6_SRC)/rtl/*.v | grep -v '/$(T6_DESIGN).v$$' | sort | tr '\n' ' ')$(T6_SRC)/rtl/$(T6_DESIGN).v" \
              SIM_BENCH="$(T6_SRC)/tb/flamingo_dpd_tb_pkg.sv $(T6_SRC)/tb/flamingo_dpd_tb.sv"

.PHONY: t6-src t6-synth t6-floorplan t6-place t6-regions t6-cts t6-route t6 t6-views t6-views-commit t6-early \
        t6-ci-flow t6-ci-equiv t6-picture t6-signoff t6-spare-list t6-checks t6-drc-extra

# ==================================================================
# Derivative sources
# ==================================================================

t6-src: $(T6_SRC)/design.json

$(T6_SRC)/inputs.sha: FORCE
	$(call stamp,$@,$(sort $(wildcard rtl/*.v)) $(sort $(wildcard tb/*.sv)) design.json $(T6_PATCHES),)

# The top is renamed with its file before the derivative's own patches, and the paths in
# design.json move to the copies last.
$(T6_SRC)/design.json: $(T6_SRC)/inputs.sha
	@rm -rf $(T6_SRC)/rtl $(T6_SRC)/tb $(T6_SRC)/design.json*
	@cp -r rtl tb $(T6_SRC)/
	@cp design.json $(T6_SRC)/design.json.new
	@cd $(T6_SRC) && patch -p0 --no-backup-if-mismatch -s < $(CURDIR)/eco/clip/rtl.patch
	@cd $(T6_SRC) && patch -p0 --no-backup-if-mismatch -s < $(CURDIR)/eco/clip/tb.patch
	@cd $(T6_SRC) && patch --no-backup-if-mismatch -s design.json.new < $(CURDIR)/eco/clip/design.patch
	@mv $(T6_SRC)/rtl/flamingo_dpd.v $(T6_SRC)/rtl/$(T6_DESIGN).v
	@cd $(T6_SRC) && patch -p0 --no-backup-if-mismatch -s < $(CURDIR)/eco/t6/rtl.patch
	@cd $(T6_SRC) && patch -p0 --no-backup-if-mismatch -s < $(CURDIR)/eco/t6/tb.patch
	@cd $(T6_SRC) && patch --no-backup-if-mismatch -s design.json.new < $(CURDIR)/eco/t6/design.patch
	@sed -e 's|"rtl/|"$(T6_SRC)/rtl/|' -e 's|"tb/|"$(T6_SRC)/tb/|' $(T6_SRC)/design.json.new > $@
	@rm -f $(T6_SRC)/design.json.new
	@echo "derivative sources in $(T6_SRC)"

# ==================================================================
# Flow of flow.mk on the derivative
# ==================================================================

t6-synth: t6-src
	@$(T6_MAKE) synth

t6-floorplan: t6-src
	@$(T6_MAKE) floorplan

t6-place: t6-src
	@$(T6_MAKE) place

t6-regions: t6-src
	@$(T6_MAKE) regions

t6-cts: t6-src
	@$(T6_MAKE) cts

t6-route: t6-src
	@$(T6_MAKE) route

t6: t6-src
	@$(T6_MAKE) final

t6-views: t6-src
	@$(T6_MAKE) views

t6-picture: t6-src
	@$(T6_MAKE) picture

t6-ci-flow: t6-src
	@$(T6_MAKE) ci-flow

t6-ci-equiv: t6-src
	@$(T6_MAKE) ci-equiv

t6-early: t6-src
	@$(T6_MAKE) place
	signoff run signoff/$(T6_DESIGN).toml --early $(T6_PLACE)

# The 2.0 views go to views/t6/, beside those of 1.0 and 1.1.
t6-views-commit: t6-src
	@$(T6_MAKE) views-commit VIEWS_COMMITTED=views/t6

t6-signoff: t6-views
	signoff run signoff/$(T6_DESIGN).toml

# Spare cell tables of the integration notes, from the final layout.
t6-spare-list: t6
	python3 flow/spare_list.py $(T6_DEF) doc/spare_cells_t6.rst

# ==================================================================
# Sign-off and the project's checks on the derivative
# ==================================================================

# Clock tree, scan shift, power and rate switch on the derivative's layout, four states on its
# RTL and bench. All of them run, and any failure fails the target.
T6_CHECKS = check-clock-tree check-scan-shift check-power check-rate-switch sim-x check-mutants

t6-checks: t6-src
	@status=0; \
	for check in $(T6_CHECKS); do \
	    $(T6_MAKE) -k $$check || { status=1; echo "t6: $$check failed"; }; \
	done; \
	exit $$status

# It reads the built GDS and builds nothing, so that it can run beside other parts of make signoff.
t6-drc-extra:
	signoff run signoff/$(T6_DESIGN)_extra_rules.toml --only drc --out $(BUILD)/signoff_extra_rules_t6
