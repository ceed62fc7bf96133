# ============================================================================
# signoff.mk : hold, crossing, half-cycle, clock and termination checks
# ============================================================================

SIGNOFF_DIR   := $(BUILD)/signoff
SIGNOFF_SEEDS ?= $(foreach s,$(SEEDS),$(s)=$(FLOW_DIR)/seed$(s))

LINT_TARGETS += clock-check
TEST_TARGETS += signoff-faults
FULL_TARGETS += signoff-checks

.PHONY: clock-check signoff-faults signoff-checks

# ---- constraints and tables (CI) ------------------------------------------
clock-check:
	$(PYTHON) tools/clock_check.py
	$(PYTHON) tools/crossing_check.py --table-only

# ---- checks on small routed cases and bad inputs (CI) ---------------------
signoff-faults:
	$(PYTHON) tools/signoff_faults.py $(SIGNOFF_DIR)/faults

# ---- routed seeds ----------------------------------------------------------
# Each item of SIGNOFF_SEEDS is seed=folder of a routed seed. A folder without
# an SDF is a run from before the flow wrote one, and its SDF is written here
# from the routed design without placing or routing again.
signoff-checks:
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(SIGNOFF_DIR)/seeds; \
	for item in $(SIGNOFF_SEEDS); do \
	    seed=$${item%%=*}; dir=$$(readlink -f $${item#*=}); \
	    if [ ! -s $$dir/gy_top.sdf ]; then \
	        out=$(SIGNOFF_DIR)/seed$$seed; mkdir -p $$out; \
	        ln -sfn $$dir/report.json $$out/report.json; ln -sfn $$dir/pnr.log $$out/pnr.log; \
	        if [ ! -s $$out/gy_top.sdf ] || [ $$dir/routed.json -nt $$out/gy_top.sdf ]; then \
	            nextpnr-ecp5 $(DEVICE) --json $$dir/routed.json --no-pack --no-place --no-route \
	                --sdf $$out/gy_top.sdf.part --log $$out/sdf.log > /dev/null 2>&1 \
	            && mv $$out/gy_top.sdf.part $$out/gy_top.sdf; \
	        fi; \
	        dir=$$out; \
	    fi; \
	    echo "$$seed=$$dir" >> $(SIGNOFF_DIR)/seeds; \
	done
	@status=0; \
	$(PYTHON) tools/clock_check.py --report $$(sed 's/^[^=]*=//; s|$$|/report.json|' $(SIGNOFF_DIR)/seeds) \
	    > $(SIGNOFF_DIR)/clocks.md || status=1; tail -1 $(SIGNOFF_DIR)/clocks.md; \
	$(PYTHON) tools/hold_check.py $$(cat $(SIGNOFF_DIR)/seeds) > $(SIGNOFF_DIR)/hold.md || status=1; \
	tail -1 $(SIGNOFF_DIR)/hold.md; \
	$(PYTHON) tools/crossing_check.py $$(cat $(SIGNOFF_DIR)/seeds) > $(SIGNOFF_DIR)/crossings.md || status=1; \
	tail -1 $(SIGNOFF_DIR)/crossings.md; \
	$(PYTHON) tools/half_cycle_check.py $$(cat $(SIGNOFF_DIR)/seeds) > $(SIGNOFF_DIR)/half_cycle.md || status=1; \
	tail -1 $(SIGNOFF_DIR)/half_cycle.md; \
	$(PYTHON) tools/termination_check.py flow/pins/pins.tsv $$(sed 's|$$|/gy_top.config|' $(SIGNOFF_DIR)/seeds) \
	    > $(SIGNOFF_DIR)/termination.md || status=1; tail -1 $(SIGNOFF_DIR)/termination.md; \
	echo "tables in $(SIGNOFF_DIR)/clocks.md, hold.md, crossings.md, half_cycle.md and termination.md"; exit $$status
