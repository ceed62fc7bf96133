# ============================================================================
# model.mk : bit-exact model, vectors and the long model run
# ============================================================================

MODEL_DIR    := $(BUILD)/model
MODEL_BIN    := $(MODEL_DIR)/gy_model
MODEL_SRC    := $(wildcard model/src/*.cpp)
MODEL_HDR    := $(wildcard model/include/gy/*.h model/src/*.h)
MODEL_CASES  := $(wildcard tests/cases/short-*.cfg)
MODEL_VECTORS := $(patsubst tests/cases/%.cfg,$(MODEL_DIR)/vectors/%/case.txt,$(MODEL_CASES))

.PHONY: model model-vectors model-rate-off model-rate-off-break run-30db run-levels run-window run-rate-30db run-rate-noise run-rate-outage run-rate-edges

model: $(MODEL_BIN)

$(MODEL_BIN): $(MODEL_SRC) $(MODEL_HDR)
	@mkdir -p $(MODEL_DIR)
	$(CXX) -O2 -std=c++17 -Wall -Wextra -Imodel/include -pthread -o $@ $(MODEL_SRC)

# A case whose expected modes fail keeps no case.txt, so it runs again, and
# the summary is read from every case's log whether or not it ran now.
$(MODEL_DIR)/vectors/%/case.txt: tests/cases/%.cfg $(MODEL_BIN)
	@mkdir -p $(MODEL_DIR)/vectors
	$(MODEL_BIN) vectors --case $< --out $(MODEL_DIR)/vectors/$* > $(MODEL_DIR)/vectors/$*.log 2>&1 \
	    || { cat $(MODEL_DIR)/vectors/$*.log; rm -f $@; exit 1; }

model-vectors: $(MODEL_VECTORS)
	@cat $(MODEL_VECTORS:%/case.txt=%.log) | awk -v cases=$(words $(MODEL_VECTORS)) \
	    '/^[0-9]+ passed, [0-9]+ failed$$/ { passed += $$1; failed += $$3; logs++ } \
	     END { if (logs != cases) failed++; print passed " passed, " failed " failed"; exit failed != 0 }'

# ---- long runs ----------------------------------------------------------------
# Each run writes its record under the build folder, with the committed notes
# of runs/<record>/attempts.md appended by the model. The old record is removed
# first, so a run that stops early leaves none for run-records-check to read.
RUN_RECORDS    := model-30db model-levels model-window
RUN_RECORD_DIR := $(MODEL_DIR)/runs

define run_model
rm -rf $(RUN_RECORD_DIR)/$1 && mkdir -p $(RUN_RECORD_DIR)/$1
[ ! -f runs/$1/attempts.md ] || cp runs/$1/attempts.md $(RUN_RECORD_DIR)/$1/
$(MODEL_BIN) run --case tests/cases/$2.cfg --threads $3 \
    --commit $$(git rev-parse --short HEAD) --report $(RUN_RECORD_DIR)/$1/README.md
endef

# ---- rate term off against the reference model -----------------------------
# The reference is the model of release 1.0 with the recovery rules of
# specification sections 9.3 and 10.3, taken from its commit. With CAR_RATE
# bit 0 clear and REACQ_RATE at 0x00002AF3 every vector file of every short
# case must equal the reference's.
MODEL_REFERENCE     := abc9364
MODEL_REFERENCE_DIR := $(BUILD)/model_reference
MODEL_REFERENCE_BIN := $(MODEL_REFERENCE_DIR)/gy_model
# short-rate sets the rate fields, which the reference model does not know.
MODEL_RATE_OFF_CASES := $(filter-out tests/cases/short-rate.cfg,$(MODEL_CASES))
MODEL_RATE_OFF      := $(patsubst tests/cases/%.cfg,$(MODEL_REFERENCE_DIR)/%.result,$(MODEL_RATE_OFF_CASES))
MODEL_BREAK_CASES   := short-nominal short-outage-long

$(MODEL_REFERENCE_BIN):
	rm -rf $(MODEL_REFERENCE_DIR)/src && mkdir -p $(MODEL_REFERENCE_DIR)/src
	git archive $(MODEL_REFERENCE) model | tar -x -C $(MODEL_REFERENCE_DIR)/src
	$(CXX) -O2 -std=c++17 -Wall -Wextra -I$(MODEL_REFERENCE_DIR)/src/model/include -pthread -o $@ \
	    $(MODEL_REFERENCE_DIR)/src/model/src/*.cpp

# A failed case keeps no result, so it runs again.
$(MODEL_REFERENCE_DIR)/%.result: tests/cases/%.cfg $(MODEL_BIN) $(MODEL_REFERENCE_BIN) model/tests/rate_off.sh
	model/tests/rate_off.sh $(MODEL_REFERENCE_BIN) $(MODEL_BIN) $< $(MODEL_REFERENCE_DIR)/$* > $@.new \
	    && mv $@.new $@ || { cat $@.new; rm -f $@.new; exit 1; }

model-rate-off: $(MODEL_RATE_OFF)
	@cat $^; awk -v cases=$(words $(MODEL_RATE_OFF)) '/^ok / { ok++ } \
	    END { failed = cases - ok; print ok " passed, " failed " failed"; exit failed != 0 }' $^

# Every case must differ with the rate term and REACQ_RATE at their reset values.
model-rate-off-break: $(MODEL_BIN) $(MODEL_REFERENCE_BIN)
	@passed=0; failed=0; for name in $(MODEL_BREAK_CASES); do \
	    if model/tests/rate_off.sh $(MODEL_REFERENCE_BIN) $(MODEL_BIN) tests/cases/$$name.cfg \
	        $(MODEL_REFERENCE_DIR)/break-$$name --break; then failed=$$((failed + 1)); \
	    else passed=$$((passed + 1)); fi; \
	done; echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

run-30db: $(MODEL_BIN)
	$(call run_model,model-30db,long-30db,3)

run-levels: $(MODEL_BIN)
	$(call run_model,model-levels,long-levels,2)

# ---- Doppler-rate release -----------------------------------------------------
# The carriers of both cases share one pool of three threads. Like the runs
# above, each writes its record under the build folder, and a record is
# copied into runs/ by hand.
run-rate-30db: $(MODEL_BIN)
	@mkdir -p $(RUN_RECORD_DIR)/model-rate-doppler $(RUN_RECORD_DIR)/model-rate-delay
	$(MODEL_BIN) run --threads 3 --commit $$(git rev-parse --short HEAD) \
	    --case tests/cases/long-rate-doppler.cfg --report $(RUN_RECORD_DIR)/model-rate-doppler/README.md \
	    --case tests/cases/long-rate-delay.cfg --report $(RUN_RECORD_DIR)/model-rate-delay/README.md

# Release 1.0's loop and search on the same channels, as comparisons
RATE_RELEASE10 := --set car_rate=0x000000B0 --set reacq_rate=0x00002AF3 --compare yes

run-rate-noise: $(MODEL_BIN)
	@mkdir -p $(RUN_RECORD_DIR)/model-rate-noise $(RUN_RECORD_DIR)/model-rate-noise-r10
	$(MODEL_BIN) run --threads 3 --commit $$(git rev-parse --short HEAD) \
	    --case tests/cases/long-rate-noise.cfg --report $(RUN_RECORD_DIR)/model-rate-noise/README.md \
	    --case tests/cases/long-rate-noise.cfg --report $(RUN_RECORD_DIR)/model-rate-noise-r10/README.md $(RATE_RELEASE10)

run-rate-outage: $(MODEL_BIN)
	@mkdir -p $(RUN_RECORD_DIR)/model-rate-outage-frontend $(RUN_RECORD_DIR)/model-rate-outage-frontend-r10 \
	    $(RUN_RECORD_DIR)/model-rate-outage-index $(RUN_RECORD_DIR)/model-rate-outage-index-r10
	$(MODEL_BIN) run --threads 3 --commit $$(git rev-parse --short HEAD) \
	    --case tests/cases/long-rate-outage-frontend.cfg --report $(RUN_RECORD_DIR)/model-rate-outage-frontend/README.md \
	    --case tests/cases/long-rate-outage-index.cfg --report $(RUN_RECORD_DIR)/model-rate-outage-index/README.md \
	    --case tests/cases/long-rate-outage-frontend.cfg --report $(RUN_RECORD_DIR)/model-rate-outage-frontend-r10/README.md \
	    $(RATE_RELEASE10) \
	    --case tests/cases/long-rate-outage-index.cfg --report $(RUN_RECORD_DIR)/model-rate-outage-index-r10/README.md \
	    $(RATE_RELEASE10)

run-rate-edges: $(MODEL_BIN)
	@mkdir -p $(RUN_RECORD_DIR)/model-rate-edges
	$(MODEL_BIN) run --threads 3 --commit $$(git rev-parse --short HEAD) \
	    --case tests/cases/long-rate-edges.cfg --report $(RUN_RECORD_DIR)/model-rate-edges/README.md

run-window: $(MODEL_BIN)
	$(call run_model,model-window,long-window,3)

# ---- records ------------------------------------------------------------------
# The check compares the build's records with the committed ones and is part
# of the release. The update copies them into runs/ and is only run by hand.
.PHONY: run-records-check run-records-update run-records-test

run-records-check:
	$(PYTHON) tools/record_compare.py --build $(RUN_RECORD_DIR) --records runs $(RUN_RECORDS)

run-records-update:
	@for record in $(RUN_RECORDS); do \
	    test -s $(RUN_RECORD_DIR)/$$record/README.md \
	        || { echo "run-records-update: no record at $(RUN_RECORD_DIR)/$$record, run its model target first"; exit 1; }; \
	done
	for record in $(RUN_RECORDS); do cp $(RUN_RECORD_DIR)/$$record/README.md runs/$$record/README.md; done

run-records-test:
	$(PYTHON) tools/record_compare_test.py --records runs --work $(MODEL_DIR)/record-test $(RUN_RECORDS)

TEST_TARGETS += model-vectors run-records-test model-rate-off
FULL_TARGETS += run-30db run-levels run-window run-rate-30db run-rate-noise run-rate-outage run-rate-edges
