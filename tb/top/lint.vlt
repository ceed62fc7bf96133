// ============================================================================
// lint.vlt : waivers for the top-level testbench lint
// ============================================================================

`verilator_config

// The design and the shared pin models are linted by their own targets
lint_off -file "*rtl/*"
lint_off -file "*tb/models/ecp5/*"
lint_off -file "*tb/models/index_source.sv"
lint_off -file "*tb/models/sdram_model.sv"
lint_off -file "*tb/models/spi_host.sv"

// Testbench processes update their counters with blocking assignments and
// start them from declaration values, which is how they are meant to run
lint_off -rule BLKSEQ -file "*tb/top/*"
lint_off -rule PROCASSINIT -file "*tb/top/*"
lint_off -rule BLKSEQ -file "*tb/models/dm_sink.sv"
lint_off -rule PROCASSINIT -file "*tb/models/dm_sink.sv"
lint_off -rule BLKSEQ -file "*tb/models/fe_source.sv"
lint_off -rule PROCASSINIT -file "*tb/models/fe_source.sv"

// The DDR output model drives its bit from both clock edges
lint_off -rule MULTIDRIVEN -file "*tb/models/ecp5/ODDRX1F.sv"

// Model and monitor collections hold several modules, and the monitors
// react to any change of their inputs without being logic
lint_off -rule DECLFILENAME -file "*tb/top/xcheck_models.sv"
lint_off -rule DECLFILENAME -file "*tb/top/gate_cells.sv"
lint_off -rule LATCH -file "*tb/top/xcheck_models.sv"

// The four-state run sends the front-end counting pattern and reads none
// of the records the source keeps for the other testbenches
lint_off -rule UNDRIVEN -file "*tb/models/fe_source.sv" -match "*stimulus*"
lint_off -rule UNUSEDSIGNAL -file "*tb/models/fe_source.sv" -match "*sent_*"

// The domain flags arm monitors that are edge triggered and others that
// react to any change
lint_off -rule SYNCASYNCNET -file "*tb/top/tb_xcheck.sv"

// Both block RAM ports write the one array, each on its own clock
lint_off -rule MULTIDRIVEN -file "*tb/top/gate_cells.sv" -match "*words*"

// The golden image testbench reads no frame start of the sink
lint_off -rule UNUSEDSIGNAL -file "*tb/models/dm_sink.sv" -match "*started*"
