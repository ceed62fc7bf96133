# ============================================================================
# release.mk : every full-size run of a release from a clean checkout
# ============================================================================

RELEASE_DIR := $(BUILD)/release
# The long simulations start first, because they set the run's length. The
# place-and-route chain runs beside them, each stage after the one it reads.
# A seed that misses fails pnr-seeds but leaves the others routed, so every
# later stage still runs and fails on its own if what it reads is missing.
RELEASE_CHAIN := pnr-seeds signoff-checks bitstream placement flash
RELEASE_FIRST := top-full top-gate top-coverage top-tb-long run-30db top-xcheck
# Stages that print no tally and are judged on their exit status alone
RELEASE_EXIT  := bitstream placement host-pnr mem-ooc

.PHONY: release

release:
	@test -z "$$(git status --porcelain --untracked-files=no)" \
	    || { echo "release: the checkout has uncommitted changes"; echo "0 passed, 1 failed"; exit 1; }
	@test ! -e $(RELEASE_DIR)/summary.txt \
	    || { echo "release: $(RELEASE_DIR) holds an earlier run, start from an empty build folder"; \
	         echo "0 passed, 1 failed"; exit 1; }
	@mkdir -p $(RELEASE_DIR)
	@echo "release: commit $$(git rev-parse HEAD), started $$(date -u +%FT%TZ)" | tee $(RELEASE_DIR)/header.txt
	$(PYTHON) tools/ci.py --log-dir $(RELEASE_DIR) --timeout 18000 --jobs 7 --first model synth \
	    --chain $(RELEASE_CHAIN) --keep-going --build-steps $(RELEASE_EXIT) -- \
	    $(RELEASE_FIRST) $(filter-out $(RELEASE_CHAIN) $(RELEASE_FIRST),$(FULL_TARGETS)) \
	    > $(RELEASE_DIR)/summary.part 2>&1; status=$$?; \
	    echo "release: finished $$(date -u +%FT%TZ)" >> $(RELEASE_DIR)/summary.part; \
	    mv $(RELEASE_DIR)/summary.part $(RELEASE_DIR)/summary.txt; cat $(RELEASE_DIR)/summary.txt; exit $$status
