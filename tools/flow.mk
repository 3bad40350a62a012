# ------------------------------------------------------------------
# flow.mk    Synthesis, layout and equivalence steps of the build
# ------------------------------------------------------------------
# Each step reruns only when the content of its inputs changed. A step's inputs.sha holds the
# hashes of its inputs and is rewritten only when they differ.

# NUM_TERMS overrides the RTL's default number of built terms when it is given.
BUILD        ?= build
NUM_TERMS    ?=
FLOW_THREADS ?= 8
DESIGN       := flamingo_dpd

RTL_FILES   := $(sort $(wildcard rtl/*.v rtl/*/*.v))
SDC_FILES   := $(sort $(wildcard constraints/*.sdc))
FLOW_LIB    := flow/flow_lib.tcl
LAYOUT_TOOL := laypnr -exit
LAYOUT_ENV  := FLOW_BUILD=$(BUILD) FLOW_THREADS=$(FLOW_THREADS)

SYNTH_NETLIST := $(BUILD)/synth/$(DESIGN).v
FLOORPLAN_DEF := $(BUILD)/floorplan/$(DESIGN).def
PLACE_DEF     := $(BUILD)/place/$(DESIGN).def
CTS_DEF       := $(BUILD)/cts/$(DESIGN).def
FINAL_DEF     := $(BUILD)/final/$(DESIGN).def
FINAL_GDS     := $(BUILD)/final/$(DESIGN).gds

# $(call stamp,FILE,INPUTS,EXTRA TEXT): content hash of the inputs, kept if unchanged.
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi
endef

# $(call run,LOG,COMMAND): runs a step into its log and shows the log's end if it fails.
define run
	@echo "$(2) > $(1)"
	@$(2) > $(1) 2>&1 || { tail -n 30 $(1); echo "failed, log $(1)"; exit 1; }
endef

FORCE:

.PHONY: synth synth-sweep floorplan place cts route gds views ci-flow ci-equiv

# ==================================================================
# Synthesis
# ==================================================================

synth: $(SYNTH_NETLIST)

$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$@,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl,NUM_TERMS=$(NUM_TERMS) $(shell gatesyn --version))

$(SYNTH_NETLIST): $(BUILD)/synth/inputs.sha
	@printf '%s\n' $(RTL_FILES) > $(BUILD)/synth/rtl_files.txt
	$(call run,$(BUILD)/synth/synth.log,gatesyn tools/synth.tcl $(BUILD)/synth $(BUILD)/synth/rtl_files.txt $(NUM_TERMS))
	@cat $(BUILD)/synth/cells_by_unit.txt

# Total cells for each number of built terms, synthesis only.
synth-sweep:
	@mkdir -p $(BUILD)/sweep
	@printf '%s\n' $(RTL_FILES) > $(BUILD)/sweep/rtl_files.txt
	@for terms in 4 5 6 7 8; do \
	    mkdir -p $(BUILD)/sweep/terms_$$terms; \
	    gatesyn tools/synth.tcl $(BUILD)/sweep/terms_$$terms $(BUILD)/sweep/rtl_files.txt $$terms \
	        > $(BUILD)/sweep/terms_$$terms/synth.log 2>&1 || { tail -n 20 $(BUILD)/sweep/terms_$$terms/synth.log; exit 1; }; \
	    printf 'NUM_TERMS=%s  ' $$terms; grep '^total' $(BUILD)/sweep/terms_$$terms/cells_by_unit.txt; \
	done | tee $(BUILD)/sweep/cells_by_terms.txt

# ==================================================================
# Floorplan and placement
# ==================================================================

floorplan: $(FLOORPLAN_DEF)

$(BUILD)/floorplan/inputs.sha: $(SYNTH_NETLIST) FORCE
	$(call stamp,$@,$(SYNTH_NETLIST) $(SDC_FILES) $(FLOW_LIB) flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl,$(shell laypnr -version 2>&1 | tail -n 1))

$(FLOORPLAN_DEF): $(BUILD)/floorplan/inputs.sha
	$(call run,$(BUILD)/floorplan/floorplan.log,env $(LAYOUT_ENV) $(LAYOUT_TOOL) flow/floorplan.tcl)

place: $(PLACE_DEF)

$(BUILD)/place/inputs.sha: $(FLOORPLAN_DEF) FORCE
	$(call stamp,$@,$(FLOORPLAN_DEF) $(SDC_FILES) $(FLOW_LIB) flow/place.tcl flow/scan_stitch.tcl,$(shell laypnr -version 2>&1 | tail -n 1))

$(PLACE_DEF): $(BUILD)/place/inputs.sha
	$(call run,$(BUILD)/place/place.log,env $(LAYOUT_ENV) $(LAYOUT_TOOL) flow/place.tcl)
	@cat $(BUILD)/place/summary.txt

# ==================================================================
# Clock tree, routing and views
# ==================================================================

cts: $(CTS_DEF)

$(BUILD)/cts/inputs.sha: $(PLACE_DEF) FORCE
	$(call stamp,$@,$(PLACE_DEF) $(SDC_FILES) $(FLOW_LIB) flow/cts.tcl,$(shell laypnr -version 2>&1 | tail -n 1))

$(CTS_DEF): $(BUILD)/cts/inputs.sha
	$(call run,$(BUILD)/cts/cts.log,env $(LAYOUT_ENV) $(LAYOUT_TOOL) flow/cts.tcl)

route: $(FINAL_DEF)

$(BUILD)/final/inputs.sha: $(CTS_DEF) FORCE
	$(call stamp,$@,$(CTS_DEF) $(SDC_FILES) $(FLOW_LIB) flow/route.tcl,$(shell laypnr -version 2>&1 | tail -n 1))

$(FINAL_DEF): $(BUILD)/final/inputs.sha
	$(call run,$(BUILD)/final/route.log,env $(LAYOUT_ENV) $(LAYOUT_TOOL) flow/route.tcl)

gds: $(FINAL_GDS)

$(FINAL_GDS): $(FINAL_DEF) flow/gds.tcl
	$(call run,$(BUILD)/final/gds.log,env $(LAYOUT_ENV) $(LAYOUT_TOOL) flow/gds.tcl)

views: $(FINAL_GDS) flow/views.tcl
	$(call run,$(BUILD)/views/views.log,env $(LAYOUT_ENV) $(LAYOUT_TOOL) flow/views.tcl)

# ==================================================================
# Checks of the flow
# ==================================================================

# Synthesis through placement, then the placed design against the floorplan and scan targets.
# Unconstrained endpoints and constraints that name nothing fail it, as does the layout check.
ci-flow: $(PLACE_DEF)
	@for step in floorplan place; do \
	    if grep -E 'STA-[0-9]+\].*(not found|no .* match|matches nothing|does nothing)' $(BUILD)/$$step/$$step.log; then \
	        echo "ci-flow: a constraint names nothing ($$step)"; exit 1; fi; \
	done
	@if [ -s $(BUILD)/place/check_setup.txt ]; then \
	    cat $(BUILD)/place/check_setup.txt; echo "ci-flow: check_setup is not clean"; exit 1; fi
	$(call run,$(BUILD)/place/check_floorplan.log,env $(LAYOUT_ENV) CHECK_DEF=$(PLACE_DEF) $(LAYOUT_TOOL) flow/check_floorplan.tcl)
	@tail -n 3 $(BUILD)/place/check_floorplan.log

# The placed, scan-stitched netlist against the RTL in two proofs: the synthesized netlist
# against the RTL, guided by the synthesis stages, then the placed netlist against the
# synthesized one register by register. scan_en is held low and the scan outputs are left out.
# The checker refuses paths through links and inputs in its working folder.
EQUIV_DIR  = $(realpath $(BUILD))/equiv
EQUIV_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

ci-equiv: $(PLACE_DEF)
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@printf '%s\n' $(abspath $(RTL_FILES)) > $(EQUIV_DIR)/in/rtl_files.txt
	$(call run,$(EQUIV_DIR)/ref.log,gatesyn ref --top $(DESIGN) $(if $(NUM_TERMS),-G NUM_TERMS=$(NUM_TERMS)) --remove-port scan_out \
	    $(foreach library,$(EQUIV_LIBS),--lib $(library)) \
	    -o $(EQUIV_DIR)/in/ref.v -f $(EQUIV_DIR)/in/rtl_files.txt)
	@tclsh tools/remove_port.tcl scan_out $(SYNTH_NETLIST) $(EQUIV_DIR)/in/synth.v
	@tclsh tools/remove_port.tcl scan_out $(BUILD)/place/$(DESIGN).v $(EQUIV_DIR)/in/placed.v
	@cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	@for job in rtl layout; do \
	    sed -e "s|@PDK_ROOT@|$(PDK_ROOT)|g" tools/equiv_$$job.yaml > $(EQUIV_DIR)/$$job.yaml; done
	$(call run,$(EQUIV_DIR)/rtl.log,sh -c 'cd $(EQUIV_DIR) && eqcheck --config rtl.yaml')
	@tail -n 1 $(EQUIV_DIR)/rtl.log
	$(call run,$(EQUIV_DIR)/layout.log,sh -c 'cd $(EQUIV_DIR) && eqcheck --config layout.yaml')
	@tail -n 1 $(EQUIV_DIR)/layout.log
