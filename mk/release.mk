# ============================================================================
# release.mk : every full-size run of a release from a clean checkout
# ============================================================================

RELEASE_DIR := $(BUILD)/release

# The long simulations start first, because they set the run's length. The
# place-and-route chain runs beside them, each stage after the one it reads.
# A seed that misses fails pnr-seeds but leaves the others routed, so every
# later stage still runs and fails on its own if what it reads is missing.
RELEASE_CHAIN := pnr-seeds signoff-checks bitstream placement flash
RELEASE_FIRST := top-gate top-coverage top-tb-long top-xcheck

# Checks that read what an earlier run wrote follow it in a chain of their own
RELEASE_FULL  := top-full top-full-check-test
RELEASE_MODEL := run-30db run-levels run-window run-records-check

# Stages that print no tally and are judged on their exit status alone
RELEASE_EXIT  := bitstream placement host-pnr mem-ooc

# Deferred, because the fragments read after this one add to FULL_TARGETS
RELEASE_ARGS = --log-dir $(RELEASE_DIR) --timeout 18000 --jobs 7 --first model synth \
    --chain $(RELEASE_CHAIN) --chain $(RELEASE_FULL) --chain $(RELEASE_MODEL) \
    --last release-tree-check --keep-going --build-steps $(RELEASE_EXIT) -- \
    $(RELEASE_FIRST) $(filter-out $(RELEASE_CHAIN) $(RELEASE_FULL) $(RELEASE_MODEL) $(RELEASE_FIRST),$(FULL_TARGETS))

.PHONY: release release-order release-tree-check

# The top-full log and the model records are removed before the run, so a
# stage that stops before writing them leaves nothing for its check to read.
release:
	@files=$$(git status --porcelain) && test -z "$$files" \
	    || { echo "release: the checkout is not clean"; echo "$$files"; echo "0 passed, 1 failed"; exit 1; }
	@test ! -e $(RELEASE_DIR)/summary.txt \
	    || { echo "release: $(RELEASE_DIR) holds an earlier run, start from an empty build folder"; \
	         echo "0 passed, 1 failed"; exit 1; }
	@mkdir -p $(RELEASE_DIR)
	@rm -rf $(FULL_LOG) $(RUN_RECORD_DIR)
	@echo "release: commit $$(git rev-parse HEAD), started $$(date -u +%FT%TZ)" | tee $(RELEASE_DIR)/header.txt
	$(PYTHON) tools/ci.py $(RELEASE_ARGS) > $(RELEASE_DIR)/summary.part 2>&1; status=$$?; \
	    echo "release: finished $$(date -u +%FT%TZ)" >> $(RELEASE_DIR)/summary.part; \
	    mv $(RELEASE_DIR)/summary.part $(RELEASE_DIR)/summary.txt; cat $(RELEASE_DIR)/summary.txt; exit $$status

release-order:
	@$(PYTHON) tools/ci.py --dry-run $(RELEASE_ARGS)

# Every stage writes under the build folder, so a release leaves the checkout
# as it found it.
release-tree-check:
	@files=$$(git status --porcelain) \
	    || { echo "FAIL  git status did not run"; echo "0 passed, 1 failed"; exit 1; }; \
	if [ -z "$$files" ]; then \
	    echo "PASS  no file of the checkout changed or added"; echo "1 passed, 0 failed"; \
	else \
	    echo "FAIL  files changed or added in the checkout:"; echo "$$files" | sed 's/^/    /'; \
	    echo "0 passed, 1 failed"; exit 1; \
	fi
