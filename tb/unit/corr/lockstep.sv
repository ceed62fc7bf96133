// ============================================================================
// lockstep.sv : true and planted correlator side by side
// ============================================================================
module gy_corr #(
  parameter int RESULT_LEAD = 8
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            sample_strobe,
  input  logic [31:0]     sample_index,

  input  logic [3:0][1:0] car_mode,
  input  logic [3:0]      bnd_valid,
  input  logic [3:0]      bnd_built,
  input  logic [3:0]      acquire_entry,
  input  logic [3:0]      reacquire_entry,
  input  logic [3:0]      start_entry,
  input  logic [3:0][1:0] rx_sign,
  input  logic [3:0][1:0] ref_sign,
  input  logic            fault_index,
  input  logic            fault_frontend,
  input  logic [31:0]     reacq_rate,
  input  logic [3:0]      set_applied,
  input  logic [3:0][31:0] set_delay_age,

  output logic [3:0]      acq_result_valid,
  output logic            acq_detected,
  output logic [22:0]     acq_lag,

  output logic            result_done,
  output logic [9:0]      result_peak,
  output logic [12:0]     result_magnitude,
  output logic [22:0]     result_total,
  output logic [22:0]     result_offset,
  output logic            owner_valid,
  output logic [1:0]      owner,
  output logic            rate_taken,
  output logic [31:0]     rate_sample,
  output logic [31:0]     rate_value,
  output logic            late
);

  gy_corr_true #(.RESULT_LEAD(RESULT_LEAD)) true_unit (.*);

  // ---- planted copy -----------------------------------------------------------
  logic [3:0]  planted_result_valid;
  logic        planted_detected;
  logic [22:0] planted_lag;
  logic        planted_done;
  logic [9:0]  planted_peak;
  logic [12:0] planted_magnitude;
  logic [22:0] planted_total;
  logic [22:0] planted_offset;
  logic        planted_owner_valid;
  logic [1:0]  planted_owner;
  logic        planted_rate_taken;
  logic [31:0] planted_rate_sample;
  logic [31:0] planted_rate_value;
  logic        planted_late;

  gy_corr_planted #(.RESULT_LEAD(RESULT_LEAD)) planted_unit (
    .clk              (clk),
    .rst              (rst),
    .sample_strobe    (sample_strobe),
    .sample_index     (sample_index),
    .car_mode         (car_mode),
    .bnd_valid        (bnd_valid),
    .bnd_built        (bnd_built),
    .acquire_entry    (acquire_entry),
    .reacquire_entry  (reacquire_entry),
    .start_entry      (start_entry),
    .rx_sign          (rx_sign),
    .ref_sign         (ref_sign),
    .fault_index      (fault_index),
    .fault_frontend   (fault_frontend),
    .reacq_rate       (reacq_rate),
    .set_applied      (set_applied),
    .set_delay_age    (set_delay_age),
    .acq_result_valid (planted_result_valid),
    .acq_detected     (planted_detected),
    .acq_lag          (planted_lag),
    .result_done      (planted_done),
    .result_peak      (planted_peak),
    .result_magnitude (planted_magnitude),
    .result_total     (planted_total),
    .result_offset    (planted_offset),
    .owner_valid      (planted_owner_valid),
    .owner            (planted_owner),
    .rate_taken       (planted_rate_taken),
    .rate_sample      (planted_rate_sample),
    .rate_value       (planted_rate_value),
    .late             (planted_late)
  );

  // ---- comparison -------------------------------------------------------------
  // result_offset has no reset, so it is compared only with an engine result.
  // Only the first difference is reported, which fails the running case and
  // keeps the log short.
  logic [143:0] true_outputs;
  logic [143:0] planted_outputs;
  bit           reported = 1'b0;

  assign true_outputs = {acq_result_valid, acq_detected, acq_lag, result_done, result_peak,
                         result_magnitude, result_total, owner_valid, owner, rate_taken,
                         rate_sample, rate_value, late};
  assign planted_outputs = {planted_result_valid, planted_detected, planted_lag, planted_done,
                            planted_peak, planted_magnitude, planted_total, planted_owner_valid,
                            planted_owner, planted_rate_taken, planted_rate_sample,
                            planted_rate_value, planted_late};

  always @(posedge clk) begin
    if (!rst && !reported && (true_outputs != planted_outputs
                              || (result_done && result_offset != planted_offset))) begin
      reported <= 1'b1;
      $error("lockstep: outputs differ, true %h %h planted %h %h", true_outputs, result_offset,
             planted_outputs, planted_offset);
    end
  end

  // ---- receive RAMs ----------------------------------------------------------
  // The two RAMs may differ between engine passes. Counted are the planted
  // unit's writes that leave a word different and the engine reads that find
  // one, since a difference that matters shows there first.
  int unsigned divergent_writes = 0;
  int unsigned divergent_reads  = 0;
  logic        last_write = 1'b0;
  logic [8:0]  last_address;

  // Both units start from different random states, and engine_run holds its
  // random value until the first clock of reset, so nothing is counted in reset.
  always @(posedge clk) begin
    last_write   <= planted_unit.rx_write && !rst;
    last_address <= planted_unit.rx_write_address;
    if (last_write && last_address < 9'd384
        && true_unit.rx_ram[last_address] != planted_unit.rx_ram[last_address])
      divergent_writes <= divergent_writes + 1;
    if (!rst && true_unit.engine_run && true_unit.rx_read_address < 9'd384
        && true_unit.rx_ram[true_unit.rx_read_address] != planted_unit.rx_ram[true_unit.rx_read_address])
      divergent_reads <= divergent_reads + 1;
  end

  final
    $display("lockstep: receive RAMs left different by %0d writes, found different by %0d engine reads",
             divergent_writes, divergent_reads);

endmodule
