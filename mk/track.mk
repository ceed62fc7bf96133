# ============================================================================
# track.mk : tracker lint and out-of-context implementation
# ============================================================================

TRACK_BUILD := $(BUILD)/track
TRACK_RTL   := rtl/track/gy_track_nco.sv rtl/track/gy_track_alu.sv rtl/track/gy_track_mult.sv rtl/track/gy_track.sv
TRACK_OOC   := $(TRACK_BUILD)/ooc
TRACK_SEEDS ?= 1 2
TRACK_MHZ   ?= 107

# per-tracker figures of the requirements' resource estimate
TRACK_LUTS  ?= 2400
TRACK_EBRS  ?= 8
TRACK_DSPS  ?= 4

.PHONY: track-lint track-ooc

LINT_TARGETS += track-lint
FULL_TARGETS += track-ooc

# ---- lint ------------------------------------------------------------------
track-lint: $(TRACK_RTL)
	@mkdir -p $(TRACK_BUILD); passed=0; failed=0; \
	if verilator --lint-only -Wall --top-module gy_track $(TRACK_RTL); \
	then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	if iverilog -g2012 -o $(TRACK_BUILD)/lint.vvp -s gy_track $(TRACK_RTL) 2> $(TRACK_BUILD)/lint.iverilog.log; \
	then passed=$$((passed + 1)); else failed=$$((failed + 1)); cat $(TRACK_BUILD)/lint.iverilog.log; fi; \
	if yosys -q -l $(TRACK_BUILD)/lint.yosys.log \
	    -p "read_slang -DSYNTHESIS $(TRACK_RTL) --top gy_track; hierarchy -check -top gy_track; proc; check -assert"; \
	then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "track-lint: $$passed passed, $$failed failed"; test $$failed -eq 0

# ---- out-of-context implementation -----------------------------------------
# Synthesis as in the whole-design flow, with the carry map and the trim of
# unread carry ports, so the packed count is the one the design pays.
$(TRACK_OOC)/gy_track.json: $(TRACK_RTL) rtl/tables/sincos4096.mem rtl/tables/cordic_atan16.mem \
                            rtl/tables/qam_level16.mem $(CARRY_MAP) tools/carry_trim.py
	@mkdir -p $(TRACK_OOC)
	rm -f $@
	yosys -q -l $(TRACK_OOC)/synth.log \
	    -p "read_slang -DSYNTHESIS -DGY_ECP5_DSP -v $(ECP5_CELLS) $(TRACK_RTL) --top gy_track; \
	        synth_ecp5 -nowidelut -top gy_track -run begin:map_gates; techmap -map $(CARRY_MAP); \
	        synth_ecp5 -nowidelut -top gy_track -run map_gates: -json $@.part; tee -q -o $(TRACK_OOC)/synth_stat.txt stat"
	$(PYTHON) tools/carry_trim.py $@.part --top gy_track
	mv $@.part $@

$(TRACK_OOC)/seed%/report.json: $(TRACK_OOC)/gy_track.json
	@mkdir -p $(dir $@); rm -f $@
	# A missed frequency ends nextpnr with an error but still writes the
	# report, which the check below judges. A missing report fails there.
	-nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
	    --json $< --freq $(TRACK_MHZ) --seed $* --report $@ --log $(dir $@)pnr.log > /dev/null 2>&1

track-ooc:
	$(MAKE) -j2 $(foreach s,$(TRACK_SEEDS),$(TRACK_OOC)/seed$(s)/report.json)
	$(PYTHON) tools/ooc_check.py --clock clk_proc --mhz $(TRACK_MHZ) --limit TRELLIS_COMB=$(TRACK_LUTS) \
	    --limit DP16KD=$(TRACK_EBRS) --limit MULT18X18D=$(TRACK_DSPS) $(foreach s,$(TRACK_SEEDS),$(TRACK_OOC)/seed$(s)/report.json) \
	    > $(TRACK_OOC)/summary.txt; status=$$?; cat $(TRACK_OOC)/summary.txt; exit $$status

# ---- pilot table faults ----------------------------------------------------------
# Copies of the tracker with two values of the pilot test swapped between
# classes, one that completes a window's pilot count three bins before its
# last pilot, one two bins after it and one never. The unit testbench must
# fail each. Swaps that complete the count on the last pilot leave the
# tracker unchanged at its ports and are not among them.
TRACK_PILOT_FAULTS := early:6:7 late:0:7 never:0:13
TRACK_PILOTS       := $(TRACK_BUILD)/pilots

.PHONY: unit-tb-tracker-pilots
FULL_TARGETS += unit-tb-tracker-pilots

