// ============================================================================
// replica_path.sv : replica build, placement and subtraction of one carrier
// ============================================================================
module replica_path #(
  parameter TAPS_FILE    = "rtl/replica/interp_taps3.mem",
  parameter QUARTER_FILE = "rtl/replica/sincos_quarter.mem"
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        sample_strobe,
  input  logic [31:0] sample_index,
  input  logic [11:0] rx_re,
  input  logic [11:0] rx_im,
  output logic [11:0] out_re,
  output logic [11:0] out_im,

  input  logic        cfg_enable,
  input  logic        cfg_stop,
  input  logic        cfg_skip_acq,
  input  logic [7:0]  cfg_w,
  input  logic [15:0] cfg_delay_frac,
  input  logic [13:0] cfg_delay_quot,
  input  logic [10:0] cfg_delay_rem,
  input  logic [31:0] cfg_rho_init,
  input  logic [31:0] cfg_freq_init,
  input  logic        cfg_rate_on,
  input  logic [15:0] cfg_rate_init,
  input  logic [15:0] cfg_n_timeout,
  output logic        latch_slot,
  output logic        bnd_hit,
  output logic        running,

  input  logic        fault_pass,
  input  logic        fe_lost,
  input  logic        rec_stamp_valid,
  input  logic [31:0] rec_stamp_symbol,
  input  logic [31:0] rec_stamp_sample,
  input  logic        acq_result_valid,
  input  logic        acq_detected,
  input  logic [22:0] acq_lag,

  output logic        win_valid,
  output logic [31:0] win_symbol,
  output logic [23:0] win_offset,
  output logic [23:0] win_phase,
  output logic        win_usable,
  output logic        win_meters_ok,

  output logic        res_valid,
  output logic [9:0]  res_index,
  output logic [17:0] res_re,
  output logic [17:0] res_im,

  output logic        build_req,
  output logic [31:0] build_symbol,
  output logic        build_unit_gain,
  input  logic        z_valid,
  input  logic [17:0] z_re,
  input  logic [17:0] z_im,
  input  logic        build_done,
  input  logic        build_ok,

  output logic        frame_ready,
  output logic        frame_cancel,
  input  logic        frame_grant,
  input  logic [9:0]  frame_address,
  output logic [17:0] frame_re,
  output logic [17:0] frame_im,
  input  logic        ifft_write,
  input  logic [9:0]  ifft_index,
  input  logic [25:0] ifft_data,

  input  logic        upd_valid,
  input  logic [31:0] upd_symbol,
  input  logic [31:0] upd_dtheta,
  input  logic [31:0] upd_df,
  input  logic [40:0] upd_dpos,
  input  logic [31:0] upd_drho,
  input  logic [23:0] upd_dnu,
  input  logic [1:0]  upd_mode,

  output logic        bnd_valid,
  output logic [31:0] bnd_symbol,
  output logic [31:0] bnd_sample,
  output logic        bnd_built,
  output logic [1:0]  bnd_mode,
  output logic        record_taken,
  output logic [31:0] record_sample,
  output logic        converge_entry,
  output logic        acquire_entry,
  output logic        reacquire_entry,
  output logic        start_entry,

  output logic [1:0]  status_mode,
  output logic [23:0] status_position,
  output logic [31:0] status_rho,
  output logic [31:0] status_freq,
  output logic [23:0] status_rate,
  output logic [33:0] status_power_in,
  output logic [33:0] status_power_residual,

  output logic [13:0] tap_replica_re,
  output logic [13:0] tap_replica_im,
  output logic [1:0]  tap_rx_sign,
  output logic [8:0]  fifo_peak,
  output logic [9:0]  errors
);

  // Every lead-side stage works on sample k = n + LEAD while rx(n) arrives,
  // so the replica of k is ready when rx(k) comes LEAD samples later. Events
  // seen at the strobe of n therefore take effect at sample n + LEAD.
  localparam int LEAD = 5;

  // ---- sample phase -------------------------------------------------------------
  logic [3:0]  phase;
  logic [2:0]  strobe_delay;
  logic [31:0] lead_sample;
  logic        strobe_error;
  logic        strobe_seen;
  logic        strobe_four;

  assign phase      = {strobe_delay, sample_strobe};
  assign latch_slot = phase[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      strobe_delay <= '0;
      strobe_error <= 1'b0;
      strobe_seen  <= 1'b0;
      strobe_four  <= 1'b0;
      lead_sample  <= '0;
    end else begin
      strobe_delay <= {strobe_delay[1:0], sample_strobe};
      strobe_four  <= strobe_delay[2];
      strobe_seen  <= strobe_seen || sample_strobe;
      strobe_error <= strobe_seen && (sample_strobe != strobe_four);
      if (sample_strobe)
        lead_sample <= sample_index + 32'(LEAD);
    end
  end

  // ---- events --------------------------------------------------------------------
  logic        event_index_lost;
  logic        event_fe_lost;
  logic        stamp_held;
  logic [31:0] stamp_held_symbol;
  logic [15:0] stamp_held_sample;
  logic        event_stamp;
  logic [31:0] event_stamp_symbol;
  logic [15:0] event_stamp_sample;
  logic [1:0]  acq_delay;
  logic        acq_detected_delay [2];
  logic        acq_held;
  logic        acq_held_detected;
  logic [13:0] acq_held_quot;
  logic [10:0] acq_held_rem;
  logic        event_acq;
  logic        event_acq_detected;
  logic [13:0] lag_quot;
  logic [10:0] lag_rem;

  divmod1152 lag_divider (
    .clk       (clk),
    .value     (24'($signed(acq_lag)) + 24'd9437184),
    .quotient  (lag_quot),
    .remainder (lag_rem)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      event_index_lost      <= 1'b0;
      event_fe_lost         <= 1'b0;
      stamp_held            <= 1'b0;
      stamp_held_symbol     <= '0;
      stamp_held_sample     <= '0;
      event_stamp           <= 1'b0;
      event_stamp_symbol    <= '0;
      event_stamp_sample    <= '0;
      acq_delay             <= '0;
      acq_detected_delay[0] <= 1'b0;
      acq_detected_delay[1] <= 1'b0;
      acq_held              <= 1'b0;
      acq_held_detected     <= 1'b0;
      acq_held_quot         <= '0;
      acq_held_rem          <= '0;
      event_acq             <= 1'b0;
      event_acq_detected    <= 1'b0;
    end else begin
      acq_delay             <= {acq_delay[0], acq_result_valid};
      acq_detected_delay[0] <= acq_detected;
      acq_detected_delay[1] <= acq_detected_delay[0];

      if (rec_stamp_valid) begin
        stamp_held        <= 1'b1;
        stamp_held_symbol <= rec_stamp_symbol;
        stamp_held_sample <= rec_stamp_sample[15:0];
      end
      if (acq_delay[1]) begin
        acq_held          <= 1'b1;
        acq_held_detected <= acq_detected_delay[1];
        acq_held_quot     <= lag_quot;
        acq_held_rem      <= lag_rem;
      end

      if (sample_strobe) begin
        event_index_lost   <= fault_pass;
        event_fe_lost      <= fe_lost;
        event_stamp        <= stamp_held;
        event_stamp_symbol <= stamp_held_symbol;
        event_stamp_sample <= stamp_held_sample;
        event_acq          <= acq_held;
        event_acq_detected <= acq_held_detected;
        if (!rec_stamp_valid)
          stamp_held <= 1'b0;
        if (!acq_delay[1])
          acq_held <= 1'b0;
      end
    end
  end

  // ---- position and mode ---------------------------------------------------------------
  logic        pos_running;
  logic [1:0]  pos_mode;
  logic [31:0] pos_symbol;
  logic [10:0] pos_offset;
  // The interpolator phase, the window offset and the NCO index read only
  // the top of the fraction and of theta.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [39:0] pos_frac;
  logic [31:0] pos_theta;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        pos_restart;
  logic        pos_flush;
  logic [31:0] next_symbol;
  logic        next_built_ok;
  logic        request;
  logic [31:0] request_symbol;
  logic        request_unit_gain;
  logic        upd_late;
  logic        upd_overrun;
  logic        stamp_range;

  replica_position position (
    .clk             (clk),
    .rst             (rst),
    .slot            (phase),
    .lead_sample     (lead_sample[15:0]),
    .cfg_enable      (cfg_enable),
    .cfg_stop        (cfg_stop),
    .cfg_skip_acq    (cfg_skip_acq),
    .cfg_delay_frac  (cfg_delay_frac),
    .cfg_delay_quot  (cfg_delay_quot),
    .cfg_delay_rem   (cfg_delay_rem),
    .cfg_rho_init    (cfg_rho_init),
    .cfg_freq_init   (cfg_freq_init),
    .cfg_rate_on     (cfg_rate_on),
    .cfg_rate_init   (cfg_rate_init),
    .cfg_n_timeout   (cfg_n_timeout),
    .bnd_hit         (bnd_hit),
    .index_lost      (event_index_lost),
    .fe_lost         (event_fe_lost),
    .stamp_valid     (event_stamp),
    .stamp_symbol    (event_stamp_symbol),
    .stamp_sample    (event_stamp_sample),
    .acq_valid       (event_acq),
    .acq_detected    (event_acq_detected),
    .acq_quot        (acq_held_quot),
    .acq_rem         (acq_held_rem),
    .desc_valid      (win_valid),
    .desc_symbol     (win_symbol),
    .desc_usable     (win_usable),
    .upd_valid       (upd_valid),
    .upd_symbol      (upd_symbol),
    .upd_dtheta      (upd_dtheta),
    .upd_df          (upd_df),
    .upd_dpos        (upd_dpos),
    .upd_drho        (upd_drho),
    .upd_dnu         (upd_dnu),
    .upd_mode        (upd_mode),
    .next_built_ok   (next_built_ok),
    .next_symbol     (next_symbol),
    .running         (pos_running),
    .mode            (pos_mode),
    .symbol          (pos_symbol),
    .offset          (pos_offset),
    .frac            (pos_frac),
    .theta           (pos_theta),
    .rho             (status_rho),
    .freq            (status_freq),
    .rate            (status_rate),
    .restart         (pos_restart),
    .flush           (pos_flush),
    .bnd_valid       (bnd_valid),
    .bnd_symbol      (bnd_symbol),
    .build_req       (request),
    .build_symbol    (request_symbol),
    .build_unit_gain (request_unit_gain),
    .converge_entry  (converge_entry),
    .acquire_entry   (acquire_entry),
    .reacquire_entry (reacquire_entry),
    .start_entry     (start_entry),
    .upd_late        (upd_late),
    .upd_overrun     (upd_overrun),
    .stamp_range     (stamp_range)
  );

  assign running     = pos_running;
  assign bnd_mode    = pos_mode;

  // Stamps of the records as the lead stage takes them, and the build state
  // and mode of the symbol that starts at each boundary. The lead sample is
  // held from one strobe to the next, so it is the stamp at both pulses.
  always_ff @(posedge clk) begin
    if (rst) begin
      record_taken <= 1'b0;
      bnd_built    <= 1'b0;
    end else begin
      record_taken <= phase[1] && event_stamp;
      if (phase[3])
        bnd_built <= next_built_ok;
    end
  end
  assign status_mode   = pos_mode;
  assign record_sample = lead_sample;
  assign bnd_sample    = lead_sample;

  // symbol times 1,152 plus offset, with the low seven bits taken as they are
  always_ff @(posedge clk) begin
    if (phase[0])
      status_position <= {17'({pos_symbol[12:0], 3'd0}) + 17'(pos_symbol[12:0]) + 17'(pos_offset[10:7]),
                          pos_offset[6:0]};
  end

  // ---- replica buffer and stream -------------------------------------------------------
  logic        fetch_restart;
  logic [31:0] fetch_symbol;
  logic [10:0] fetch_offset;
  logic        fetch_step;
  logic [12:0] fetch_re;
  logic [12:0] fetch_im;
  logic [31:0] window_symbol;
  logic        window_ok;
  logic        build_lost;
  logic        build_late;
  logic        build_error;

  replica_buffer buffer (
    .clk                (clk),
    .rst                (rst),
    .request            (request),
    .request_symbol     (request_symbol),
    .request_unit_gain  (request_unit_gain),
    .flush              (pos_flush && phase[0]),
    .build_req          (build_req),
    .build_symbol       (build_symbol),
    .build_unit_gain    (build_unit_gain),
    .z_valid            (z_valid),
    .z_re               (z_re),
    .z_im               (z_im),
    .build_done         (build_done),
    .build_ok           (build_ok),
    .frame_ready        (frame_ready),
    .frame_cancel       (frame_cancel),
    .frame_grant        (frame_grant),
    .frame_address      (frame_address),
    .frame_re           (frame_re),
    .frame_im           (frame_im),
    .ifft_write         (ifft_write),
    .ifft_index         (ifft_index),
    .ifft_data          (ifft_data),
    .fetch_restart      (fetch_restart),
    .fetch_symbol_start (fetch_symbol),
    .fetch_offset_start (fetch_offset),
    .fetch_step         (fetch_step),
    .fetch_re           (fetch_re),
    .fetch_im           (fetch_im),
    .query_symbol       (next_symbol),
    .query_ok           (next_built_ok),
    .window_symbol      (window_symbol),
    .window_ok          (window_ok),
    .build_lost         (build_lost),
    .build_late         (build_late),
    .build_error        (build_error)
  );

  // ---- interpolator and rotator --------------------------------------------------------
  logic [15:0] y_re;
  logic [15:0] y_im;
  logic [13:0] replica_re;
  logic [13:0] replica_im;
  logic        advance_error;

  replica_interp #(
    .TAPS_FILE (TAPS_FILE)
  ) interp (
    .clk           (clk),
    .rst           (rst),
    .phase         (phase),
    .symbol        (pos_symbol),
    .offset        (pos_offset),
    .fraction      (pos_frac[39:33]),
    .restart       (pos_restart || pos_flush),
    .fetch_restart (fetch_restart),
    .fetch_symbol  (fetch_symbol),
    .fetch_offset  (fetch_offset),
    .fetch_step    (fetch_step),
    .fetch_re      (fetch_re),
    .fetch_im      (fetch_im),
    .y_re          (y_re),
    .y_im          (y_im),
    .advance_error (advance_error)
  );

  replica_rotator #(
    .QUARTER_FILE (QUARTER_FILE)
  ) rotator (
    .clk        (clk),
    .rst        (rst),
    .phase      (phase),
    .theta      (pos_theta[31:19]),
    .y_re       (y_re),
    .y_im       (y_im),
    .replica_re (replica_re),
    .replica_im (replica_im)
  );

  // ---- window ----------------------------------------------------------------------------
  logic        window_in;
  logic        window_last;
  logic        window_abort;
  logic [31:0] desc_symbol;
  logic [23:0] desc_offset;
  logic [23:0] desc_phase;
  logic        desc_usable;

  replica_window window (
    .clk           (clk),
    .rst           (rst),
    .slot          (phase[0]),
    .running       (pos_running),
    .mode          (pos_mode),
    .symbol        (pos_symbol),
    .offset        (pos_offset),
    .fraction      (pos_frac[39:24]),
    .theta         (pos_theta[31:8]),
    .restart       (pos_restart),
    .flush         (pos_flush),
    .fe_lost       (event_fe_lost),
    .w             (cfg_w),
    .window_symbol (window_symbol),
    .window_ok     (window_ok),
    .tag_in        (window_in),
    .tag_last      (window_last),
    .tag_abort     (window_abort),
    .desc_symbol   (desc_symbol),
    .desc_offset   (desc_offset),
    .desc_phase    (desc_phase),
    .desc_usable   (desc_usable)
  );

  // ---- lead to receive time ------------------------------------------------------------
  // Tags leave the lead stages at d4 and d5 and are read LEAD - 1 strobes on.
  logic [3:0] mode_tag [LEAD - 1];
  logic [2:0] window_tag [LEAD - 1];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < LEAD - 1; i++) begin
        mode_tag[i]   <= '0;
        window_tag[i] <= '0;
      end
    end else begin
      if (phase[0]) begin
        mode_tag[0] <= {pos_running, pos_mode, event_fe_lost};
        for (int i = 1; i < LEAD - 1; i++)
          mode_tag[i] <= mode_tag[i - 1];
      end
      if (phase[1]) begin
        window_tag[0] <= {window_in, window_last, window_abort};
        for (int i = 1; i < LEAD - 1; i++)
          window_tag[i] <= window_tag[i - 1];
      end
    end
  end

  // ---- subtractor and meters ---------------------------------------------------------------
  logic [11:0] residual_re;
  logic [11:0] residual_im;

  replica_output output_stage (
    .clk            (clk),
    .rst            (rst),
    .phase          (phase),
    .rx_re          (rx_re),
    .rx_im          (rx_im),
    .replica_re     (replica_re),
    .replica_im     (replica_im),
    .tag_running    (mode_tag[LEAD - 2][3]),
    .tag_mode       (mode_tag[LEAD - 2][2:1]),
    .tag_fe_lost    (mode_tag[LEAD - 2][0]),
    .out_re         (out_re),
    .out_im         (out_im),
    .residual_re    (residual_re),
    .residual_im    (residual_im),
    .tap_replica_re (tap_replica_re),
    .tap_replica_im (tap_replica_im),
    .tap_rx_sign    (tap_rx_sign),
    .power_in       (status_power_in),
    .power_residual (status_power_residual)
  );

  // ---- residual FFT and window descriptor ------------------------------------------------
  logic fifo_overflow;

  residual_feed feed (
    .clk          (clk),
    .rst          (rst),
    .sample_valid (phase[1] && window_tag[LEAD - 2][2]),
    .sample_re    (residual_re),
    .sample_im    (residual_im),
    .abort        (phase[1] && window_tag[LEAD - 2][0]),
    .res_valid    (res_valid),
    .res_index    (res_index),
    .res_re       (res_re),
    .res_im       (res_im),
    .overflow     (fifo_overflow),
    .fill_peak    (fifo_peak)
  );

  // Read the meters beside the last window residual. They then hold every
  // block that ended before that sample but not one that ends on it, whose
  // average is written a sample later, as the guard requires. The window's
  // descriptor is read in place, because the next window's centre comes at
  // least 512 samples after this window ends.
  always_ff @(posedge clk) begin
    if (rst) begin
      win_valid     <= 1'b0;
      win_meters_ok <= 1'b0;
    end else begin
      win_valid <= phase[1] && window_tag[LEAD - 2][1];
      if (phase[1] && window_tag[LEAD - 2][1])
        win_meters_ok <= {status_power_residual, 1'b0} < {1'b0, status_power_in};
    end
  end

  assign win_symbol = desc_symbol;
  assign win_offset = desc_offset;
  assign win_phase  = desc_phase;
  assign win_usable = desc_usable;

  // ---- error flags ---------------------------------------------------------------------------
  assign errors = {strobe_error, fifo_overflow, advance_error && pos_running, build_error,
                   build_late, build_lost, stamp_range, upd_overrun, upd_late, 1'b0};

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst && strobe_error)
      $error("replica_path: sample strobe not one cycle in four");
  end
`endif

endmodule
