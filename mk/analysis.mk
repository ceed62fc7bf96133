# ============================================================================
# analysis.mk : specification tables against their analysis programs
# ============================================================================

LINT_TARGETS += analysis-tables

.PHONY: analysis-tables
analysis-tables:
	$(PYTHON) model/analysis/check_spec_tables.py
