# ============================================================================
# model_tests.mk : model tests written from the specification
# ============================================================================

MODEL_TESTS_BUILD   := $(BUILD)/model_tests
MODEL_TESTS_CXX     := $(CXX) -O2 -std=c++17 -Wall -Wextra -Imodel/include
MODEL_TESTS_SOURCES := $(filter-out model/src/main.cpp,$(sort $(wildcard model/src/*.cpp)))
MODEL_TESTS_OBJECTS := $(patsubst model/src/%.cpp,$(MODEL_TESTS_BUILD)/model/%.o,$(MODEL_TESTS_SOURCES))
MODEL_TESTS_HEADERS := $(wildcard model/include/gy/*.h model/src/*.h model/tests/*.h)

MODEL_TESTS_NAMES := units_vs_double interp_band_edge tracker_convergence dr1_window_offset \
                     dr2_gating dr6_reacquire dr9_w_steps estimate_swinging_error watchdog_restart \
                     index_loss_rebase proc_reset_start dr11_frontend_anchor dr13_stale_delay doppler_rate \
                     record_sequence
MODEL_TESTS_TIMEOUT ?= 900

.PHONY: model-tests model-tests-long model-tests-break

TEST_TARGETS += model-tests
FULL_TARGETS += model-tests-long model-tests-break

# ---- build -----------------------------------------------------------------
# The model sources are compiled here, so the tests do not depend on the
# order in which the model's own fragment is read.
$(MODEL_TESTS_BUILD)/model/%.o: model/src/%.cpp $(MODEL_TESTS_HEADERS)
	@mkdir -p $(@D)
	$(MODEL_TESTS_CXX) -c $< -o $@

# An archive, so that a test links only the model pieces it calls
$(MODEL_TESTS_BUILD)/libgy_model.a: $(MODEL_TESTS_OBJECTS)
	rm -f $@ && ar rcs $@ $^

$(MODEL_TESTS_BUILD)/%: model/tests/%.cpp $(MODEL_TESTS_BUILD)/libgy_model.a $(MODEL_TESTS_HEADERS)
	@mkdir -p $(@D)
	$(MODEL_TESTS_CXX) $< $(MODEL_TESTS_BUILD)/libgy_model.a -o $@

# ---- run -------------------------------------------------------------------
# A test that does not build or times out is reported as one failed check.
# The build takes a lock, because the long and break runs share the binaries.
MODEL_TESTS_MAKE = flock $(MODEL_TESTS_BUILD)/.lock $(MAKE) --no-print-directory
define model_tests_run
	@mkdir -p $(MODEL_TESTS_BUILD); status=0; \
	for name in $(MODEL_TESTS_NAMES); do \
	    echo "==== $$name $(1)"; \
	    if ! $(MODEL_TESTS_MAKE) $(MODEL_TESTS_BUILD)/$$name > $(MODEL_TESTS_BUILD)/$$name.build.log 2>&1; then \
	        tail -5 $(MODEL_TESTS_BUILD)/$$name.build.log; \
	        echo "FAIL  $$name: does not build, see $(MODEL_TESTS_BUILD)/$$name.build.log"; \
	        echo "0 passed, 1 failed"; status=1; continue; \
	    fi; \
	    timeout $(MODEL_TESTS_TIMEOUT) $(MODEL_TESTS_BUILD)/$$name $(1); code=$$?; \
	    if [ $$code -eq 124 ]; then echo "FAIL  $$name: timed out"; echo "0 passed, 1 failed"; fi; \
	    if [ $$code -gt 1 ] && [ $$code -ne 124 ]; then echo "FAIL  $$name: exit $$code"; echo "0 passed, 1 failed"; fi; \
	    [ $$code -eq 0 ] || status=1; \
	done; exit $$status
endef

model-tests:
	$(call model_tests_run,)

model-tests-long:
	$(call model_tests_run,--long)

# Every check must fail with --break. The outputs go to logs, so that their
# closing lines are not counted as failures of this target.
model-tests-break:
	@mkdir -p $(MODEL_TESTS_BUILD); passed=0; failed=0; \
	for name in $(MODEL_TESTS_NAMES); do \
	    if ! $(MODEL_TESTS_MAKE) $(MODEL_TESTS_BUILD)/$$name > $(MODEL_TESTS_BUILD)/$$name.build.log 2>&1; then \
	        echo "FAIL  $$name: does not build"; failed=$$((failed + 1)); continue; \
	    fi; \
	    timeout $(MODEL_TESTS_TIMEOUT) $(MODEL_TESTS_BUILD)/$$name --break > $(MODEL_TESTS_BUILD)/$$name.break.log 2>&1; \
	    ok=$$(grep -c '^ok ' $(MODEL_TESTS_BUILD)/$$name.break.log); \
	    bad=$$(grep -c '^FAIL ' $(MODEL_TESTS_BUILD)/$$name.break.log); \
	    if [ $$ok -eq 0 ] && [ $$bad -gt 0 ]; then \
	        echo "ok    $$name --break: $$bad of $$bad checks fail"; passed=$$((passed + 1)); \
	    else \
	        echo "FAIL  $$name --break: $$ok checks still pass, $$bad fail"; failed=$$((failed + 1)); \
	    fi; \
	done; echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
