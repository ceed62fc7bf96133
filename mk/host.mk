# ============================================================================
# host.mk : host port lint, testbench, mutants and timing
# ============================================================================

HOST_BUILD := $(BUILD)/host
HOST_RTL   := rtl/common/gy_cdc_level.sv rtl/common/gy_cdc_pulse.sv \
              rtl/common/gy_cdc_handshake.sv rtl/common/gy_cdc_fifo.sv \
              rtl/host/gy_host_pkg.sv rtl/host/gy_spi_slave.sv rtl/host/gy_host_regs.sv \
              rtl/host/gy_clock_monitor.sv rtl/host/gy_host_watchdog.sv \
              rtl/host/gy_host_apply.sv rtl/host/gy_host.sv
HOST_TB    := tb/models/spi_host.sv rtl/clocks/gy_reset_sync.sv tb/unit/spi_regs/tb_spi_regs.sv
HOST_MHZ   ?= 133
HOST_CLOCKS = clk_mem=133,clk_proc=107,clk_idx=107,clk_rx=160

.PHONY: host-lint host-test host-mutants host-pnr

LINT_TARGETS += host-lint
TEST_TARGETS += host-test
FULL_TARGETS += host-mutants host-pnr

# ---- lint ------------------------------------------------------------------
host-lint: $(HOST_RTL) $(HOST_TB)
	@mkdir -p $(HOST_BUILD)
	verilator --lint-only -Wall --top-module gy_host $(HOST_RTL)
	iverilog -g2012 -o $(HOST_BUILD)/lint.vvp $(HOST_RTL) $(HOST_TB)
	yosys -q -p "read_slang $(HOST_RTL) --top gy_host; hierarchy -check -top gy_host" \
	    > $(HOST_BUILD)/lint.yosys.log
	@echo "host-lint: 3 passed, 0 failed"

# ---- testbench -------------------------------------------------------------
host-test: $(HOST_RTL) $(HOST_TB)
	@mkdir -p $(HOST_BUILD)
	iverilog -g2012 -o $(HOST_BUILD)/tb_spi_regs.vvp $(HOST_RTL) $(HOST_TB)
	cd $(HOST_BUILD) && timeout 600 vvp -n tb_spi_regs.vvp > tb_spi_regs.log; \
	    status=$$?; tail -4 tb_spi_regs.log; \
	    grep -q "^[0-9]* passed, 0 failed" tb_spi_regs.log && test $$status -eq 0

# ---- mutants ---------------------------------------------------------------
# Each line of the list breaks one copy of the RTL, and the testbench must
# fail on every copy.
host-mutants: $(HOST_RTL) $(HOST_TB) tb/unit/spi_regs/mutants.txt tb/unit/spi_regs/run_mutants.py
	@mkdir -p $(HOST_BUILD)
	$(PYTHON) tb/unit/spi_regs/run_mutants.py --list tb/unit/spi_regs/mutants.txt \
	    --work $(HOST_BUILD)/mutants --jobs 3 --rtl $(HOST_RTL) --tb $(HOST_TB)

# ---- out-of-context timing -------------------------------------------------
host-pnr: $(HOST_RTL)
	@mkdir -p $(HOST_BUILD)
	cd $(HOST_BUILD) && yosys -q -l synth.log -p \
	    "read_slang $(addprefix $(CURDIR)/,$(HOST_RTL)) --top gy_host; \
	     synth_ecp5 -nowidelut -top gy_host -json gy_host.json; tee -o synth.stat stat"
	cd $(HOST_BUILD) && nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
	    --placer static --json gy_host.json --freq $(HOST_MHZ) --report pnr.json \
	    --log pnr.log > /dev/null 2>&1
	$(PYTHON) tools/pnr_report.py $(HOST_BUILD)/pnr.json --clocks $(HOST_CLOCKS)
