# ============================================================================
# golden.mk : golden image testbench and configuration flash image
# ============================================================================

GOLDEN_TB_BUILD  := $(BUILD)/golden_tb
GOLDEN_TB_MODELS := $(sort $(wildcard tb/models/ecp5/*.sv)) tb/models/sdram_model.sv \
                    tb/models/spi_host.sv tb/models/fe_source.sv tb/models/dm_sink.sv
GOLDEN_TB_PKGS   := rtl/fft/fft_pkg.sv rtl/host/gy_host_pkg.sv
GOLDEN_TB_RTL    := $(GOLDEN_TB_PKGS) $(filter-out $(GOLDEN_TB_PKGS) rtl/io/gy_io_bench_top.sv,\
                    $(sort $(shell find rtl -name '*.sv')))
GOLDEN_TB_SRC    := $(GOLDEN_TB_MODELS) $(GOLDEN_TB_RTL) tb/top/tb_golden.sv
GOLDEN_TB_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -O2 -j 3 -Wno-fatal -Wno-lint \
                       -Wno-style --top-module tb_golden
GOLDEN_TB_SEEDS  ?= 1 2 3

.PHONY: golden-lint top-golden flash flash-test

LINT_TARGETS += golden-lint
TEST_TARGETS += top-golden flash-test

# ---- lint ------------------------------------------------------------------
# The pass-through alone with every warning, then the testbench with both
# images under the waivers of the top-level testbench lint.
GOLDEN_LINT := verilator --lint-only -Wall --timing --timescale 1ns/1ps -Itb/top tb/top/lint.vlt

golden-lint:
	@mkdir -p $(GOLDEN_TB_BUILD)/lint; passed=0; failed=0; \
	check() { name=$$1; shift; \
	    if "$$@" > $(GOLDEN_TB_BUILD)/lint/$$name.log 2>&1; then passed=$$((passed + 1)); echo "PASS  golden-lint: $$name"; \
	    else failed=$$((failed + 1)); echo "FAIL  golden-lint: $$name"; grep -E "^%(Warning|Error)" $(GOLDEN_TB_BUILD)/lint/$$name.log | head -10; fi; }; \
	check gy_golden_path verilator --lint-only -Wall rtl/top/gy_golden_path.sv; \
	check tb_golden $(GOLDEN_LINT) --top-module tb_golden -GGOLDEN=1 $(GOLDEN_TB_SRC); \
	check tb_golden_field $(GOLDEN_LINT) --top-module tb_golden -GGOLDEN=0 $(GOLDEN_TB_SRC); \
	check yosys yosys -q -p "read_slang -DSYNTHESIS -DGY_ECP5_DSP -v $(ECP5_CELLS) $(RTL_FILES) --top gy_top -G GOLDEN=1; hierarchy -check -top gy_top"; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# ---- testbench -----------------------------------------------------------------
# The same testbench runs the field image with its carriers disabled, and the
# two must put out the same words at the same instants on every seed.
$(GOLDEN_TB_BUILD)/golden/Vtb_golden: $(GOLDEN_TB_SRC)
	@mkdir -p $(@D)
	$(GOLDEN_TB_VERILATOR) -GGOLDEN=1 -Mdir $(@D) $(GOLDEN_TB_SRC) > $(@D)/verilate.log 2>&1 \
	    || { tail -20 $(@D)/verilate.log; echo "0 passed, 1 failed"; exit 1; }

$(GOLDEN_TB_BUILD)/field/Vtb_golden: $(GOLDEN_TB_SRC)
	@mkdir -p $(@D)
	$(GOLDEN_TB_VERILATOR) -GGOLDEN=0 -Mdir $(@D) $(GOLDEN_TB_SRC) > $(@D)/verilate.log 2>&1 \
	    || { tail -20 $(@D)/verilate.log; echo "0 passed, 1 failed"; exit 1; }

top-golden: $(GOLDEN_TB_BUILD)/golden/Vtb_golden $(GOLDEN_TB_BUILD)/field/Vtb_golden
	@passed=0; failed=0; \
	for image in golden field; do for seed in $(GOLDEN_TB_SEEDS); do \
	    run=$(GOLDEN_TB_BUILD)/$$image/seed$$seed; \
	    timeout 600 $(GOLDEN_TB_BUILD)/$$image/Vtb_golden +seed=$$seed +log=$$run.out > $$run.log 2>&1; \
	    grep -E "^(PASS|FAIL)" $$run.log | sed "s/^\([A-Z]*\)  /\1  $$image seed $$seed: /"; \
	    line=$$(grep -E "^[0-9]+ passed, [0-9]+ failed$$" $$run.log | tail -1); \
	    [ -n "$$line" ] || { echo "FAIL  $$image seed $$seed: no closing line"; line="0 passed, 1 failed"; }; \
	    passed=$$((passed + $${line%% *})); failed=$$((failed + $$(echo "$$line" | cut -d' ' -f3))); \
	done; done; \
	for seed in $(GOLDEN_TB_SEEDS); do \
	    golden=$(GOLDEN_TB_BUILD)/golden/seed$$seed.out; field=$(GOLDEN_TB_BUILD)/field/seed$$seed.out; \
	    if [ -s $$golden ] && cmp -s $$golden $$field; then passed=$$((passed + 1)); \
	        echo "PASS  seed $$seed: golden and field images put out the same $$(wc -l < $$golden) samples"; \
	    else failed=$$((failed + 1)); echo "FAIL  seed $$seed: golden and field outputs differ"; \
	        cmp $$golden $$field 2>&1 | head -1; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# ---- configuration flash ---------------------------------------------------------
# The field image sits at 0 and the golden image in the top quarter, which
# the flash's block protection can lock together with the jump record in
# its last page. ecpmulti 1.4 aborts on --golden with a single field image,
# so it places both images and flash_jump.py adds the jump record that
# --golden would write.
FLASH_DIR         := $(BUILD)/flash
FLASH_MBIT        := 128
FLASH_GOLDEN_ADDR := 0xC00000
FLASH_IMAGE       := $(FLASH_DIR)/gy_flash.bin
FIELD_BIT         ?= $(FLOW_DIR)/seed$(SEED)/$(TOP).bit
FLASH_LAYOUT       = --flash-mbit $(FLASH_MBIT) --golden-address $(FLASH_GOLDEN_ADDR)

flash: golden-bitstream
	@mkdir -p $(FLASH_DIR); rm -f $(FLASH_IMAGE)
	@if [ -s "$(FIELD_BIT)" ]; then \
	    ecpmulti --flashsize $(FLASH_MBIT) --input $(FIELD_BIT) --input $(GOLDEN_BIT) \
	        --address $(FLASH_GOLDEN_ADDR) --output $(FLASH_IMAGE) > $(FLASH_DIR)/ecpmulti.log 2>&1 \
	        || { tail -5 $(FLASH_DIR)/ecpmulti.log; rm -f $(FLASH_IMAGE); }; \
	    [ ! -f $(FLASH_IMAGE) ] || $(PYTHON) tools/flash_jump.py $(FLASH_IMAGE) $(FLASH_LAYOUT) || rm -f $(FLASH_IMAGE); \
	fi
	$(PYTHON) tools/flash_check.py $(FLASH_IMAGE) $(FLASH_LAYOUT) --field-bit $(FIELD_BIT) --golden-bit $(GOLDEN_BIT)

# The check must reject every broken copy of an image that it passes. The
# field place is taken by the golden configuration packed with the field
# USERCODE, because the field bitstream takes hours to route.
FLASH_TEST := $(FLASH_DIR)/test

flash-test: golden-bitstream
	@mkdir -p $(FLASH_TEST)
	ecppack --compress --usercode $(shell printf %d 0x00000100) $(GOLDEN_DIR)/seed$(SEED)/$(TOP).config \
	    $(FLASH_TEST)/stand_in.bit
	ecpmulti --flashsize $(FLASH_MBIT) --input $(FLASH_TEST)/stand_in.bit --input $(GOLDEN_BIT) \
	    --address $(FLASH_GOLDEN_ADDR) --output $(FLASH_TEST)/flash.bin > $(FLASH_TEST)/ecpmulti.log 2>&1
	$(PYTHON) tools/flash_jump.py $(FLASH_TEST)/flash.bin $(FLASH_LAYOUT)
	$(PYTHON) tools/flash_check_test.py $(FLASH_TEST)/flash.bin $(FLASH_LAYOUT) --work $(FLASH_TEST)

# ---- planted faults --------------------------------------------------------------
.PHONY: top-golden-faults
FULL_TARGETS += top-golden-faults

top-golden-faults:
	sh tb/top/golden_faults.sh $(GOLDEN_TB_BUILD)/faults "$(GOLDEN_TB_VERILATOR)" "$(GOLDEN_TB_SRC)"
