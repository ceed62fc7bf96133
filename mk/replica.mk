# ============================================================================
# replica.mk : replica path and carrier lint, carrier out-of-context timing
# ============================================================================

REPLICA_BUILD := $(BUILD)/replica
REPLICA_RTL   := $(sort $(wildcard rtl/replica/*.sv))
FFT_RTL       := rtl/fft/fft_pkg.sv $(filter-out rtl/fft/fft_pkg.sv,$(sort $(wildcard rtl/fft/*.sv)))
TRACK_RTL     := $(sort $(wildcard rtl/track/*.sv))
CARRIER_RTL   := $(FFT_RTL) $(TRACK_RTL) $(REPLICA_RTL) rtl/carrier/carrier.sv
OOC_DIR       := $(REPLICA_BUILD)/ooc
OOC_MHZ       ?= 107
OOC_SEEDS     ?= 1 2

LINT_TARGETS += replica-lint carrier-lint
FULL_TARGETS += carrier-ooc

.PHONY: replica-lint carrier-lint carrier-ooc

# ---- lint ------------------------------------------------------------------
# Each check runs in turn and the tally is printed even when one fails.
define lint_unit
	@mkdir -p $(REPLICA_BUILD)
	@pass=0; fail=0; \
	if $(PYTHON) rtl/replica/derive_tables.py --check; then pass=$$((pass+1)); else fail=$$((fail+1)); fi; \
	if verilator --lint-only -Wall rtl/replica/lint.vlt $(2) --top-module $(1); \
	    then pass=$$((pass+1)); else echo "verilator: $(1) not clean"; fail=$$((fail+1)); fi; \
	if iverilog -g2012 -s $(1) -o $(REPLICA_BUILD)/$(1).vvp $(2) 2> $(REPLICA_BUILD)/$(1).iverilog; \
	    then pass=$$((pass+1)); else cat $(REPLICA_BUILD)/$(1).iverilog; fail=$$((fail+1)); fi; \
	if yosys -q -p "read_slang -DSYNTHESIS $(2) --top $(1); hierarchy -check -top $(1)" \
	    > $(REPLICA_BUILD)/$(1).yosys 2>&1; \
	    then pass=$$((pass+1)); else cat $(REPLICA_BUILD)/$(1).yosys; fail=$$((fail+1)); fi; \
	echo "$(3): $$pass passed, $$fail failed"; test $$fail -eq 0
endef

replica-lint:
	$(call lint_unit,replica_path,$(FFT_RTL) $(REPLICA_RTL),replica-lint)

carrier-lint:
	$(call lint_unit,carrier,$(CARRIER_RTL),carrier-lint)

# ---- out-of-context timing of one carrier ------------------------------------
$(OOC_DIR)/carrier.json: $(CARRIER_RTL) $(wildcard rtl/tables/*.mem rtl/replica/*.mem)
	mkdir -p $(OOC_DIR)
	yosys -q -l $(OOC_DIR)/synth.log -p "read_slang -DSYNTHESIS -DGY_ECP5_DSP -v $(ECP5_CELLS) $(CARRIER_RTL) --top carrier; \
	    synth_ecp5 -nowidelut -top carrier -json $@; tee -o $(OOC_DIR)/synth_stat.txt stat"

$(OOC_DIR)/seed%/report.json: $(OOC_DIR)/carrier.json
	mkdir -p $(dir $@)
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
	    --seed $* --json $< --freq $(OOC_MHZ) --report $@ --log $(dir $@)pnr.log

carrier-ooc: $(OOC_DIR)/carrier.json
	$(MAKE) --no-print-directory -j2 $(foreach s,$(OOC_SEEDS),$(OOC_DIR)/seed$(s)/report.json)
	$(PYTHON) runs/ooc-carrier/summary.py $(OOC_MHZ) $(foreach s,$(OOC_SEEDS),$(OOC_DIR)/seed$(s)/report.json)

# ---- shared replica IFFT, two carriers against an unshared engine ------------------
SHARE_TB_BIN := $(REPLICA_BUILD)/share_tb/tb_share

TEST_TARGETS += replica-share-tb

.PHONY: replica-share-tb

$(SHARE_TB_BIN): $(FFT_RTL) rtl/replica/replica_buffer.sv rtl/replica/replica_ifft_share.sv tb/unit/share/tb_share.sv
	@mkdir -p $(@D)
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --Mdir $(@D) -o tb_share \
	    --top-module tb_share $^ > $(@D)/build.log 2>&1 \
	    || { tail -20 $(@D)/build.log; echo "0 passed, 1 failed"; exit 1; }

replica-share-tb: $(SHARE_TB_BIN)
	@timeout 300 $(SHARE_TB_BIN) > $(REPLICA_BUILD)/share_tb/run.log 2>&1; \
	grep -E "^(PASS|FAIL)|Error" $(REPLICA_BUILD)/share_tb/run.log; \
	line=$$(grep -E "^[0-9]+ passed, [0-9]+ failed$$" $(REPLICA_BUILD)/share_tb/run.log | tail -1); \
	[ -n "$$line" ] || line="0 passed, 1 failed"; echo "$$line"; \
	echo "$$line" | grep -q " 0 failed$$"
