# ------------------------------------------------------------------
# six_terms.mk    Workload reduction on an RTL build of six terms
# ------------------------------------------------------------------

BUILD     ?= build
SIX_DIR   ?= $(BUILD)/six
SIX_LIMIT ?= 32000

SIX_ROOT  = $(abspath $(SIX_DIR))
SIX_TOP   = $(SIX_ROOT)/rtl/flamingo_dpd.v
SIX_CASES = $(SIX_ROOT)/run/tests/cases
SIX_BIN   = $(SIX_ROOT)/verilator/obj/Vflamingo_dpd_tb

# workload gives the figure, lags and few_terms compare six-term reductions with the model's banks
SIX_RUNS = workload,1 lags,5 few_terms,6

.PHONY: reduce-six

# ==================================================================
# Top level with six built terms
# ==================================================================

# Verilator's -G reaches only the testbench, which instantiates the block without parameters,
# so a copy of the top whose NUM_TERMS default is 6 stands in for the frozen one.
$(SIX_TOP): rtl/flamingo_dpd.v
	@mkdir -p $(@D)
	sed 's/^\( *parameter NUM_TERMS *= *\)4$$/\16/' $< > $@
	@if [ "$$(diff $< $@ | grep -c '^[<>]')" != 2 ]; then \
	    rm -f $@; echo "FAIL reduce-six: no single NUM_TERMS default of 4 in $<"; exit 1; \
	fi

# ==================================================================
# Vectors of the model at six terms
# ==================================================================

$(SIX_CASES)/README.rst: model/gen_vectors.py model/dpd_model.py model/dpd_timing.py
	@mkdir -p $(SIX_CASES)
	python3 model/gen_vectors.py --num-terms 6 --out $(SIX_CASES) > $(SIX_ROOT)/vectors.log 2>&1 \
	    || { tail -n 20 $(SIX_ROOT)/vectors.log; rm -f $@; exit 1; }

# ==================================================================
# Verilator, with the build of sim.mk
# ==================================================================

SIX_SOURCES = $(SIM_CELLS_TWO_STATE) $(SIM_SRAMS) $(filter-out rtl/flamingo_dpd.v,$(SIM_RTL)) $(SIX_TOP) \
              $(SIM_BENCH)

$(SIX_BIN): $(SIX_SOURCES)
	@mkdir -p $(SIX_ROOT)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
	    -DFUNCTIONAL --top-module flamingo_dpd_tb -j $(SIM_JOBS) -Mdir $(SIX_ROOT)/verilator/obj \
	    $(SIX_SOURCES) > $(SIX_ROOT)/verilator/build.log 2>&1 \
	    || { tail -n 30 $(SIX_ROOT)/verilator/build.log; exit 1; }

# ==================================================================
# Runs and figure
# ==================================================================

# The testbench reads tests/cases from its working folder, so the runs start beside the six-term
# vectors. It compares their NUM_TERMS with the ID register, which fails a block of other size.
reduce-six: $(SIX_BIN) $(SIX_CASES)/README.rst
	@mkdir -p $(SIX_ROOT)/runs
	@rm -f $(SIX_ROOT)/runs/*.log
	@failed=0; \
	for run in $(SIX_RUNS); do \
	    test=$${run%,*}; seed=$${run#*,}; log=$(SIX_ROOT)/runs/$$test.log; \
	    start=$$(date +%s); \
	    ( cd $(SIX_ROOT)/run && $(SIX_BIN) +test=$$test +seed=$$seed +period_ns=$(SIM_PERIOD) ) > $$log 2>&1; \
	    seconds=$$(( $$(date +%s) - start )); \
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" $$log; then \
	        printf "PASS  %-10s %4s s\n" $$test $$seconds; \
	    else \
	        failed=1; printf "FAIL  %-10s %4s s  %s\n" $$test $$seconds $$log; \
	        grep -m 5 "ERROR\|Error" $$log | sed 's/^/      /'; \
	    fi; \
	done; \
	[ $$failed -eq 0 ] || exit 1; \
	grep "^workload reduction:" $(SIX_ROOT)/runs/workload.log; \
	cycles=$$(sed -n 's/^FIGURE reduce_cycles \([0-9]*\)\.000$$/\1/p' $(SIX_ROOT)/runs/workload.log); \
	if ! [[ "$$cycles" =~ ^[0-9]+$$ ]]; then \
	    echo "FAIL reduce-six: no single reduce_cycles figure in $(SIX_ROOT)/runs/workload.log"; exit 1; \
	fi; \
	echo "FIGURE reduce_cycles $$cycles"; \
	if [ $$cycles -gt $(SIX_LIMIT) ]; then \
	    echo "FAIL reduce-six: $$cycles cycles at six terms, limit $(SIX_LIMIT)"; exit 1; \
	fi
