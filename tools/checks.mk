# ------------------------------------------------------------------
# checks.mk    Netlist checks of the clock switch, scan and power
# ------------------------------------------------------------------
# Benches and scripts are in tests/, products in $(CHECKS_DIR).

BUILD         ?= build
CHECKS_DIR    ?= $(BUILD)/checks
CHECK_THREADS ?= 2

CHECK_FINAL  = $(BUILD)/final/flamingo_dpd.v
CHECK_CTS    = $(BUILD)/cts/flamingo_dpd.v
CHECK_TREE   = $(firstword $(wildcard $(CHECK_FINAL) $(CHECK_CTS)))
CHECK_KIT    = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_MODELS = $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
               $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
               $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# The kit's cell models declare 10 ps precision; 1 ps keeps the SDF values whole.
CHECK_SIM = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --timescale-override 1ns/1ps
CHECK_STA = sta -no_init -exit -threads $(CHECK_THREADS)

# OpenSTA writes (min::max) of one corner with no typical value.
SDF_PICK_slow = max
SDF_PICK_typ  = max
SDF_PICK_fast = min

# Netlists come from the final layout when it exists, else from the clock tree step, else as each
# check states. Only the final netlist has SPEF, and the others take wire-load estimates.
check_spef = $(if $(filter $(CHECK_FINAL),$(1)),$(wildcard $(BUILD)/final/flamingo_dpd_$(2).spef))

# $(call check_sdf,NETLIST,CORNER,SPEF,DIR,NAME): SDF of the netlist at a corner
define check_sdf
	NETLIST=$(1) CORNER=$(2) SPEF=$(3) SDF=$(4)/delays.sdf $(CHECK_STA) tests/common/write_sdf.tcl \
	    > $(4)/sdf.log 2>&1 || { tail -n 20 $(4)/sdf.log; echo "FAIL $(5): no SDF, log $(4)/sdf.log"; exit 1; }
endef

# $(call check_annotation,LOG,NAME): every cell of the SDF found, every delay placed
define check_annotation
	grep -Eq '^\[sdf\] .*\(0 not found, 0 CELLTYPE mismatch\); IOPATH ([0-9]+) \(\1 applied\).*, 0 unresolved\).*parse errors 0;' $(1) \
	    || { grep '^\[sdf\]' $(1); echo "FAIL $(2): SDF not applied in full, log $(1)"; exit 1; }
endef

.PHONY: checks check-rate-switch check-scan-shift check-power check-selftest

checks: check-rate-switch check-scan-shift check-power

# ==================================================================
# Rate switch
# ==================================================================

RATE_SWITCH_NETLIST ?= $(or $(CHECK_TREE),$(BUILD)/synth/flamingo_dpd.v)
RATE_SWITCH_CORNERS ?= slow fast

RATE_SWITCH_PROBES = SWITCH_OUT=u_clocking.u_core_switch.u_or.X \
                     MUX_OUT=u_clocking.u_core_test_mux.u_mux.X \
                     A_WANT=u_clocking.u_core_switch.u_a_sync1.D \
                     B_WANT=u_clocking.u_core_switch.u_b_sync1.D

check-rate-switch: $(addprefix check-rate-switch-,$(RATE_SWITCH_CORNERS))

# The select crosses into both clock domains at any phase. Timing checks stay off, because a
# synchronizer flop caught in its window would turn the whole core clock unknown.
check-rate-switch-%:
	@dir=$(CHECKS_DIR)/rate_switch/$*; rm -rf $$dir; mkdir -p $$dir; \
	python3 tests/common/probes.py $(RATE_SWITCH_NETLIST) $$dir/probes.vh $(RATE_SWITCH_PROBES) \
	    > $$dir/probes.log 2>&1 || { cat $$dir/probes.log; echo "FAIL rate_switch $*: probes not found"; exit 1; }; \
	$(call check_sdf,$(RATE_SWITCH_NETLIST),$*,$(call check_spef,$(RATE_SWITCH_NETLIST),$*),$$dir,rate_switch $*); \
	$(CHECK_SIM) --top rate_switch_tb -notimingchecks \
	    -sdf $(SDF_PICK_$*):rate_switch_tb.dut=$$dir/delays.sdf -I $$dir -I tests/common \
	    tests/rate_switch/rate_switch_tb.v tests/rate_switch/pulse_monitor.v \
	    $(RATE_SWITCH_NETLIST) $(CHECK_MODELS) > $$dir/sim.log 2>&1 \
	    || { tail -n 20 $$dir/sim.log; echo "FAIL rate_switch $*: simulator stopped, log $$dir/sim.log"; exit 1; }; \
	$(call check_annotation,$$dir/sim.log,rate_switch $*); \
	python3 tests/rate_switch/judge.py $$dir/sim.log $* $(RATE_SWITCH_NETLIST) $$dir/sdf.log

