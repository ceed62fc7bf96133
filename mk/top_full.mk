# ============================================================================
# top_full.mk : full-length top-level run against the model
# ============================================================================

FULL_BUILD   := $(BUILD)/top_full
FULL_CASE    ?= tests/cases/full-length.cfg
FULL_SEED    ?= 21
FULL_THREADS ?= 1
FULL_CHECK   := $(FULL_BUILD)/full_check
FULL_LOG      = $(FULL_BUILD)/run/$(basename $(notdir $(FULL_CASE)))-s$(FULL_SEED)/top.log.zst

# The stores hold 1.67 s of samples and 1.88 s of records, four carriers.
FULL_MAX_SAMPLES := 33554432
FULL_MAX_RECORDS := 131072
FULL_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -O2 -j 4 $(if $(filter-out 1,$(FULL_THREADS)),--threads $(FULL_THREADS)) \
                 -Wno-fatal -Wno-lint -Wno-style -Itb/top --top-module tb_top -DFULL_STATS \
                 -GWINDOW_BITS=$(TOP_WINDOW_BITS) -GMAX_SAMPLES=$(FULL_MAX_SAMPLES) \
                 -GMAX_RECORDS=$(FULL_MAX_RECORDS)

.PHONY: top-full top-full-build top-full-check-test
FULL_TARGETS += top-full

# This file is read ahead of top_tb.mk, so the names defined there are used
# in recipes only, which make expands after reading every file.
$(FULL_CHECK): tb/top/full_check.cpp tb/top/log_lines.h $(MODEL_SRC) $(MODEL_HDR)
	@mkdir -p $(@D)
	@$(MAKE) --no-print-directory $(TOP_MODEL_OBJ)
	$(CXX) -O2 -std=c++17 -Wall -Wextra -Imodel/include -Imodel/src $< $(TOP_MODEL_OBJ) -o $@

top-full-build:
	@$(MAKE) --no-print-directory top-tb-build TOP_BUILD=$(FULL_BUILD) TOP_VERILATOR="$(FULL_VERILATOR)" \
	    TOP_TB="tb/top/tb_top.sv tb/top/probes.svh tb/top/status_reads.svh tb/top/full_stats.svh"

# ---- run --------------------------------------------------------------------
top-full: top-full-build $(FULL_CHECK) $(MODEL_BIN)
	@$(MAKE) --no-print-directory $(TOP_REPLAY)
	@FULL_BUILD=$(FULL_BUILD) FULL_SIM=$(abspath $(FULL_BUILD)/sim/Vtb_top) FULL_CHECK=$(abspath $(FULL_CHECK)) \
	    TOP_REPLAY=$(abspath $(TOP_REPLAY)) MODEL_BIN=$(abspath $(MODEL_BIN)) \
	    FULL_MAX_SAMPLES=$(FULL_MAX_SAMPLES) FULL_MAX_RECORDS=$(FULL_MAX_RECORDS) \
	    sh tb/top/run_full.sh $(FULL_CASE) $(FULL_SEED)

# ---- the checker against broken logs ------------------------------------------
# Planted faults in the compressed log of a run, by default the last full
# run, each of which must fail the check it aims at
FULL_TEST_LOG  ?= $(FULL_LOG)
FULL_TEST_CHECKS ?= "carrier 0 output bit-exact with the model" "carrier 1 replica bit-exact with the model" \
    "every sample index output once" "run log complete and understood" \
    "carrier 0 index bytes captured at 14.58 MB/s" "SDRAM words read per second" "SDRAM refreshes per 64 ms" \
    "carrier 3 every row ahead of its build" "carrier 1 FIFO peaks within their depths" \
    "carrier 0 echo suppression of the design's output" \
    "carrier 2 reads rows written after the delay buffer wrapped" "carrier 0 samples in and out at 20 MS/s" \
    "CAR_RESTARTS equal the model's restarts"

top-full-check-test: $(FULL_CHECK)
	@FULL_CHECK=$(abspath $(FULL_CHECK)) FULL_BUILD=$(FULL_BUILD) \
	    sh tb/top/full_check_test.sh $(FULL_TEST_LOG) $(FULL_CASE) $(FULL_TEST_CHECKS)

# ---- lint of the full-length testbench and its tools --------------------------
.PHONY: top-full-lint
LINT_TARGETS += top-full-lint

top-full-lint:
	@mkdir -p $(FULL_BUILD)/lint; passed=0; failed=0; \
	check() { name=$$1; shift; \
	    if "$$@" > $(FULL_BUILD)/lint/$$name.log 2>&1; then passed=$$((passed + 1)); echo "PASS  top-full-lint: $$name"; \
	    else failed=$$((failed + 1)); echo "FAIL  top-full-lint: $$name"; head -10 $(FULL_BUILD)/lint/$$name.log; fi; }; \
	check tb_top $(TOP_LINT) --top-module tb_top -DFULL_STATS $(TOP_MODELS) $(TOP_RTL) tb/top/tb_top.sv; \
	check full_check $(CXX) -std=c++17 -fsyntax-only -Wall -Wextra -Werror -Imodel/include -Imodel/src tb/top/full_check.cpp; \
	check shell sh -n tb/top/run_full.sh; \
	check shell-test sh -n tb/top/full_check_test.sh; \
	check log-keys env CXX="$(CXX)" sh tb/top/log_keys_test.sh $(FULL_BUILD)/log-keys; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
