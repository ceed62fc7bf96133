# ============================================================================
# top_tb.mk : top-level testbench against the model replay
# ============================================================================

TOP_BUILD    := $(BUILD)/top_tb
TOP_MODELS   := $(sort $(wildcard tb/models/ecp5/*.sv)) tb/models/index_source.sv \
                tb/models/sdram_model.sv tb/models/spi_host.sv tb/models/fe_source.sv \
                tb/models/dm_sink.sv tb/models/clock_meter.sv
TOP_PKGS     := rtl/fft/fft_pkg.sv rtl/host/gy_host_pkg.sv
TOP_RTL      = $(TOP_PKGS) $(filter-out $(TOP_PKGS) rtl/io/gy_io_bench_top.sv,$(sort $(shell find rtl -name '*.sv')))
TOP_TB       := tb/top/tb_top.sv tb/top/probes.svh tb/top/status_reads.svh
TOP_WINDOW_BITS ?= 10
TOP_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -O2 -j 3 -Wno-fatal -Wno-lint \
                 -Wno-style -Itb/top --top-module tb_top -GWINDOW_BITS=$(TOP_WINDOW_BITS)
TOP_SIM      := $(TOP_BUILD)/sim/Vtb_top
TOP_REPLAY   := $(TOP_BUILD)/replay
TOP_JOBS     ?= 3
TOP_MODEL_SRC := $(filter-out model/src/main.cpp,$(sort $(wildcard model/src/*.cpp)))
TOP_MODEL_HDR := $(wildcard model/include/gy/*.h model/src/*.h)
TOP_MODEL_OBJ := $(patsubst model/src/%.cpp,$(TOP_BUILD)/model/%.o,$(TOP_MODEL_SRC))

# Case lines: name, case file, clock seed, carriers that must reach cancel,
# plusargs. Stalls of up to 40 idx cycles stay inside the late threshold.
# The short-nominal, w16 and w128 carriers start without the skip-acquisition
# bit and take the correlator in turn, and short-skip keeps the bit. In
# short-stall every carrier restarts through the correlator after each
# index-bus stall, and the second stall abandons a step in progress. In
# idxloss-s17 the bus is lost for 302 symbols, so the records after it are
# numbered 256 short, and every carrier must still end in cancel mode. An
# expectation N@LINE counts only carriers in cancel mode from that stimulus
# line, after the loss or reset of the case. In idxclock-s20 idx_clk itself
# stops for 20 symbols, and carrier 3 is enabled during the loss. In
# reset-proc-acquire-s22 the proc reset falls while the correlator holds a
# step, and every carrier acquires through it again. In reset-idx-mid-s23 the
# idx domain is held in reset for 20 symbols while the bus runs on, so the
# reset cuts a record, and carrier 3 is enabled during the reset. In
# watchdog-stuck the boundaries of carrier 0 stop in cancel mode, and the
# watchdog restart must reach it without a boundary. With +first_access the
# reset cases also watch every port while its domain is in reset and make a
# host access in the first cycle after each reset ends. With +first_transfer
# a record starts in the first idx cycle after an idx reset and in the first
# that the FIFO flushed by a mem or proc reset takes, and a prefetch request
# reaches the mem side in the first mem cycle after a mem reset.
# reset-proc-first-s13 is reset-proc-s13 with its first record so placed.
# In stale-delay-s22 CAR_DELAY keeps its set-up value, 2,200 samples from the
# channel, until the enable 17 ms later, and the age of CAR_DELAY must give
# the start a search that reaches the echo.
# In relock-s6 every carrier is enabled while the index bus is lost, and
# carrier 3 starts from the record that completes the relock, which is
# stamped one sample after the return and stored invalid. With
# +expect_relock the replay needs such a record taken and its replica asked
# for.
# In rate-s6 the Doppler rate reaches both ends of nu and drives f into its
# limit, and CAR_RATE writes turn it off and on in a running carrier.
# In idxhold-s24 idx_clk is held low for 2,304 cycles in the gap after a
# record of carrier 1, while the ASIC's schedule runs on, so the records of
# carriers 2 and 3 due meanwhile are never sent and the next record comes
# two slots early on the capture's count. The capture must relock on the
# records after the hold, every record from the relock on must be stored
# valid in its own carrier's row, and carrier 3 must return to cancel mode.
# In idxstop-s26 idx_clk stops for 103 cycles in the gap after a record of
# carrier 1, while that record's row is still being written, so the flush of
# the record FIFO cuts the burst. With +hold_rows every row written after the
# stop is compared with its record as its burst ends.
# In idxseq-s25 three cancelling carriers get one record each whose
# sequence byte is wrong and whose checksum agrees with it: 5 less than its
# own on carrier 1, bit 7 flipped on carrier 2 and 3 more on carrier 3,
# where the next record is cut by a one-cycle gap in idx_valid. The planted
# records are stored invalid, every later record valid under its own number,
# and the carriers keep cancelling.
# In status-reread-s24 the host holds a block read of carrier 0 open for
# 587 us while it reads the other carriers' status words, then reads
# CAR_STATUS of carrier 0 again, each time 20 ns later against the begin of
# a status copy of carrier 0, from 20 ns before it to 320 ns after, past its
# commit. Every status word read must come from the latest complete copy, or
# from its block's copy.
TOP_CASES := \
    "nominal-s1 tests/cases/short-nominal.cfg 1 4 +jitter=40" \
    "skip-cut-s2 tests/cases/short-skip.cfg 2 1 +cut=90000" \
    "w16-s3 tests/cases/short-w16.cfg 3 4" \
    "w128-s5 tests/cases/short-w128.cfg 5 4" \
    "stall-s8 tests/cases/short-stall.cfg 8 0" \
    "watchdog-s11 tests/cases/short-watchdog.cfg 11 1" \
    "watchdog-stuck-s19 tests/cases/short-watchdog-stuck.cfg 19 1 +stuck=0 +stuck_line=75000" \
    "wsteps-s4 tests/cases/short-wsteps.cfg 4 1" \
    "restart-s5 tests/cases/short-restart.cfg 5 1" \
    "restart-near-s5 tests/cases/short-restart-near.cfg 5 1 +near_start=1 +jitter=40" \
    "restart-long-s18 tests/cases/short-restart-long.cfg 18 1" \
    "outage-long-s11 tests/cases/short-outage-long.cfg 11 1" \
    "reset-mem-s12 tests/cases/short-skip.cfg 12 1 +reset=mem +reset_line=75000 +first_access +first_transfer" \
    "reset-proc-s13 tests/cases/short-reset-proc.cfg 13 1 +first_access" \
    "reset-proc-first-s13 tests/cases/short-reset-proc.cfg 13 1 +first_access +first_transfer" \
    "reset-idx-s14 tests/cases/short-reset-idx.cfg 14 1 +first_access +first_transfer" \
    "reset-rx-s15 tests/cases/short-reset-rx.cfg 15 1 +reset=rx +reset_line=80000 +first_access" \
    "reset-tx-s16 tests/cases/short-nominal.cfg 16 1 +reset=tx +reset_line=75000 +first_access" \
    "idxloss-s17 tests/cases/short-idxloss.cfg 17 4" \
    "stale-delay-s22 tests/cases/short-stale-delay.cfg 22 1 +keep_delay" \
    "relock-s6 tests/cases/short-relock.cfg 6 4 +expect_relock" \
    "rate-s6 tests/cases/short-rate.cfg 6 4" \
    "idxclock-s20 tests/cases/short-idxclock.cfg 20 4@100000 +clock_stop" \
    "reset-proc-acquire-s22 tests/cases/short-reset-proc-acquire.cfg 22 3@60000 +first_access" \
    "reset-idx-mid-s23 tests/cases/short-reset-idx-mid.cfg 23 4@100000 +first_access" \
    "idxhold-s24 tests/cases/short-idxhold.cfg 24 1@61000 +clock_hold=1:58000:2304" \
    "idxstop-s26 tests/cases/short-idxstop.cfg 26 1@85000 +clock_hold=1:84000:103 +hold_rows" \
    "idxseq-s25 tests/cases/short-idxseq.cfg 25 4 +sequence_byte=1:82:77,2:83:211,3:84:87 +valid_gap=3:85" \
    "status-reread-s24 tests/cases/short-status.cfg 24 4 +status_reread"
TOP_LONG_CASES := \
    "w128-s4 tests/cases/short-w128.cfg 4 4" \
    "nominal-s6 tests/cases/short-nominal.cfg 6 4 +jitter=60" \
    "nominal-s7 tests/cases/short-nominal.cfg 7 4" \
    "skip-s7 tests/cases/short-skip.cfg 7 1" \
    "acquire-s10 tests/cases/short-acquire.cfg 10 4" \
    "watchdog-s12 tests/cases/short-watchdog.cfg 12 1" \
    "idxloss-long-s19 tests/cases/short-idxloss-long.cfg 19 4" \
    "frontend-anchor-low-s23 tests/cases/short-frontend-anchor.cfg 23 4 +lo_ppm=-300 +asic_ppm=20 +anchor=4" \
    "reset-idx-long-s21 tests/cases/short-reset-idx-long.cfg 21 3@420000 +first_access" \
    "idxclock-near-s20 tests/cases/short-idxclock.cfg 20 4@100000 +clock_stop +clock_start_lead=16" \
    "idxhold-slot-s24 tests/cases/short-idxhold.cfg 24 1@61000 +clock_hold=1:58000:1152"
# Front-end outages through running carriers, which restart through the
# correlator without a host write. In the anchor cases the oscillator runs
# 200 or -300 ppm from the front end and the index bus exactly at the case's
# 20 ppm, and the position at each re-entry must lie within 4 samples of the
# channel's, where release 1.0's rule is 40 or 60 samples off.
TOP_FRONTEND_CASES := \
    "outage-s9 tests/cases/short-outage.cfg 9 0" \
    "reacquire-s11 tests/cases/short-reacquire.cfg 11 1" \
    "holdover-s11 tests/cases/short-holdover.cfg 11 0 +pll_f_loss=1 +pll_f_high" \
    "frontend-anchor-s21 tests/cases/short-frontend-anchor.cfg 21 4 +lo_ppm=200 +asic_ppm=20 +anchor=4"

.PHONY: top-tb top-tb-long top-tb-frontend top-tb-build

TEST_TARGETS += top-tb top-tb-frontend
FULL_TARGETS += top-tb-long

# ---- replay program ----------------------------------------------------------
$(TOP_BUILD)/model/%.o: model/src/%.cpp $(TOP_MODEL_HDR)
	@mkdir -p $(@D)
	$(CXX) -O2 -std=c++17 -Imodel/include -c $< -o $@

$(TOP_REPLAY): tb/top/replay.cpp tb/top/log_lines.h $(TOP_MODEL_OBJ) $(TOP_MODEL_HDR)
	$(CXX) -O2 -std=c++17 -Wall -Wextra -Imodel/include -Imodel/src $< $(TOP_MODEL_OBJ) -o $@

# ---- simulator, cached by the content of its sources -------------------------
# The object directory is named by a hash of every source and of the command,
# so a checkout with new time stamps but the same text reuses the build. CI
# runs several targets on one simulator side by side, so the build is taken
# under a lock and the second target finds it built.
top-tb-build:
	@mkdir -p $(TOP_BUILD)
	@hash=$$( (echo "$(TOP_VERILATOR)"; cat $(TOP_MODELS) $(TOP_RTL) $(TOP_TB) $(wildcard rtl/tables/*.mem rtl/replica/*.mem)) \
	    | sha1sum | cut -c1-16); \
	obj=$(abspath $(TOP_BUILD))/obj-$$hash; \
	( flock 9; \
	if [ ! -x $$obj/Vtb_top ]; then \
	    echo "top-tb: building the simulator in $$obj"; \
	    $(TOP_VERILATOR) -Mdir $$obj $(TOP_MODELS) $(TOP_RTL) tb/top/tb_top.sv > $(TOP_BUILD)/verilate.log 2>&1 \
	        || { tail -20 $(TOP_BUILD)/verilate.log; echo "FAIL  top-tb: simulator does not build"; echo "0 passed, 1 failed"; exit 1; }; \
	else echo "top-tb: simulator cached in $$obj"; fi ) 9> $(TOP_BUILD)/build.lock || exit 1; \
	mkdir -p $(TOP_BUILD)/sim && ln -sf $$obj/Vtb_top $(TOP_SIM)

# ---- runs ----------------------------------------------------------------------
# A case listed in tests/known_misses.txt as <target>/<case> counts as a
# known miss while the checks its line waives fail and no other, and as a
# failure otherwise.
define top_run
	@mkdir -p $(TOP_BUILD)/run
	@printf '%s\n' $(1) | TOP_BUILD=$(TOP_BUILD) TOP_SIM=$(abspath $(TOP_SIM)) TOP_REPLAY=$(abspath $(TOP_REPLAY)) \
	    MODEL_BIN=$(abspath $(MODEL_BIN)) xargs -P $(TOP_JOBS) -I{} sh -c 'sh tb/top/run_case.sh {} > $(TOP_BUILD)/run/$$(echo {} | cut -d" " -f1).out 2>&1'; \
	passed=0; failed=0; known=0; \
	for line in $(1); do \
	    name=$$(echo $$line | cut -d' ' -f1); out=$(TOP_BUILD)/run/$$name.out; \
	    grep -v "passed, .* failed" $$out; \
	    p=$$(sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$$/\1/p' $$out | tail -1); \
	    f=$$(sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$$/\2/p' $$out | tail -1); \
	    [ -n "$$p" ] || { p=0; f=1; echo "FAIL  $$name: no closing line"; }; \
	    if grep -q "^$(2)/$$name " tests/known_misses.txt; then \
	        if $(PYTHON) tools/known_misses.py $(2)/$$name $$out; then known=$$((known + 1)); \
	        else failed=$$((failed + 1)); fi; \
	    else passed=$$((passed + p)); failed=$$((failed + f)); fi; \
	done; \
	echo "known misses run and still failing: $$known"; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
endef

top-tb: top-tb-build $(TOP_REPLAY) $(MODEL_BIN)
	$(call top_run,$(TOP_CASES),top-tb)

# idxloss-long-s19 simulates 318 ms, about an hour. reset-idx-long-s21 holds
# the idx domain in reset for 290 symbols while the bus runs on, and carrier 3
# is enabled during the reset. Carrier 3 stays in converge mode to the end of
# the run in the design and the model alike, so only the three carriers that
# ran through the reset must return to cancel.
# idxclock-near-s20 starts idx_clk again 16 cycles before the next record.
# idxhold-slot-s24 is idxhold-s24 with a hold of 1,152 cycles, one slot.
top-tb-long: export TOP_TIMEOUT ?= 7200
top-tb-long: top-tb-build $(TOP_REPLAY) $(MODEL_BIN)
	$(call top_run,$(TOP_LONG_CASES),top-tb-long)

top-tb-frontend: top-tb-build $(TOP_REPLAY) $(MODEL_BIN)
	$(call top_run,$(TOP_FRONTEND_CASES),top-tb-frontend)

# ---- replay against planted log lines -------------------------------------------
# A short run stopped at sample line 20,000 still logs the correlator words
# at its end, so its log carries every kind of line that the plants edit.
TOP_LOG_TEST := $(TOP_BUILD)/log-test

.PHONY: top-replay-log-test
TEST_TARGETS += top-replay-log-test

top-replay-log-test: top-tb-build $(TOP_REPLAY) $(MODEL_BIN)
	@mkdir -p $(TOP_LOG_TEST)/run
	@TOP_BUILD=$(TOP_LOG_TEST) TOP_SIM=$(abspath $(TOP_SIM)) TOP_REPLAY=$(abspath $(TOP_REPLAY)) \
	    MODEL_BIN=$(abspath $(MODEL_BIN)) sh tb/top/run_case.sh stop-s1 tests/cases/short-skip.cfg 1 0 \
	    +stop_line=20000 > $(TOP_LOG_TEST)/run/stop-s1.out 2>&1; \
	TOP_REPLAY=$(abspath $(TOP_REPLAY)) TOP_BUILD=$(TOP_LOG_TEST) \
	    sh tb/top/replay_log_test.sh $(TOP_LOG_TEST)/run/stop-s1/top.log

# ---- four-state run (Icarus) ---------------------------------------------------
# Icarus 13 rejects the carrier loop of gy_top, where the loop variable is
# compared in a port expression, so the run compiles a copy with every
# generate loop variable declared ahead of its loop.
TOP_XCHECK     := $(TOP_BUILD)/xcheck
TOP_XCHECK_SRC := $(sort $(wildcard tb/models/ecp5/*.sv)) tb/models/fe_source.sv tb/models/spi_host.sv \
                  tb/top/xcheck_models.sv
TOP_XCHECK_SYMBOLS ?= 3

.PHONY: top-xcheck
FULL_TARGETS += top-xcheck

top-xcheck:
	@mkdir -p $(TOP_XCHECK)
	@sed -E 's/^( *)for \(genvar ([A-Za-z_]+) = /\1genvar \2;\n\1for (\2 = /' rtl/top/gy_top.sv > $(TOP_XCHECK)/gy_top.sv
	@cmp -s rtl/top/gy_top.sv $(TOP_XCHECK)/gy_top.sv \
	    || echo "top-xcheck: generate loop variables of gy_top declared ahead of their loops"
	@iverilog -g2012 -o $(TOP_XCHECK)/tb.vvp -s tb_xcheck $(TOP_XCHECK_SRC) \
	    $(filter-out rtl/top/gy_top.sv,$(TOP_RTL)) $(TOP_XCHECK)/gy_top.sv tb/top/tb_xcheck.sv \
	    > $(TOP_XCHECK)/compile.log 2>&1 \
	    || { grep -v sorry $(TOP_XCHECK)/compile.log | head -20; echo "FAIL  top-xcheck: Icarus does not compile"; \
	         echo "0 passed, 1 failed"; exit 1; }
	@timeout 3600 vvp -n $(TOP_XCHECK)/tb.vvp +symbols=$(TOP_XCHECK_SYMBOLS) > $(TOP_XCHECK)/sim.log 2>&1; \
	grep -v -e sorry -e "^[0-9]*: rx " $(TOP_XCHECK)/sim.log | grep -v "passed, .* failed"; \
	line=$$(grep -E "^[0-9]+ passed, [0-9]+ failed$$" $(TOP_XCHECK)/sim.log | tail -1); \
	[ -n "$$line" ] || { echo "FAIL  top-xcheck: simulation gave no closing line"; line="0 passed, 1 failed"; }; \
	passed=$${line%% *}; failed=$$(echo "$$line" | cut -d' ' -f3); \
	asserts=$$(grep -c "^ERROR:" $(TOP_XCHECK)/sim.log); \
	if [ $$asserts -eq 0 ]; then passed=$$((passed + 1)); echo "PASS  no design assertion fired"; \
	else failed=$$((failed + 1)); echo "FAIL  no design assertion fired  $$asserts fired"; fi; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# ---- line coverage of the CI cases --------------------------------------------
TOP_COVERAGE := $(TOP_BUILD)/coverage

.PHONY: top-coverage
FULL_TARGETS += top-coverage

top-coverage: $(TOP_REPLAY) $(MODEL_BIN)
	@mkdir -p $(TOP_COVERAGE)
	@$(MAKE) --no-print-directory top-tb-build TOP_BUILD=$(TOP_COVERAGE) \
	    TOP_VERILATOR="$(TOP_VERILATOR) --coverage-line"
	@rm -rf $(TOP_COVERAGE)/run; mkdir -p $(TOP_COVERAGE)/run
	@printf '%s\n' $(TOP_CASES) | TOP_BUILD=$(TOP_COVERAGE) TOP_SIM=$(abspath $(TOP_COVERAGE)/sim/Vtb_top) \
	    TOP_REPLAY=$(abspath $(TOP_REPLAY)) MODEL_BIN=$(abspath $(MODEL_BIN)) xargs -P $(TOP_JOBS) -I{} \
	    sh -c 'sh tb/top/run_case.sh {} +verilator+coverage+file+coverage.dat \
	           > $(TOP_COVERAGE)/run/$$(echo {} | cut -d" " -f1).out 2>&1'; \
	missing=0; data=""; \
	for line in $(TOP_CASES); do \
	    name=$$(echo $$line | cut -d' ' -f1); file=$(TOP_COVERAGE)/run/$$name/coverage.dat; \
	    if [ -s $$file ]; then data="$$data $$file"; \
	    else missing=$$((missing + 1)); echo "FAIL  top-coverage: $$name wrote no coverage data"; fi; \
	done; \
	verilator_coverage --write-info $(TOP_COVERAGE)/merged.info $$data > $(TOP_COVERAGE)/merge.log 2>&1 \
	    || { echo "FAIL  top-coverage: merge failed, see $(TOP_COVERAGE)/merge.log"; missing=$$((missing + 1)); }; \
	$(PYTHON) tb/top/coverage_table.py $(TOP_COVERAGE)/merged.info --out $(TOP_BUILD)/coverage.txt --bar 90 \
	    > $(TOP_COVERAGE)/table.log; status=$$?; \
	grep -v "passed, .* failed" $(TOP_COVERAGE)/table.log; \
	line=$$(tail -1 $(TOP_COVERAGE)/table.log); passed=$${line%% *}; failed=$$(echo "$$line" | cut -d' ' -f3); \
	[ -n "$$passed" ] || { passed=0; failed=1; }; \
	echo "$$passed passed, $$((failed + missing)) failed"; [ $$status -eq 0 ] && [ $$missing -eq 0 ]

# ---- testbench lint ------------------------------------------------------------
TOP_LINT := verilator --lint-only -Wall --timing --timescale 1ns/1ps -Itb/top tb/top/lint.vlt

.PHONY: top-lint
LINT_TARGETS += top-lint

top-lint:
	@mkdir -p $(TOP_BUILD)/lint; passed=0; failed=0; \
	check() { name=$$1; shift; \
	    if "$$@" > $(TOP_BUILD)/lint/$$name.log 2>&1; then passed=$$((passed + 1)); echo "PASS  top-lint: $$name"; \
	    else failed=$$((failed + 1)); echo "FAIL  top-lint: $$name"; grep -E "^%(Warning|Error)" $(TOP_BUILD)/lint/$$name.log | head -10; fi; }; \
	check tb_top $(TOP_LINT) --top-module tb_top $(TOP_MODELS) $(TOP_RTL) tb/top/tb_top.sv; \
	check tb_xcheck $(TOP_LINT) --top-module tb_xcheck $(TOP_XCHECK_SRC) $(TOP_RTL) tb/top/tb_xcheck.sv; \
	check gate_cells $(TOP_LINT) tb/top/gate_cells.sv; \
	check replay $(CXX) -std=c++17 -fsyntax-only -Wall -Wextra -Werror -Imodel/include -Imodel/src tb/top/replay.cpp; \
	check scripts $(PYTHON) -m py_compile tb/top/coverage_table.py tb/top/gate_compare.py; \
	check shell sh -n tb/top/run_case.sh; \
	check shell-gate sh -n tb/top/run_gate.sh; \
	check shell-log-test sh -n tb/top/replay_log_test.sh; \
	check shell-verdict sh -n tb/top/test_verdict.sh; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# ---- netlist smoke test ------------------------------------------------------------
# The netlist keeps the device monitor window, so the RTL run that it is
# compared with is built with WINDOW_BITS 17 too.
TOP_GATE      := $(TOP_BUILD)/gate
TOP_GATE_CASE ?= tests/cases/short-nominal.cfg
TOP_GATE_SEED ?= 1
# The stop line lies after every carrier of short-nominal has entered cancel
# mode through the correlator (the last at model sample 162,267 on seed 1).
TOP_GATE_STOP ?= 174500
TOP_GATE_CANCEL ?= 4
TOP_GATE_CELLS := LUT4 CCU2C TRELLIS_FF TRELLIS_DPR16X4 DP16KD MULT18X18D $$_TBUF_ \
                  $(basename $(notdir $(wildcard tb/models/ecp5/*.sv)))
TOP_GATE_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -O1 -j 6 -Wno-fatal -Wno-lint \
                      -Wno-style -Itb/top --top-module tb_top -DGATE_LEVEL

.PHONY: top-gate
FULL_TARGETS += top-gate

top-gate: synth $(TOP_REPLAY) $(MODEL_BIN)
	@mkdir -p $(TOP_GATE)
	yosys -q -p "read_json $(FLOW_DIR)/synth/$(TOP).json; write_verilog -noattr $(TOP_GATE)/gy_top_gate.v"
	@# The flow leaves every unread carry-out unconnected, which the writer
	@# gives as a constant on an output port, so those ports are left open.
	sed -i "s/\.COUT(1'hx)/.COUT()/" $(TOP_GATE)/gy_top_gate.v
	@cells=$$(grep -oE '^  [^ ]+ ' $(TOP_GATE)/gy_top_gate.v | tr -d ' \\' | sort -u \
	    | grep -E '^[A-Za-z$$]' | grep -v -x -e assign -e wire -e reg -e input -e output -e inout); \
	missing=""; for cell in $$cells; do \
	    echo ' $(TOP_GATE_CELLS) ' | grep -qF " $$cell " || missing="$$missing $$cell"; done; \
	echo "top-gate: netlist cells $$(echo $$cells)"; \
	[ -z "$$missing" ] || { echo "FAIL  top-gate: no model for$$missing"; echo "0 passed, 1 failed"; exit 1; }
	@$(MAKE) --no-print-directory top-tb-build TOP_BUILD=$(TOP_GATE)/rtl TOP_WINDOW_BITS=17
	@$(MAKE) --no-print-directory top-tb-build TOP_BUILD=$(TOP_GATE) TOP_VERILATOR="$(TOP_GATE_VERILATOR)" \
	    TOP_RTL="tb/top/gate_cells.sv $(TOP_GATE)/gy_top_gate.v"
	@TOP_GATE=$(TOP_GATE) RTL_SIM=$(abspath $(TOP_GATE)/rtl/sim/Vtb_top) GATE_SIM=$(abspath $(TOP_GATE)/sim/Vtb_top) \
	    TOP_REPLAY=$(abspath $(TOP_REPLAY)) MODEL_BIN=$(abspath $(MODEL_BIN)) PYTHON=$(PYTHON) \
	    sh tb/top/run_gate.sh $(TOP_GATE_CASE) $(TOP_GATE_SEED) $(TOP_GATE_STOP) $(TOP_GATE_CANCEL)

# ---- clock meters against clocks off their set values -----------------------
# Every clock of the run is moved 0.01 ppm off the value its meter is given,
# and each of the three meters must fail.
TOP_CLOCK_FAULT_PPM ?= 0.01

.PHONY: top-tb-clock-fault
FULL_TARGETS += top-tb-clock-fault

top-tb-clock-fault: top-tb-build $(TOP_REPLAY) $(MODEL_BIN)
	@mkdir -p $(TOP_BUILD)/run
	@TOP_BUILD=$(TOP_BUILD) TOP_SIM=$(abspath $(TOP_SIM)) TOP_REPLAY=$(abspath $(TOP_REPLAY)) MODEL_BIN=$(abspath $(MODEL_BIN)) \
	    sh tb/top/run_case.sh clock-fault-s1 tests/cases/short-skip.cfg 1 1 +stop_line=20000 \
	    +clock_fault=$(TOP_CLOCK_FAULT_PPM) > $(TOP_BUILD)/run/clock-fault-s1.out 2>&1; \
	grep "at its set mean frequency" $(TOP_BUILD)/run/clock-fault-s1/sim.log; \
	meters=$$(grep -c "at its set mean frequency" $(TOP_BUILD)/run/clock-fault-s1/sim.log); \
	bad=$$(grep -c "^FAIL  .* at its set mean frequency" $(TOP_BUILD)/run/clock-fault-s1/sim.log); \
	if [ $$meters -eq 3 ] && [ $$bad -eq 3 ]; then echo "PASS  top-tb-clock-fault: 3 of 3 meters fail $(TOP_CLOCK_FAULT_PPM) ppm off"; \
	    echo "1 passed, 0 failed"; \
	else echo "FAIL  top-tb-clock-fault: $$bad of $$meters meters fail $(TOP_CLOCK_FAULT_PPM) ppm off"; echo "0 passed, 1 failed"; exit 1; fi

# ---- converge entry after a watchdog restart --------------------------------
# The copy clears the tracker's build sequence on a fault alone, so the
# tracker misses the restart of watchdog-s11, whose first build follows the
# last one before it. The entry check and carrier 0's replica must both fail.
TOP_ENTRY_BREAK := $(TOP_BUILD)/entry-break

.PHONY: top-tb-entry-break
FULL_TARGETS += top-tb-entry-break

top-tb-entry-break: $(TOP_REPLAY) $(MODEL_BIN)
	@rm -rf $(TOP_ENTRY_BREAK)/rtl; mkdir -p $(TOP_ENTRY_BREAK)/run; cp -r rtl $(TOP_ENTRY_BREAK)/rtl
	@sed -i "s/if (fault || !cfg_enable) build_seen/if (fault) build_seen/" $(TOP_ENTRY_BREAK)/rtl/track/gy_track.sv
	@if cmp -s rtl/track/gy_track.sv $(TOP_ENTRY_BREAK)/rtl/track/gy_track.sv; then \
	    echo "FAIL  top-tb-entry-break: the copy is unchanged"; echo "0 passed, 1 failed"; exit 1; fi
	@$(MAKE) --no-print-directory top-tb-build TOP_BUILD=$(TOP_ENTRY_BREAK) \
	    TOP_RTL="$(patsubst rtl/%,$(TOP_ENTRY_BREAK)/rtl/%,$(TOP_RTL))"
	@out=$(TOP_ENTRY_BREAK)/run/watchdog-s11.out; \
	TOP_BUILD=$(TOP_ENTRY_BREAK) TOP_SIM=$(abspath $(TOP_ENTRY_BREAK)/sim/Vtb_top) TOP_REPLAY=$(abspath $(TOP_REPLAY)) \
	    MODEL_BIN=$(abspath $(MODEL_BIN)) sh tb/top/run_case.sh watchdog-s11 tests/cases/short-watchdog.cfg 11 1 > $$out 2>&1; \
	entry=$$(grep -c "FAIL  first build after every converge entry loads the initial gains" $$out); \
	replica=$$(grep -c "FAIL  carrier 0 replica bit-exact with the model" $$out); \
	grep -E "FAIL  (first build after every converge entry|carrier 0 replica)" $$out; \
	if [ $$entry -eq 1 ] && [ $$replica -eq 1 ]; then \
	    echo "PASS  top-tb-entry-break: the entry check and carrier 0's replica fail without the restart in the tracker"; \
	    echo "1 passed, 0 failed"; \
	else echo "FAIL  top-tb-entry-break: entry check failed $$entry times, replica check $$replica times, once each needed"; \
	    echo "0 passed, 1 failed"; exit 1; fi

# ---- first-cycle records and request moved into the reset ---------------------
# +first_plant places every record and request of +first_transfer one cycle
# early, where the design drops it. The three record checks of the idx reset,
# the two request and two flush checks of the mem reset and the two flush
# checks of the proc reset must fail, and no other check.
TOP_FIRST_BREAK := \
    "first-break-idx-s14 tests/cases/short-reset-idx.cfg 14 1 +first_access +first_transfer +first_plant" \
    "first-break-mem-s12 tests/cases/short-skip.cfg 12 1 +reset=mem +reset_line=75000 +first_access +first_transfer +first_plant" \
    "first-break-proc-s13 tests/cases/short-reset-proc.cfg 13 1 +first_access +first_transfer +first_plant"

.PHONY: top-tb-first-break
FULL_TARGETS += top-tb-first-break

top-tb-first-break: top-tb-build $(TOP_REPLAY) $(MODEL_BIN)
	@mkdir -p $(TOP_BUILD)/run
	@printf '%s\n' $(TOP_FIRST_BREAK) | TOP_BUILD=$(TOP_BUILD) TOP_SIM=$(abspath $(TOP_SIM)) TOP_REPLAY=$(abspath $(TOP_REPLAY)) \
	    MODEL_BIN=$(abspath $(MODEL_BIN)) xargs -P $(TOP_JOBS) -I{} sh -c 'sh tb/top/run_case.sh {} > $(TOP_BUILD)/run/$$(echo {} | cut -d" " -f1).out 2>&1'; \
	run=$(TOP_BUILD)/run; passed=0; failed=0; \
	check() { case_name=$$1; out=$$run/$$1.out; want=$$2; shift 2; \
	    hit=0; for name in "$$@"; do hit=$$((hit + $$(grep -c "FAIL  $$name" $$out))); done; \
	    all=$$(grep -c "FAIL" $$out); grep -h "FAIL" $$out; \
	    if [ $$hit -eq $$want ] && [ $$all -eq $$want ]; then passed=$$((passed + 1)); \
	        echo "PASS  top-tb-first-break: $$case_name fails the $$want checks of its accesses and no other"; \
	    else failed=$$((failed + 1)); \
	        echo "FAIL  top-tb-first-break: $$case_name fails $$hit of the $$want checks of its accesses and $$((all - hit)) others"; fi; }; \
	check first-break-idx-s14 3 "index record start on the pins in the first idx cycle" \
	    "first-cycle index record stamped" "capture relocked at the eighth record"; \
	check first-break-mem-s12 4 "SDRAM request at the mem side in the first mem cycle" \
	    "first-cycle SDRAM request taken" "record in the first idx cycle that the FIFO flushed" \
	    "record after each flush delivered once"; \
	check first-break-proc-s13 2 "record in the first idx cycle that the FIFO flushed" \
	    "record after each flush delivered once"; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# ---- plants in the loss, reset and transmit cases ------------------------------
# Each run plants one wrong behaviour, and every check named with it must fail:
# the transmit framer of an RTL copy runs on through its own reset, the mem
# side of another copy keeps its two skid words through a flush of the record
# FIFO, the SDRAM controller of a third copy lets the write burst cut by such a
# flush take the next record's words, the mem side's index-clock monitor misses
# the stop of idx_clk, carrier 3 keeps its own fault level low through the loss,
# and M(i*) is forced wrong from just after the proc reset of
# reset-proc-acquire-s22. The third copy's burst still waits for a word in the
# skid buffer, because gy_mem's simulation check would otherwise stop the run
# before the row checks.
TOP_CASE_BREAK := $(TOP_BUILD)/case-break
TOP_CASE_PLANTS := \
    "tx-break-s16 tests/cases/short-nominal.cfg 16 1 +reset=tx +reset_line=75000 +first_access" \
    "skid-break-s23 tests/cases/short-reset-idx-mid.cfg 23 0 +first_access" \
    "rows-break-s26 tests/cases/short-idxstop.cfg 26 0 +clock_hold=1:84000:103 +hold_rows" \
    "clock-break-s20 tests/cases/short-idxclock.cfg 20 0 +clock_stop +clock_plant" \
    "enable-break-s20 tests/cases/short-idxclock.cfg 20 0 +clock_stop +enable_plant=3" \
    "acquire-break-s22 tests/cases/short-reset-proc-acquire.cfg 22 0 +first_access +late_acq_plant=46000"

.PHONY: top-tb-case-break
FULL_TARGETS += top-tb-case-break

# An RTL copy with one edit, its simulator built in $(TOP_CASE_BREAK)/$(1)
define case_break_copy
	@rm -rf $(TOP_CASE_BREAK)/$(1)/rtl; mkdir -p $(TOP_CASE_BREAK)/$(1); cp -r rtl $(TOP_CASE_BREAK)/$(1)/rtl
	@sed -i $(3) $(TOP_CASE_BREAK)/$(1)/rtl/$(2)
	@if [ $$(diff rtl/$(2) $(TOP_CASE_BREAK)/$(1)/rtl/$(2) | grep -c '^>') -ne $(4) ]; then \
	    echo "FAIL  top-tb-case-break: the $(1) copy of $(2) does not carry its $(4) edits"; echo "0 passed, 1 failed"; exit 1; fi
	@$(MAKE) --no-print-directory top-tb-build TOP_BUILD=$(TOP_CASE_BREAK)/$(1) \
	    TOP_RTL="$(patsubst rtl/%,$(TOP_CASE_BREAK)/$(1)/rtl/%,$(TOP_RTL))"
endef

COMMA := ,

top-tb-case-break: top-tb-build $(TOP_REPLAY) $(MODEL_BIN)
	@mkdir -p $(TOP_CASE_BREAK)/run
	$(call case_break_copy,tx,io/gy_io_tx.sv,-e "s/frame_high <= !rst_tx \&\& /frame_high <= /" -e "0$(COMMA)/if (rst_tx) begin/s//if (1'b0) begin/",2)
	$(call case_break_copy,skid,mem/gy_mem.sv,-e "s/if (rst_mem || record_flushing) begin/if (rst_mem) begin/",1)
	$(call case_break_copy,rows,mem/gy_sdram_ctrl.sv,-e "s/ \&\& !burst_short \&\& !at_last/ \&\& (record_valid || !burst_short) \&\& !at_last/" \
	    -e "s/(record_valid \&\& !burst_short) ? record_word/record_valid ? record_word/" -e "s/if (cut) begin/if (1'b0) begin/",3)
	@printf '%s\n' $(TOP_CASE_PLANTS) | TOP_BUILD=$(TOP_CASE_BREAK) TOP_REPLAY=$(abspath $(TOP_REPLAY)) \
	    MODEL_BIN=$(abspath $(MODEL_BIN)) xargs -P $(TOP_JOBS) -I{} sh -c 'case "{}" in \
	    tx-*) sim=$(abspath $(TOP_CASE_BREAK)/tx/sim/Vtb_top) ;; skid-*) sim=$(abspath $(TOP_CASE_BREAK)/skid/sim/Vtb_top) ;; \
	    rows-*) sim=$(abspath $(TOP_CASE_BREAK)/rows/sim/Vtb_top) ;; \
	    *) sim=$(abspath $(TOP_SIM)) ;; esac; TOP_SIM=$$sim sh tb/top/run_case.sh {} > $(TOP_CASE_BREAK)/run/$$(echo {} | cut -d" " -f1).out 2>&1'; \
	passed=0; failed=0; \
	check() { case_name=$$1; shift; out=$(TOP_CASE_BREAK)/run/$$case_name.out; missed=""; \
	    for name in "$$@"; do grep -q "FAIL  $$name" $$out || missed="$$missed; $$name"; done; \
	    others=$$(grep -c "FAIL" $$out); \
	    if [ -z "$$missed" ]; then passed=$$((passed + 1)); \
	        echo "PASS  top-tb-case-break: $$case_name fails the $$# checks of its plant ($$others failing lines)"; \
	    else failed=$$((failed + 1)); echo "FAIL  top-tb-case-break: $$case_name passes$$missed"; fi; }; \
	check tx-break-s16 "no port takes a transfer while its domain is in reset" \
	    "first LVDS frame in the first word clock after each transmit reset"; \
	check skid-break-s23 "every row stored valid holds its record" "carrier 3 replica bit-exact with the model"; \
	check rows-break-s26 "row whose write burst met the record FIFO flush after each idx_clk hold stored invalid" \
	    "every other row written after each idx_clk hold holds exactly its own record's indices and number"; \
	check clock-break-s20 "index-bus cut to pass-through within one symbol on every running carrier"; \
	check enable-break-s20 "carrier enabled during an index-bus loss starts at the first record stamped after the return" \
	    "carrier 3 output bit-exact with the model"; \
	check acquire-break-s22 "carrier 0 correlator results equal the model's  1 of 2 steps equal" \
	    "carrier 1 correlator results equal the model's" "carrier 2 correlator results equal the model's" \
	    "carrier 3 correlator results equal the model's"; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
