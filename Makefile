# ============================================================================
# Makefile : build, test and implementation targets
# ============================================================================

BUILD    ?= build
PYTHON   ?= python3
CXX      ?= g++
CXXFLAGS ?= -O2 -std=c++17 -Wall -Wextra
export TMPDIR ?= /tmp

# Each area adds its targets to these lists from its own fragment.
LINT_TARGETS  :=
TEST_TARGETS  :=
SYNTH_TARGETS :=
FULL_TARGETS  :=
CI_FIRST      := model

.PHONY: all lint test ci ci-all full tables
all: test

include $(sort $(wildcard mk/*.mk))

# ---- known-miss judge ---------------------------------------------------------
.PHONY: known-misses-test
TEST_TARGETS += known-misses-test

known-misses-test:
	$(PYTHON) tools/known_misses_test.py

lint: $(LINT_TARGETS)
test: $(TEST_TARGETS)
ci: ci-all
full: $(FULL_TARGETS)

tables:
	$(PYTHON) tools/gen_tables.py

ci-all:
	$(PYTHON) tools/ci.py --first $(CI_FIRST) --chain $(SYNTH_TARGETS) --exit-only $(LINT_TARGETS) -- $(TEST_TARGETS)
