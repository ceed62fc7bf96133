# ============================================================================
# model.mk : bit-exact model, vectors and the long model run
# ============================================================================

MODEL_DIR    := $(BUILD)/model
MODEL_BIN    := $(MODEL_DIR)/gy_model
MODEL_SRC    := $(wildcard model/src/*.cpp)
MODEL_HDR    := $(wildcard model/include/gy/*.h model/src/*.h)
MODEL_CASES  := $(wildcard tests/cases/short-*.cfg)
MODEL_VECTORS := $(patsubst tests/cases/%.cfg,$(MODEL_DIR)/vectors/%/case.txt,$(MODEL_CASES))

.PHONY: model model-vectors run-30db run-levels run-window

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

run-30db: $(MODEL_BIN)
	$(call run_model,model-30db,long-30db,3)

run-levels: $(MODEL_BIN)
	$(call run_model,model-levels,long-levels,2)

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

TEST_TARGETS += model-vectors run-records-test
FULL_TARGETS += run-30db run-levels run-window
