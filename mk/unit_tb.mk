# ============================================================================
# unit_tb.mk : unit testbenches of the FFT, SDRAM controller and tracker
# ============================================================================

UNIT_TB_BUILD     := $(BUILD)/unit_tb
UNIT_TB_VERILATOR := verilator --cc --exe --build -j 3 -Wno-fatal -Wno-lint -Wno-style \
                     --x-assign unique --x-initial unique
UNIT_TB_CFLAGS    := -O2 -std=c++17 -I$(CURDIR)/model/include
UNIT_TB_TIMEOUT   ?= 300
UNIT_TB_MODEL_HDR := $(wildcard model/include/gy/*.h)

.PHONY: unit-tb unit-tb-long unit-tb-break unit-tb-fft unit-tb-fft-long unit-tb-fft-break \
        unit-tb-sdram unit-tb-sdram-break unit-tb-sdram-window unit-tb-tracker unit-tb-tracker-corner unit-tb-tracker-budget \
        unit-tb-tracker-rate unit-tb-tracker-break

TEST_TARGETS += unit-tb-fft unit-tb-sdram unit-tb-tracker unit-tb-tracker-corner unit-tb-tracker-budget \
                unit-tb-tracker-rate
FULL_TARGETS += unit-tb-long unit-tb-break unit-tb-sdram-window

unit-tb: unit-tb-fft unit-tb-sdram unit-tb-tracker unit-tb-tracker-corner unit-tb-tracker-budget \
         unit-tb-tracker-rate
unit-tb-long: unit-tb-fft-long
unit-tb-break: unit-tb-fft-break unit-tb-sdram-break unit-tb-tracker-break

# ---- FFT engine ------------------------------------------------------------
UNIT_TB_FFT_RTL := rtl/fft/fft_pkg.sv $(filter-out rtl/fft/fft_pkg.sv,$(sort $(wildcard rtl/fft/*.sv)))
UNIT_TB_FFT_BIN := $(UNIT_TB_BUILD)/fft/Vfft_pair

$(UNIT_TB_FFT_BIN): $(UNIT_TB_FFT_RTL) tb/unit/fft/fft_pair.sv tb/unit/fft/tb_fft.cpp model/src/units.cpp $(UNIT_TB_MODEL_HDR)
	@mkdir -p $(@D)
	$(UNIT_TB_VERILATOR) --Mdir $(@D) --top-module fft_pair -CFLAGS "$(UNIT_TB_CFLAGS)" \
	    $(UNIT_TB_FFT_RTL) tb/unit/fft/fft_pair.sv \
	    $(CURDIR)/tb/unit/fft/tb_fft.cpp $(CURDIR)/model/src/units.cpp > $(@D)/build.log 2>&1 \
	    || { tail -20 $(@D)/build.log; echo "0 passed, 1 failed"; exit 1; }

# The random initial state makes a missing reset show as a mismatch.
unit-tb-fft: $(UNIT_TB_FFT_BIN)
	timeout $(UNIT_TB_TIMEOUT) $(UNIT_TB_FFT_BIN) +verilator+rand+reset+2 +verilator+seed+7

unit-tb-fft-long: $(UNIT_TB_FFT_BIN)
	timeout 1800 $(UNIT_TB_FFT_BIN) --long +verilator+rand+reset+2 +verilator+seed+8

# Every check must fail when the bench perturbs its input and expectation.
unit-tb-fft-break: $(UNIT_TB_FFT_BIN)
	@timeout $(UNIT_TB_TIMEOUT) $(UNIT_TB_FFT_BIN) --break > $(UNIT_TB_BUILD)/fft/break.log 2>&1; \
	ok=$$(grep -c '^ok ' $(UNIT_TB_BUILD)/fft/break.log); bad=$$(grep -c '^FAIL ' $(UNIT_TB_BUILD)/fft/break.log); \
	if [ $$ok -eq 0 ] && [ $$bad -gt 0 ]; then echo "ok    fft --break: $$bad of $$bad checks fail"; echo "1 passed, 0 failed"; \
	else echo "FAIL  fft --break: $$ok checks still pass"; echo "0 passed, 1 failed"; exit 1; fi

# ---- SDRAM controller and arbiter ----------------------------------------------
UNIT_TB_MEM_RTL := rtl/common/gy_cdc_level.sv rtl/common/gy_cdc_handshake.sv rtl/common/gy_cdc_fifo.sv \
                   rtl/mem/gy_idx_capture.sv rtl/mem/gy_sdram_ctrl.sv rtl/mem/gy_mem.sv
UNIT_TB_MEM_TB  := $(MEM_CELLS) tb/models/sdram_model.sv tb/models/index_source.sv \
                   tb/unit/sdram_ctrl/tb_sdram_ctrl.sv
UNIT_TB_MEM_BIN := $(UNIT_TB_BUILD)/sdram_ctrl/tb_sdram_ctrl

$(UNIT_TB_MEM_BIN): $(UNIT_TB_MEM_RTL) $(UNIT_TB_MEM_TB)
	@mkdir -p $(@D)
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --Mdir $(@D) -o tb_sdram_ctrl \
	    --top-module tb_sdram_ctrl $(UNIT_TB_MEM_TB) $(UNIT_TB_MEM_RTL) > $(@D)/build.log 2>&1 \
	    || { tail -20 $(@D)/build.log; echo "0 passed, 1 failed"; exit 1; }

unit-tb-sdram: $(UNIT_TB_MEM_BIN)
	timeout $(UNIT_TB_TIMEOUT) $(UNIT_TB_MEM_BIN)

# The read round trip must lie between 2.3 and 9.5 ns (interface specification
# section 4.3). The bench runs just inside both ends and must fail just outside.
UNIT_TB_SDRAM_WINDOW := 2.4:pass 9.5:pass 2.2:fail 9.7:fail

unit-tb-sdram-window: $(UNIT_TB_MEM_RTL) $(UNIT_TB_MEM_TB)
	@passed=0; failed=0; for point in $(UNIT_TB_SDRAM_WINDOW); do \
	    delay=$${point%:*}; want=$${point#*:}; dir=$(UNIT_TB_BUILD)/sdram_window/r$$delay; mkdir -p $$dir; \
	    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --Mdir $$dir -o tb_sdram_ctrl \
	        -DSDRAM_DELAY_NS=$$delay --top-module tb_sdram_ctrl $(UNIT_TB_MEM_TB) $(UNIT_TB_MEM_RTL) \
	        > $$dir/build.log 2>&1 || { echo "FAIL  R = $$delay ns: bench does not build"; failed=$$((failed + 1)); continue; }; \
	    timeout $(UNIT_TB_TIMEOUT) $$dir/tb_sdram_ctrl > $$dir/run.log 2>&1; \
	    if grep -q "^[0-9]* passed, 0 failed$$" $$dir/run.log; then got=pass; else got=fail; fi; \
	    if [ $$got = $$want ]; then passed=$$((passed + 1)); echo "ok    R = $$delay ns: $$got, $$(grep -E '^[0-9]+ passed' $$dir/run.log | tail -1)"; \
	    else failed=$$((failed + 1)); echo "FAIL  R = $$delay ns: $$got where $$want was expected"; fi; \
	done; echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

unit-tb-sdram-break: $(UNIT_TB_MEM_BIN)
	@timeout $(UNIT_TB_TIMEOUT) $(UNIT_TB_MEM_BIN) +break > $(UNIT_TB_BUILD)/sdram_ctrl/break.log 2>&1; \
	ok=$$(grep -c '^ok ' $(UNIT_TB_BUILD)/sdram_ctrl/break.log); bad=$$(grep -c '^FAIL ' $(UNIT_TB_BUILD)/sdram_ctrl/break.log); \
	if [ $$ok -eq 0 ] && [ $$bad -gt 0 ]; then echo "ok    sdram --break: $$bad of $$bad checks fail"; echo "1 passed, 0 failed"; \
	else echo "FAIL  sdram --break: $$ok checks still pass"; grep '^ok ' $(UNIT_TB_BUILD)/sdram_ctrl/break.log; echo "0 passed, 1 failed"; exit 1; fi

# ---- tracker ---------------------------------------------------------------------
# The corner and budget cases have their own copies of the binary, because CI
# runs the targets side by side and two builds into one folder would collide.
UNIT_TB_TRACK_RTL        := $(sort $(wildcard rtl/track/*.sv))
UNIT_TB_TRACK_BIN        := $(UNIT_TB_BUILD)/tracker/Vgy_track
UNIT_TB_TRACK_CORNER_BIN := $(UNIT_TB_BUILD)/tracker_corner/Vgy_track
UNIT_TB_TRACK_BUDGET_BIN := $(UNIT_TB_BUILD)/tracker_budget/Vgy_track
UNIT_TB_TRACK_RATE_BIN   := $(UNIT_TB_BUILD)/tracker_rate/Vgy_track

$(UNIT_TB_TRACK_BIN) $(UNIT_TB_TRACK_CORNER_BIN) $(UNIT_TB_TRACK_BUDGET_BIN) $(UNIT_TB_TRACK_RATE_BIN): $(UNIT_TB_TRACK_RTL) \
        tb/unit/tracker/tb_tracker.cpp model/src/units.cpp $(UNIT_TB_MODEL_HDR)
	@mkdir -p $(@D)
	$(UNIT_TB_VERILATOR) --Mdir $(@D) --top-module gy_track -CFLAGS "$(UNIT_TB_CFLAGS)" $(UNIT_TB_TRACK_RTL) \
	    $(CURDIR)/tb/unit/tracker/tb_tracker.cpp $(CURDIR)/model/src/units.cpp > $(@D)/build.log 2>&1 \
	    || { tail -20 $(@D)/build.log; echo "0 passed, 1 failed"; exit 1; }

unit-tb-tracker: $(UNIT_TB_TRACK_BIN)
	timeout $(UNIT_TB_TIMEOUT) $(UNIT_TB_TRACK_BIN) +verilator+rand+reset+2 +verilator+seed+9

unit-tb-tracker-corner: $(UNIT_TB_TRACK_CORNER_BIN)
	timeout $(UNIT_TB_TIMEOUT) $(UNIT_TB_TRACK_CORNER_BIN) --corner +verilator+rand+reset+2 +verilator+seed+9

unit-tb-tracker-budget: $(UNIT_TB_TRACK_BUDGET_BIN)
	timeout $(UNIT_TB_TIMEOUT) $(UNIT_TB_TRACK_BUDGET_BIN) --budget +verilator+rand+reset+2 +verilator+seed+9

unit-tb-tracker-rate: $(UNIT_TB_TRACK_RATE_BIN)
	timeout $(UNIT_TB_TIMEOUT) $(UNIT_TB_TRACK_RATE_BIN) --rate +verilator+rand+reset+2 +verilator+seed+9

unit-tb-tracker-break: $(UNIT_TB_TRACK_BIN)
	@{ timeout $(UNIT_TB_TIMEOUT) $(UNIT_TB_TRACK_BIN) --break; \
	   timeout $(UNIT_TB_TIMEOUT) $(UNIT_TB_TRACK_BIN) --break --corner; \
	   timeout $(UNIT_TB_TIMEOUT) $(UNIT_TB_TRACK_BIN) --break --budget; \
	   timeout $(UNIT_TB_TIMEOUT) $(UNIT_TB_TRACK_BIN) --break --rate; } > $(UNIT_TB_BUILD)/tracker/break.log 2>&1; \
	ok=$$(grep -c '^ok ' $(UNIT_TB_BUILD)/tracker/break.log); bad=$$(grep -c '^FAIL ' $(UNIT_TB_BUILD)/tracker/break.log); \
	if [ $$ok -eq 0 ] && [ $$bad -gt 0 ]; then echo "ok    tracker --break: $$bad of $$bad checks fail"; echo "1 passed, 0 failed"; \
	else echo "FAIL  tracker --break: $$ok checks still pass"; grep '^ok ' $(UNIT_TB_BUILD)/tracker/break.log; echo "0 passed, 1 failed"; exit 1; fi

# ---- rotator frequency and Doppler rate ----------------------------------------------
UNIT_TB_POS_RTL := rtl/replica/replica_position.sv
UNIT_TB_POS_BIN := $(UNIT_TB_BUILD)/position/Vreplica_position

.PHONY: unit-tb-position unit-tb-position-break
TEST_TARGETS += unit-tb-position
unit-tb: unit-tb-position
unit-tb-break: unit-tb-position-break

$(UNIT_TB_POS_BIN): $(UNIT_TB_POS_RTL) tb/unit/position/tb_position.cpp
	@mkdir -p $(@D)
	$(UNIT_TB_VERILATOR) --Mdir $(@D) --top-module replica_position -CFLAGS "$(UNIT_TB_CFLAGS)" $(UNIT_TB_POS_RTL) \
	    $(CURDIR)/tb/unit/position/tb_position.cpp > $(@D)/build.log 2>&1 \
	    || { tail -20 $(@D)/build.log; echo "0 passed, 1 failed"; exit 1; }

unit-tb-position: $(UNIT_TB_POS_BIN)
	timeout $(UNIT_TB_TIMEOUT) $(UNIT_TB_POS_BIN) +verilator+rand+reset+2 +verilator+seed+11

# The reference is run with one wrong rule of specification 7.9 at a time,
# and the bench must fail each against the RTL.
UNIT_TB_POS_BREAKS := clamp-sign step-order rate-first rate-on-after fraction-at-fault whole-nco rate-init-write \
                      rate-floor

unit-tb-position-break: $(UNIT_TB_POS_BIN)
	@passed=0; failed=0; for name in $(UNIT_TB_POS_BREAKS); do \
	    log=$(UNIT_TB_BUILD)/position/break-$$name.log; \
	    timeout $(UNIT_TB_TIMEOUT) $(UNIT_TB_POS_BIN) --break=$$name > $$log 2>&1; \
	    bad=$$(grep -c '^FAIL' $$log); closing=$$(grep -cE '^[0-9]+ passed, [0-9]+ failed$$' $$log); \
	    if [ $$closing -eq 1 ] && [ $$bad -gt 0 ]; then passed=$$((passed + 1)); \
	        echo "PASS  $$name: $$bad checks fail, first: $$(grep -m1 '^FAIL' $$log | cut -c6-140)"; \
	    else failed=$$((failed + 1)); echo "FAIL  $$name: $$bad checks fail, $$closing closing lines"; fi; \
	done; echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Copies of the rotator with one wrong rule each, listed with their sed
# edits in tb/unit/position/faults.txt. The bench must fail every copy.
.PHONY: unit-tb-position-faults
FULL_TARGETS += unit-tb-position-faults

unit-tb-position-faults: $(UNIT_TB_POS_RTL) tb/unit/position/tb_position.cpp tb/unit/position/faults.txt
	@passed=0; failed=0; \
	while IFS='	' read -r name edit; do \
	    case "$$name" in ''|'#'*) continue;; esac; \
	    dir=$(UNIT_TB_BUILD)/position_faults/$$name; mkdir -p $$dir; \
	    sed -e "$$edit" $(UNIT_TB_POS_RTL) > $$dir/replica_position.sv; \
	    if cmp -s $(UNIT_TB_POS_RTL) $$dir/replica_position.sv; then \
	        failed=$$((failed + 1)); echo "FAIL  $$name: the copy is unchanged"; continue; fi; \
	    $(UNIT_TB_VERILATOR) --Mdir $$dir/obj --top-module replica_position -CFLAGS "$(UNIT_TB_CFLAGS)" \
	        $$dir/replica_position.sv $(CURDIR)/tb/unit/position/tb_position.cpp > $$dir/build.log 2>&1 \
	        || { failed=$$((failed + 1)); echo "FAIL  $$name: the copy does not build"; continue; }; \
	    timeout $(UNIT_TB_TIMEOUT) $$dir/obj/Vreplica_position > $$dir/run.log 2>&1; \
	    bad=$$(grep -c '^FAIL' $$dir/run.log); closing=$$(grep -cE '^[0-9]+ passed, [0-9]+ failed$$' $$dir/run.log); \
	    if [ $$closing -eq 1 ] && [ $$bad -gt 0 ]; then passed=$$((passed + 1)); \
	        echo "PASS  $$name: $$bad checks fail, first: $$(grep -m1 '^FAIL' $$dir/run.log | cut -c6-140)"; \
	    else failed=$$((failed + 1)); echo "FAIL  $$name: $$bad checks fail, $$closing closing lines"; fi; \
	done < tb/unit/position/faults.txt; \
	echo "$$passed passed, $$failed failed"; [ $$passed -gt 0 ] && [ $$failed -eq 0 ]