# ==================================================================
# Scan shift
# ==================================================================

# A netlist before the clock tree has skews of several nanoseconds, which no shift survives. It is
# shifted with unit delays (clock to output of every flop), and a netlist with its tree at both corners.
SCAN_SHIFT_NETLIST ?= $(or $(CHECK_TREE),$(BUILD)/place/flamingo_dpd.v)
SCAN_SHIFT_RUNS    ?= $(if $(filter $(CHECK_FINAL) $(CHECK_CTS),$(SCAN_SHIFT_NETLIST)),slow fast,unit)

check-scan-shift: $(addprefix check-scan-shift-,$(SCAN_SHIFT_RUNS))

check-scan-shift-%:
	@dir=$(CHECKS_DIR)/scan_shift/$*; rm -rf $$dir; mkdir -p $$dir; \
	python3 tests/scan_shift/scan_trace.py $(SCAN_SHIFT_NETLIST) $$dir > $$dir/trace.log 2>&1 \
	    || { cat $$dir/trace.log; exit 1; }; \
	if [ "$*" = unit ]; then \
	    python3 tests/common/unit_sdf.py $(SCAN_SHIFT_NETLIST) $$dir/delays.sdf > $$dir/sdf.log 2>&1 \
	        || { cat $$dir/sdf.log; echo "FAIL scan_shift unit: no SDF"; exit 1; }; \
	    pick=max; \
	else \
	    $(call check_sdf,$(SCAN_SHIFT_NETLIST),$*,$(call check_spef,$(SCAN_SHIFT_NETLIST),$*),$$dir,scan_shift $*); \
	    pick=$(SDF_PICK_$*); \
	fi; \
	$(CHECK_SIM) --top scan_shift_tb -sdf $$pick:scan_shift_tb.dut=$$dir/delays.sdf \
	    -tchk_report $$dir/timing_checks.tsv -I $$dir -I tests/common tests/scan_shift/scan_shift_tb.v \
	    $(SCAN_SHIFT_NETLIST) $(CHECK_MODELS) > $$dir/sim.log 2>&1 \
	    || { tail -n 20 $$dir/sim.log; echo "FAIL scan_shift $*: simulator stopped, log $$dir/sim.log"; exit 1; }; \
	$(call check_annotation,$$dir/sim.log,scan_shift $*); \
	violations=$$(sed -n 's/^\[tchk\].*: \([0-9]*\) violation.*/\1/p' $$dir/sim.log); \
	on_cells=$$(awk -F'\t' 'NR > 1 && $$3 ~ /^sg13g2_/' $$dir/timing_checks.tsv | wc -l); \
	python3 tests/scan_shift/judge.py $$dir/sim.log $* $(SCAN_SHIFT_NETLIST) "$$violations" "$$on_cells"

# ==================================================================
# Power
# ==================================================================

# Typical corner. The window starts are those of tests/power/power_tb.v, here in ps.
# Before the clock tree the gated branches lag the free one by more than a flop's clock to output,
# so a netlist before layout runs with unit delays, which also leave out glitches. Without a typical
# SPEF the slow one (maximum RC) stands in.
POWER_NETLIST   ?= $(or $(CHECK_TREE),$(BUILD)/synth/flamingo_dpd.v)
POWER_SPEF      ?= $(or $(call check_spef,$(POWER_NETLIST),typ),$(call check_spef,$(POWER_NETLIST),slow))
POWER_DELAYS    ?= $(if $(filter $(CHECK_FINAL) $(CHECK_CTS),$(POWER_NETLIST)),sdf,unit)
POWER_LIMIT_PCT ?= 15
POWER_IDLE_FROM  = 10000000
POWER_FULL_FROM  = 40000000

