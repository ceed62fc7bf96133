// ============================================================================
// lint.vlt : waivers for units linted by their own targets
// ============================================================================
`verilator_config
lint_off -file "*rtl/fft/*"
lint_off -file "*rtl/track/*"
// only the low half of a record's stamp reaches the position stage
lint_off -rule UNUSEDSIGNAL -file "*rtl/replica/replica_path.sv" -match "*rec_stamp_sample*"
