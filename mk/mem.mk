# ============================================================================
# mem.mk : crossing library, index capture and SDRAM targets
# ============================================================================

MEM_BUILD  := $(BUILD)/mem
CDC_RTL    := $(sort $(wildcard rtl/common/gy_cdc_*.sv))
MEM_RTL    := $(sort $(wildcard rtl/mem/*.sv))
IVERILOG   ?= iverilog -g2012
VVP        ?= vvp -n
VERILATOR  ?= verilator
MEM_CELLS  := $(addprefix tb/models/ecp5/,ODDRX1F.sv IFS1P3DX.sv OFS1P3DX.sv OFS1P3BX.sv TRELLIS_IO.sv)

.PHONY: mem-lint mem-test mem-test-cdc mem-test-idx mem-test-sdram-model mem-ooc

LINT_TARGETS += mem-lint
TEST_TARGETS += mem-test
FULL_TARGETS += mem-ooc

# ---- lint ------------------------------------------------------------------
mem-lint:
	@for file in $(CDC_RTL); do \
	    $(VERILATOR) --lint-only -Wall $$file || exit 1; \
	done
	$(VERILATOR) --lint-only -Wall --timescale 1ns/1ps rtl/mem/lint.vlt rtl/mem/gy_idx_capture.sv \
	    $(MEM_CELLS) --top-module gy_idx_capture
	$(VERILATOR) --lint-only -Wall --timescale 1ns/1ps rtl/mem/lint.vlt $(MEM_RTL) $(CDC_RTL) \
	    $(MEM_CELLS) --top-module gy_mem
	@echo "mem-lint: files clean"

# ---- tests -----------------------------------------------------------------
mem-test: mem-test-cdc mem-test-idx mem-test-sdram-model

mem-test-cdc: $(CDC_RTL) tb/unit/cdc/tb_cdc.sv
	@mkdir -p $(MEM_BUILD)
	$(IVERILOG) -o $(MEM_BUILD)/tb_cdc.vvp tb/unit/cdc/tb_cdc.sv $(CDC_RTL)
	cd $(MEM_BUILD) && timeout 300 $(VVP) tb_cdc.vvp

# The random initial state makes a register missing from the reset show as
# a wrong symbol number or sequence flag.
mem-test-idx: rtl/mem/gy_idx_capture.sv tb/models/index_source.sv \
        tb/unit/idx_capture/tb_idx_capture.sv
	@mkdir -p $(MEM_BUILD)
	$(VERILATOR) --binary --timing -Wno-fatal -j 3 --x-assign unique --x-initial unique \
	    --Mdir $(MEM_BUILD)/idx -o tb_idx --top-module tb_idx_capture $^ > $(MEM_BUILD)/idx.build.log
	timeout 300 $(MEM_BUILD)/idx/tb_idx +verilator+rand+reset+2 +verilator+seed+3

mem-test-sdram-model: tb/models/sdram_model.sv tb/unit/sdram_model/tb_sdram_model.sv
	@mkdir -p $(MEM_BUILD)
	$(VERILATOR) --binary --timing -Wno-fatal -j 3 --Mdir $(MEM_BUILD)/sdram_model -o tb_sdram_model \
	    --top-module tb_sdram_model $^ > $(MEM_BUILD)/sdram_model.build.log
	timeout 300 $(MEM_BUILD)/sdram_model/tb_sdram_model

# ---- out-of-context timing -------------------------------------------------
# The clock forward and the data pads need pins, so they are removed before an
# out-of-context place and route, and the I/O registers are placed as fabric
# flip-flops. The figure therefore leaves out the routes to the pads, and the
# falling-edge index-bus registers are timed as fabric registers, on their
# half cycle.
ECP5_CELLS   ?= /usr/local/share/yosys/ecp5/cells_bb.v
MEM_OOC_SEED ?= 1
MEM_OOC_DIR   = $(MEM_BUILD)/ooc/seed$(MEM_OOC_SEED)

mem-ooc: $(MEM_RTL) $(CDC_RTL) rtl/mem/ooc_clocks.py
	@mkdir -p $(MEM_OOC_DIR)
	yosys -q -l $(MEM_OOC_DIR)/synth.log -p "read_slang -DSYNTHESIS -v $(ECP5_CELLS) $(CDC_RTL) $(MEM_RTL) --top gy_mem; \
	    synth_ecp5 -nowidelut -top gy_mem; delete t:ODDRX1F t:TRELLIS_IO; \
	    setattr -unset syn_useioff t:TRELLIS_FF; \
	    write_json $(MEM_OOC_DIR)/gy_mem.json; tee -o $(MEM_OOC_DIR)/stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --threads 3 \
	    --seed $(MEM_OOC_SEED) --json $(MEM_OOC_DIR)/gy_mem.json --pre-pack rtl/mem/ooc_clocks.py \
	    --report $(MEM_OOC_DIR)/report.json > $(MEM_OOC_DIR)/pnr.log 2>&1; \
	    status=$$?; grep "Max frequency" $(MEM_OOC_DIR)/pnr.log | tail -3; exit $$status

# ---- I/O registers in the packed netlist -------------------------------------
# Every SDRAM and index-bus register must sit in the IOLOGIC of its pad, and
# the check must catch each of its planted faults. The packed netlist is the
# one that area-report reads.
.PHONY: ioreg-check
SYNTH_TARGETS += ioreg-check

ioreg-check: synth
	@mkdir -p $(MEM_BUILD)
	@test -s $(FLOW_DIR)/synth/packed.json || { \
	    nextpnr-ecp5 $(DEVICE) --json $(FLOW_DIR)/synth/$(TOP).json --lpf $(LPF) --pack-only \
	        --write $(FLOW_DIR)/synth/packed.json.part --log $(FLOW_DIR)/synth/area_pack.log > /dev/null \
	    && mv $(FLOW_DIR)/synth/packed.json.part $(FLOW_DIR)/synth/packed.json; }
	$(PYTHON) tools/ioreg_check.py $(FLOW_DIR)/synth/packed.json > $(MEM_BUILD)/ioreg_check.log; \
	    status=$$?; grep -v '^ok ' $(MEM_BUILD)/ioreg_check.log; [ $$status -eq 0 ]
	$(PYTHON) tools/ioreg_check.py $(FLOW_DIR)/synth/packed.json --break
