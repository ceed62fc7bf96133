# ============================================================================
# flow.mk : synthesis, packing, place and route, bitstream
# ============================================================================

FLOW_DIR   := $(BUILD)/flow
TOP        ?= gy_top
RTL_FILES   = $(sort $(shell find rtl -name '*.sv'))
RTL_TABLES  = $(sort $(wildcard rtl/tables/*.mem rtl/replica/*.mem))
LPF        := flow/constraints/gy_top.lpf
ECP5_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v
SEED       ?= 1
SEEDS      ?= 1 2 3 4
DEVICE     := --85k --package CABGA381 --speed 8
CLOCK_TARGETS ?=
# Diagnostic runs may set PNR_FLAGS=--timing-allow-fail to keep the result of a
# missed clock; the release flow never does.
PNR_FLAGS  ?=
PACK_FLAGS ?=

SYNTH_PARAMS ?=
CARRY_MAP  := tools/ecp5_alu_map.v
SYNTH_CMD   = read_slang -DSYNTHESIS -DGY_ECP5_DSP -v $(ECP5_CELLS) $(RTL_FILES) --top $(TOP) $(SYNTH_PARAMS); \
              synth_ecp5 -nowidelut -top $(TOP) -run begin:map_gates; techmap -map $(CARRY_MAP); \
              synth_ecp5 -nowidelut -top $(TOP) -run map_gates: -json $$dir/$(TOP).json; tee -q -o $$dir/synth_stat.txt stat
# PNR_PREPLACE=tools/floorplan.py holds the transforms of each carrier pair in
# one half of the device. It legalises only with PNR_PLACER=heap, which routes
# worse than the static placer without it, so the release flow uses neither
# (runs/timing-closure section 2).
PNR_PREPLACE ?=
# flow/constraints/place.py holds the DCSC's MODESEL register in the logic
# tile below the DCSC, for its 4.0 ns bound (specification 12.2.3).
PNR_PINS     := flow/constraints/place.py
# The SDF and the per-endpoint timing of the report are read by the hold and
# crossing checks of mk/signoff.mk.
PNR_PLACER   ?= static
PNR_CMD     = nextpnr-ecp5 $(DEVICE) --lpf $(LPF) --placer $(PNR_PLACER) $(PNR_FLAGS) \
              --pre-place $(PNR_PINS) $(if $(PNR_PREPLACE),--pre-place $(PNR_PREPLACE)) \
              --detailed-timing-report --sdf $$dir/$(TOP).sdf
# The allow-fail option changes only the exit status, so it is left out of the
# key and a diagnostic result is read by the same targets.
PNR_KEY_CMD = $(filter-out --timing-allow-fail,$(PNR_CMD))

SYNTH_TARGETS += synth pack copy-check
TEST_TARGETS  += carry-map-check
FULL_TARGETS  += pnr-seeds

.PHONY: synth pack copy-check pnr pnr-seeds bitstream placement area-report carry-map-check

# ---- synthesis ------------------------------------------------------------
# Results are kept in folders named by a hash of the tool version, the command
# and the content of every input, so a fresh checkout of the same text reuses
# them and any change of content runs the stage again. $(FLOW_DIR)/synth links
# to the netlist of the current sources.
synth:
	@mkdir -p $(FLOW_DIR)
	@key=$$( (yosys -V; echo "$(SYNTH_CMD)"; cat $(RTL_FILES) $(RTL_TABLES) $(CARRY_MAP) tools/carry_trim.py) | sha1sum | cut -c1-16); \
	dir=$(FLOW_DIR)/synth-$$key; \
	if [ -s $$dir/$(TOP).json ]; then \
	    echo "synth: netlist of these sources already in $$dir"; \
	else \
	    mkdir -p $$dir; rm -f $$dir/$(TOP).json; start=$$(date +%s); \
	    yosys -q -l $$dir/synth.log -p "$(SYNTH_CMD)" > /dev/null \
	        || { tail -20 $$dir/synth.log; rm -f $$dir/$(TOP).json; echo "0 passed, 1 failed"; exit 1; }; \
	    $(PYTHON) tools/carry_trim.py $$dir/$(TOP).json --top $(TOP) \
	        || { rm -f $$dir/$(TOP).json; echo "0 passed, 1 failed"; exit 1; }; \
	    echo "synth: $$(( $$(date +%s) - start )) s"; \
	fi; \
	ln -sfn synth-$$key $(FLOW_DIR)/synth; \
	grep -E '^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|MULT18X18D)$$' $$dir/synth_stat.txt
	@echo "1 passed, 0 failed"

# ---- registered copies ----------------------------------------------------
# Every copy of the strobe, the fault level and the correlator's owner keeps a
# flip-flop of its own, and a copy aliased to its original must fail.
copy-check: synth
	@$(PYTHON) tools/copy_check.py $(FLOW_DIR)/synth/$(TOP).json > $(FLOW_DIR)/synth/copy_check.txt; \
	status=$$?; cat $(FLOW_DIR)/synth/copy_check.txt; \
	$(PYTHON) tools/copy_check.py $(FLOW_DIR)/synth/$(TOP).json --merge 'g_carrier[2].strobe_carrier' \
	    > $(FLOW_DIR)/synth/copy_merged.txt; merged=$$?; \
	if [ $$merged != 0 ] && grep -q "strobe_carrier merged with" $(FLOW_DIR)/synth/copy_merged.txt; then \
	    echo "PASS  merged strobe copy fails the check"; bad=0; \
	else echo "FAIL  merged strobe copy passed the check"; bad=1; fi; \
	[ $$status = 0 ] && [ $$bad = 0 ] && echo "2 passed, 0 failed" || { echo "$$(( 2 - bad - (status != 0) )) passed, $$(( bad + (status != 0) )) failed"; exit 1; }

# ---- packing (CI) ---------------------------------------------------------
pack: synth
	nextpnr-ecp5 $(DEVICE) --json $(FLOW_DIR)/synth/$(TOP).json --lpf $(LPF) --pack-only \
	    --log $(FLOW_DIR)/synth/pack.log > /dev/null
	$(PYTHON) tools/pack_check.py $(FLOW_DIR)/synth/pack.log

# ---- area per instance group ----------------------------------------------
# The packed design adds nextpnr's TRELLIS_COMB count and its carry feed
# cells to every group.
area-report: synth
	@test -s $(FLOW_DIR)/synth/packed.json || { \
	    nextpnr-ecp5 $(DEVICE) --json $(FLOW_DIR)/synth/$(TOP).json --lpf $(LPF) --pack-only \
	        --write $(FLOW_DIR)/synth/packed.json.part --log $(FLOW_DIR)/synth/area_pack.log > /dev/null \
	    && mv $(FLOW_DIR)/synth/packed.json.part $(FLOW_DIR)/synth/packed.json; }
	$(PYTHON) tools/area_report.py $(FLOW_DIR)/synth/$(TOP).json --top $(TOP) --packed $(FLOW_DIR)/synth/packed.json

# ---- carry map proof ------------------------------------------------------
# The map is proved equal to yosys' own adders and compares, and a copy whose
# head passes CIN on must fail the same proof.
CARRY_CHECK_DIR := $(BUILD)/carry-map-check
carry_proof = read_slang tools/ecp5_alu_cases.sv --top ecp5_alu_cases; proc; flatten; opt_clean; \
	rename ecp5_alu_cases gold; design -stash gold; \
	read_slang tools/ecp5_alu_cases.sv --top ecp5_alu_cases; proc; flatten; opt -fast; wreduce; alumacc; opt -fast; \
	techmap -map $(1); select -assert-min 10 t:CCU2C; techmap; rename ecp5_alu_cases gate; \
	read_verilog +/lattice/common_sim.vh +/lattice/ccu2c_sim.vh; hierarchy -top gate; flatten; proc; opt_clean; \
	select -assert-none t:CCU2C t:LUT4 t:LUT2; \
	design -copy-from gold -as gold gold; miter -equiv -flatten -make_assert gold gate miter; \
	hierarchy -top miter; sat -verify -prove-asserts miter

carry-map-check:
	@mkdir -p $(CARRY_CHECK_DIR)
	@sed "s/16'h000A : 16'h96AA/16'hF00A : 16'h96AA/" $(CARRY_MAP) > $(CARRY_CHECK_DIR)/broken_map.v
	@failed=0; \
	if yosys -q -l $(CARRY_CHECK_DIR)/map.log -p "$(call carry_proof,$(CARRY_MAP))" > /dev/null 2>&1 \
	    && grep -q "SAT proof finished - no model found: SUCCESS" $(CARRY_CHECK_DIR)/map.log; then \
	    echo "carry map equals the adders and compares"; else echo "carry map FAILED its proof"; failed=1; fi; \
	if ! grep -q "16'hF00A" $(CARRY_CHECK_DIR)/broken_map.v; then \
	    echo "broken copy of the carry map was not made"; failed=$$((failed + 1)); \
	elif yosys -q -l $(CARRY_CHECK_DIR)/broken.log -p "$(call carry_proof,$(CARRY_CHECK_DIR)/broken_map.v)" > /dev/null 2>&1; then \
	    echo "broken copy of the carry map PASSED the proof"; failed=$$((failed + 1)); \
	elif grep -q "model found: FAIL" $(CARRY_CHECK_DIR)/broken.log; then \
	    echo "broken copy of the carry map fails the proof"; \
	else echo "proof of the broken copy did not run"; failed=$$((failed + 1)); fi; \
	echo "$$((2 - failed)) passed, $$failed failed"; [ $$failed = 0 ]

# ---- place and route ------------------------------------------------------
# One folder per seed under the netlist's folder, named by a hash of nextpnr's
# version, its command and the constraints. The report and the routed design
# are kept even when a clock misses, so that the miss can be read. A run that
# was stopped or crashed is not marked done and runs again.
define pnr_seed
	@key=$$( (nextpnr-ecp5 --version 2>&1; echo "$(PNR_KEY_CMD)"; cat $(LPF) $(PNR_PINS) $(PNR_PREPLACE)) | sha1sum | cut -c1-12); \
	dir=$$(readlink -f $(FLOW_DIR)/synth)/pnr-$$key-seed$(1); \
	if [ -s $$dir/report.json ] && [ -f $$dir/done ]; then \
	    echo "pnr: seed $(1) already in $$dir"; \
	else \
	    mkdir -p $$dir; rm -f $$dir/report.json $$dir/routed.json $$dir/done; start=$$(date +%s); \
	    $(PNR_CMD) --seed $(1) --json $(FLOW_DIR)/synth/$(TOP).json --report $$dir/report.json \
	        --write $$dir/routed.json --textcfg $$dir/$(TOP).config --log $$dir/pnr.log > /dev/null 2>&1; \
	    echo $$? > $$dir/exit; echo $$(( $$(date +%s) - start )) > $$dir/seconds; \
	    if grep -q "Program finished normally" $$dir/pnr.log; then touch $$dir/done; fi; \
	fi; \
	ln -sfn $$dir $(FLOW_DIR)/seed$(1)
endef

pnr: synth
	$(call pnr_seed,$(SEED))
	$(PYTHON) tools/pnr_report.py $(FLOW_DIR)/seed$(SEED)/report.json --log $(FLOW_DIR)/seed$(SEED)/pnr.log \
	    --clocks "$(CLOCK_TARGETS)"

pnr-seed-%: synth
	$(call pnr_seed,$*)

# The release bar: every clock met on the committed seed and on at least
# two of the other seeds. Every seed is reported whether it met or not.
PNR_BAR_OTHERS ?= 2

pnr-seeds: synth
	$(MAKE) --no-print-directory -j4 $(foreach s,$(SEEDS),pnr-seed-$(s))
	@committed=1; others=0; \
	for s in $(SEEDS); do echo "== seed $$s"; \
	    if $(PYTHON) tools/pnr_report.py $(FLOW_DIR)/seed$$s/report.json --log $(FLOW_DIR)/seed$$s/pnr.log \
	        --clocks "$(CLOCK_TARGETS)"; then met=1; else met=0; fi; \
	    if [ $$s = $(SEED) ]; then committed=$$met; else others=$$((others + met)); fi; \
	done; \
	if [ $$committed = 1 ] && [ $$others -ge $(PNR_BAR_OTHERS) ]; then \
	    echo "PASS  every clock met on the committed seed $(SEED) and on $$others other seeds"; echo "1 passed, 0 failed"; \
	else echo "FAIL  committed seed $(SEED) met: $$committed, other seeds met: $$others of at least $(PNR_BAR_OTHERS)"; \
	    echo "0 passed, 1 failed"; exit 1; fi

bitstream: pnr
	ecppack --compress $(PACK_FLAGS) $(FLOW_DIR)/seed$(SEED)/$(TOP).config $(FLOW_DIR)/seed$(SEED)/$(TOP).bit
	@ls -l $(FLOW_DIR)/seed$(SEED)/$(TOP).bit

placement: pnr
	$(PYTHON) tools/placement_png.py $(FLOW_DIR)/seed$(SEED)/routed.json $(FLOW_DIR)/seed$(SEED)/placement.png

# ---- golden image ---------------------------------------------------------
# The same stages on gy_top with GOLDEN set, in a folder of their own. The
# USERCODE repeats the golden VERSION, so the flash check can tell the images
# apart.
GOLDEN_DIR      := $(BUILD)/golden
GOLDEN_STAGES   := synth pack pnr bitstream placement
GOLDEN_USERCODE := 0x80000100
GOLDEN_FLOW      = FLOW_DIR=$(GOLDEN_DIR) SYNTH_PARAMS="-G GOLDEN=1" PACK_FLAGS="--usercode $(shell printf %d $(GOLDEN_USERCODE))"
GOLDEN_BIT      := $(GOLDEN_DIR)/seed$(SEED)/$(TOP).bit

.PHONY: $(addprefix golden-,$(GOLDEN_STAGES))

$(addprefix golden-,$(GOLDEN_STAGES)):
	@$(MAKE) --no-print-directory $(patsubst golden-%,%,$@) $(GOLDEN_FLOW)