unit-tb-tracker-pilots: $(TRACK_RTL) tb/unit/tracker/tb_tracker.cpp model/src/units.cpp
	@passed=0; failed=0; \
	for fault in $(TRACK_PILOT_FAULTS); do \
	    name=$${fault%%:*}; pair=$${fault#*:}; low=$${pair%%:*}; high=$${pair#*:}; dir=$(TRACK_PILOTS)/$$name; \
	    mkdir -p $$dir/rtl; cp $(UNIT_TB_TRACK_RTL) $$dir/rtl/; \
	    sed -i -e "/digits_mod3(input/,/endcase/{s/4'd$$low\([,:]\)/4'dX\1/;s/4'd$$high\([,:]\)/4'd$$low\1/;s/4'dX\([,:]\)/4'd$$high\1/}" \
	        $$dir/rtl/gy_track.sv; \
	    if cmp -s rtl/track/gy_track.sv $$dir/rtl/gy_track.sv; then \
	        failed=$$((failed + 1)); echo "FAIL  pilot table $$name: the copy is unchanged"; continue; fi; \
	    $(UNIT_TB_VERILATOR) --Mdir $$dir/obj --top-module gy_track -CFLAGS "$(UNIT_TB_CFLAGS)" $$dir/rtl/*.sv \
	        $(CURDIR)/tb/unit/tracker/tb_tracker.cpp $(CURDIR)/model/src/units.cpp > $$dir/build.log 2>&1 \
	        || { failed=$$((failed + 1)); echo "FAIL  pilot table $$name: the copy does not build"; continue; }; \
	    timeout $(UNIT_TB_TIMEOUT) $$dir/obj/Vgy_track +verilator+rand+reset+2 +verilator+seed+9 > $$dir/run.log 2>&1; \
	    bad=$$(grep -c '^FAIL' $$dir/run.log); closing=$$(grep -cE '^[0-9]+ passed, [0-9]+ failed$$' $$dir/run.log); \
	    if [ $$closing -eq 1 ] && [ $$bad -gt 0 ]; then passed=$$((passed + 1)); \
	        echo "PASS  pilot table $$name ($$low and $$high swapped): $$bad checks fail, first: $$(grep -m1 '^FAIL' $$dir/run.log | cut -c6-160)"; \
	    else failed=$$((failed + 1)); echo "FAIL  pilot table $$name ($$low and $$high swapped): $$bad checks fail, $$closing closing lines"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# ---- multiplier with the DSP's own registers --------------------------------
# The MULT18X18D branch runs on the testbench's own model of the primitive,
# and a copy with the product enable on the wrong CE must fail.
TRACK_MULT_DIR := $(TRACK_BUILD)/mult

TEST_TARGETS += track-mult-test

.PHONY: track-mult-test

track-mult-test:
	@mkdir -p $(TRACK_MULT_DIR); status=0; \
	run() { name=$$1; shift; \
	    if ! iverilog -g2012 -s tb_track_mult -o $(TRACK_MULT_DIR)/$$name.vvp "$$@" tb/unit/track_mult/tb_track_mult.sv \
	        > $(TRACK_MULT_DIR)/$$name.build.log 2>&1; then cat $(TRACK_MULT_DIR)/$$name.build.log; echo "FAIL"; return; fi; \
	    timeout 120 vvp -n $(TRACK_MULT_DIR)/$$name.vvp > $(TRACK_MULT_DIR)/$$name.log 2>&1; \
	    grep -E "^(PASS|FAIL)" $(TRACK_MULT_DIR)/$$name.log || echo "FAIL  $$name: no verdict"; }; \
	for branch in rtl dsp; do \
	    if [ $$branch = dsp ]; then def=-DGY_ECP5_DSP; else def=; fi; \
	    line=$$(run $$branch $$def tb/top/gate_cells.sv rtl/track/gy_track_mult.sv | tail -1); echo "$$branch: $$line"; \
	    case "$$line" in PASS*) ;; *) status=1;; esac; \
	done; \
	sed 's/^        if (load)$$/        if (1)/' rtl/track/gy_track_mult.sv > $(TRACK_MULT_DIR)/broken_mult.sv; \
	if cmp -s rtl/track/gy_track_mult.sv $(TRACK_MULT_DIR)/broken_mult.sv; then echo "FAIL  broken copy not made"; status=1; \
	else line=$$(run broken -DGY_ECP5_DSP tb/top/gate_cells.sv $(TRACK_MULT_DIR)/broken_mult.sv | tail -1); \
	    echo "product register without its load: $$line"; case "$$line" in FAIL*) ;; *) status=1;; esac; fi; \
	if [ $$status = 0 ]; then echo "3 passed, 0 failed"; else echo "0 passed, 1 failed"; fi; exit $$status