check-power:
	@dir=$(CHECKS_DIR)/power; rm -rf $$dir; mkdir -p $$dir; \
	if [ "$(POWER_DELAYS)" = unit ]; then \
	    python3 tests/common/unit_sdf.py $(POWER_NETLIST) $$dir/delays.sdf > $$dir/sdf.log 2>&1 \
	        || { cat $$dir/sdf.log; echo "FAIL power: no SDF"; exit 1; }; \
	else \
	    $(call check_sdf,$(POWER_NETLIST),typ,$(POWER_SPEF),$$dir,power); \
	fi; \
	for window in idle full; do \
	    if [ $$window = idle ]; then from=$(POWER_IDLE_FROM); stop=+idle_only; \
	    else from=$(POWER_FULL_FROM); stop=; fi; \
	    $(CHECK_SIM) --top power_tb -notimingchecks -sdf $(SDF_PICK_typ):power_tb.dut=$$dir/delays.sdf \
	        --activity $$dir/$$window.saif --activity-scope power_tb.dut --activity-from $$from $$stop \
	        -I tests/common tests/power/power_tb.v $(POWER_NETLIST) $(CHECK_MODELS) > $$dir/sim_$$window.log 2>&1 \
	        || { tail -n 20 $$dir/sim_$$window.log; echo "FAIL power: $$window simulation stopped"; exit 1; }; \
	    $(call check_annotation,$$dir/sim_$$window.log,power); \
	    python3 tests/power/saif_pins.py $(POWER_NETLIST) $$dir/$$window.saif power_tb/dut $$dir/$${window}_pins.saif \
	        > $$dir/saif_$$window.log 2>&1 || { cat $$dir/saif_$$window.log; echo "FAIL power: $$window activity"; exit 1; }; \
	    NETLIST=$(POWER_NETLIST) SAIF=$$dir/$${window}_pins.saif SCOPE=power_tb/dut SPEF=$(POWER_SPEF) \
	        $(CHECK_STA) tests/power/power.tcl > $$dir/power_$$window.txt 2>&1 \
	        || { tail -n 20 $$dir/power_$$window.txt; echo "FAIL power: $$window report"; exit 1; }; \
	done; \
	python3 tests/power/judge.py $$dir $(POWER_LIMIT_PCT) $(POWER_NETLIST) $(POWER_DELAYS)

# ==================================================================
# Bad inputs
# ==================================================================

# Each check is run on an input built to break it. This target passes only when every run fails.
SELFTEST_DIR = $(CHECKS_DIR)/selftest

check-selftest:
	@rm -rf $(SELFTEST_DIR); mkdir -p $(SELFTEST_DIR)
	@python3 tests/rate_switch/make_bad_switch.py $(RATE_SWITCH_NETLIST) bypass $(SELFTEST_DIR)/bad_switch.v
	@tests/common/expect_fail.sh "FAIL rate_switch slow: shortest pulse" $(SELFTEST_DIR)/rate_switch.log \
	    $(MAKE) --no-print-directory check-rate-switch-slow CHECKS_DIR=$(SELFTEST_DIR) \
	    RATE_SWITCH_NETLIST=$(SELFTEST_DIR)/bad_switch.v
	@python3 tests/rate_switch/make_bad_switch.py $(RATE_SWITCH_NETLIST) rising $(SELFTEST_DIR)/rising_switch.v
	@for corner in $(RATE_SWITCH_CORNERS); do \
	    tests/common/expect_fail.sh "FAIL rate_switch $$corner: shortest pulse" $(SELFTEST_DIR)/rising_$$corner.log \
	        $(MAKE) --no-print-directory check-rate-switch-$$corner CHECKS_DIR=$(SELFTEST_DIR)/rising \
	        RATE_SWITCH_NETLIST=$(SELFTEST_DIR)/rising_switch.v || exit 1; \
	done
	@python3 tests/scan_shift/scan_trace.py $(SCAN_SHIFT_NETLIST) $(SELFTEST_DIR)/trace > /dev/null
	@for fault in sce sync; do \
	    if [ $$fault = sce ]; then verdict="FAIL scan_shift unit: [0-9]+ faults"; \
	    else verdict="FAIL scan_shift: [0-9]+ synchronizer flops in chains"; fi; \
	    python3 tests/scan_shift/make_bad_scan.py $(SCAN_SHIFT_NETLIST) $(SELFTEST_DIR)/trace/chains.tsv \
	        $$fault $(SELFTEST_DIR)/bad_scan_$$fault.v || exit 1; \
	    tests/common/expect_fail.sh "$$verdict" $(SELFTEST_DIR)/scan_shift_$$fault.log \
	        $(MAKE) --no-print-directory check-scan-shift CHECKS_DIR=$(SELFTEST_DIR)/$$fault \
	        SCAN_SHIFT_NETLIST=$(SELFTEST_DIR)/bad_scan_$$fault.v SCAN_SHIFT_RUNS=unit || exit 1; \
	done
	@python3 tests/power/make_open_gates.py $(POWER_NETLIST) $(SELFTEST_DIR)/open_gates.v
	@tests/common/expect_fail.sh "FAIL power: idle/full" $(SELFTEST_DIR)/power.log \
	    $(MAKE) --no-print-directory check-power CHECKS_DIR=$(SELFTEST_DIR) \
	    POWER_NETLIST=$(SELFTEST_DIR)/open_gates.v POWER_DELAYS=$(POWER_DELAYS) POWER_SPEF=$(POWER_SPEF)
