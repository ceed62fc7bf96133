// ============================================================================
// carrier.sv : one carrier of the canceller
// ============================================================================
module carrier #(
  parameter TABLE_DIR    = "rtl/tables",
  parameter TAPS_FILE    = "rtl/replica/interp_taps3.mem",
  parameter QUARTER_FILE = "rtl/replica/sincos_quarter.mem"
) (
  input  logic        clk_proc,
  input  logic        rst,

  // samples
  input  logic        sample_strobe,
  input  logic [31:0] sample_index,
  input  logic [11:0] rx_re,
  input  logic [11:0] rx_im,
  output logic [11:0] out_re,
  output logic [11:0] out_im,

  // host registers, mem side already crossed
  input  logic        cfg_update,
  input  logic        cfg_restart,
  input  logic [31:0] cfg_control,
  input  logic [31:0] cfg_delay,
  input  logic [31:0] cfg_delay_frac,
  input  logic [31:0] cfg_rho_init,
  input  logic [31:0] cfg_freq_init,
  input  logic [31:0] cfg_gain_init,
  input  logic [31:0] cfg_loop,
  input  logic [31:0] cfg_sequence,
  input  logic [31:0] cfg_thresh,
  input  logic [31:0] cfg_delay_age,
  input  logic [31:0] cfg_rate,
  output logic        cfg_applied,
  output logic [31:0] cfg_applied_sample,
  output logic [31:0] cfg_applied_age,
  output logic        write_taken,
  output logic [31:0] write_sample,
  output logic        restarted,

  output logic        status_update,
  output logic [31:0] status_car_status,
  output logic [31:0] status_supp_b,
  output logic [31:0] status_supp_a,
  output logic [31:0] status_position,
  output logic [31:0] status_freq,
  output logic [31:0] status_rho,
  output logic [31:0] status_pin,
  output logic [31:0] status_pres,
  output logic [31:0] status_rate,

  // faults, records and correlator
  input  logic        fault_pass,
  input  logic        fe_lost,
  input  logic        rec_stamp_valid,
  input  logic [31:0] rec_stamp_symbol,
  input  logic [31:0] rec_stamp_sample,
  input  logic        acq_result_valid,
  input  logic        acq_detected,
  input  logic [22:0] acq_lag,
  output logic [13:0] tap_replica_re,
  output logic [13:0] tap_replica_im,
  output logic        converge_entry,
  output logic        acquire_entry,
  output logic        reacquire_entry,
  output logic        start_entry,
  output logic [1:0]  tap_rx_sign,

  // index prefetch
  output logic        pf_req,
  output logic [31:0] pf_symbol,
  input  logic        pf_word_valid,
  input  logic [15:0] pf_word,
  input  logic        pf_done,
  input  logic        pf_ok,

  // shared replica IFFT
  output logic        frame_ready,
  output logic        frame_cancel,
  input  logic        frame_grant,
  input  logic [9:0]  frame_address,
  output logic [17:0] frame_re,
  output logic [17:0] frame_im,
  input  logic        ifft_write,
  input  logic [9:0]  ifft_index,
  input  logic [25:0] ifft_data,

  // symbol boundaries and errors
  output logic        bnd_valid,
  output logic [31:0] bnd_symbol,
  output logic [31:0] bnd_sample,
  output logic        bnd_built,
  output logic [1:0]  bnd_mode,
  output logic        record_taken,
  output logic [31:0] record_sample,
  output logic [8:0]  fifo_peak,
  output logic [9:0]  errors
);

  // ---- configuration latch --------------------------------------------------------
  // A write is held in the shadow set and becomes pending at the next strobe.
  // It is applied at the next boundary, or at once while the carrier is not
  // running. The boundary is known at d2, so the set that d3 acts on is
  // latched then.
  typedef struct packed {
    logic [31:0] control;
    logic [31:0] delay;
    logic [31:0] delay_frac;
    logic [31:0] rho_init;
    logic [31:0] freq_init;
    logic [31:0] gain_init;
    logic [31:0] loop;
    logic [31:0] schedule;
    logic [31:0] thresh;
    logic [31:0] delay_age;
    logic [31:0] rate;
  } registers_t;

  registers_t  shadow;
  // The delay of the applied set is read as its quotient and remainder.
  /* verilator lint_off UNUSEDSIGNAL */
  registers_t  applied;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        write_seen;
  logic        write_pending;
  logic [13:0] shadow_quot;
  logic [10:0] shadow_rem;
  logic [13:0] applied_quot;
  logic [10:0] applied_rem;
  logic [7:0]  applied_w;
  logic        latch_slot;
  logic        bnd_hit;
  logic        running;
  logic        latch_now;
  logic [1:0]  mode;
  logic [7:0]  shadow_w;
  logic        restart_seen;
  logic        restart_pending;
  logic        restart_hold;
  logic        watchdog_restart;

  // The host values are held between writes, so a processing reset reloads
  // them and the registers survive it. The applied set takes them through
  // the shadow set and its divider, which needs a reset of five cycles or
  // more (the reset generator holds it for 16).
  registers_t  host;
  logic        shadow_w_ok;

  assign host = {cfg_control & 32'h0000_FF03, cfg_delay & 32'h00FF_FFFF,
                 cfg_delay_frac & 32'h0000_FFFF, cfg_rho_init, cfg_freq_init,
                 cfg_gain_init, cfg_loop, cfg_sequence & 32'h0FFF_0FFF,
                 cfg_thresh & 32'hFFFF_3F3F, cfg_delay_age, cfg_rate & 32'hFFFF_00F3};

  divmod1152 delay_divider (
    .clk       (clk_proc),
    .value     (shadow.delay[23:0]),
    .quotient  (shadow_quot),
    .remainder (shadow_rem)
  );

  // A restart that no boundary takes within 2,048 samples of its set is
  // taken at the slot, because a carrier whose boundaries have stopped
  // would never take it. Boundaries of a working carrier are at most 1,155
  // samples apart, so the slot only serves such a carrier.
  logic [11:0] restart_wait;
  logic        restart_due;

  assign restart_due = restart_wait[11];
  assign latch_now   = write_pending && (bnd_hit || !running || restart_due);
  assign shadow_w    = shadow.control[15:8];
  assign shadow_w_ok = shadow_w >= 8'd16 && shadow_w <= 8'd128;

  always_ff @(posedge clk_proc) begin
    if (rst) begin
      shadow             <= host;
      applied            <= shadow;
      applied_quot       <= shadow_quot;
      applied_rem        <= shadow_rem;
      applied_w          <= shadow_w_ok ? shadow_w : 8'd64;
      write_seen         <= 1'b0;
      write_pending      <= 1'b0;
      restart_seen       <= 1'b0;
      restart_pending    <= 1'b0;
      restart_hold       <= 1'b0;
      restart_wait       <= '0;
      watchdog_restart   <= 1'b0;
      cfg_applied        <= 1'b0;
      cfg_applied_sample <= '0;
      write_taken        <= 1'b0;
      write_sample       <= '0;
    end else begin
      cfg_applied      <= 1'b0;
      watchdog_restart <= 1'b0;
      if (cfg_update) begin
        write_seen   <= 1'b1;
        restart_seen <= cfg_restart;
        shadow       <= host;
      end
      write_taken <= 1'b0;
      if (sample_strobe && write_seen && !cfg_update) begin
        write_seen      <= 1'b0;
        write_pending   <= 1'b1;
        restart_pending <= restart_pending || restart_seen;
        restart_seen    <= 1'b0;
        write_taken     <= 1'b1;
        write_sample    <= sample_index + 32'd5;
      end

      // A restart leaves the carrier disabled for the sample that takes it,
      // so it drops to pass-through there and starts again from the records
      // at the next sample. A carrier that is not running has nothing to
      // restart.
      if (!restart_pending)
        restart_wait <= '0;
      else if (sample_strobe)
        restart_wait <= restart_wait + 1'b1;
      if (latch_slot)
        restart_hold <= latch_now && restart_pending && running;
      if (latch_slot && latch_now && restart_pending) begin
        restart_pending  <= 1'b0;
        watchdog_restart <= running;
      end

      if (latch_slot && latch_now) begin
        write_pending      <= 1'b0;
        applied            <= shadow;
        applied_quot       <= shadow_quot;
        applied_rem        <= shadow_rem;
        cfg_applied        <= 1'b1;
        // the lead sample of the replica path, the strobe's index plus five
        cfg_applied_sample <= bnd_sample;
        if (mode == 2'd0 && shadow_w_ok)
          applied_w <= shadow_w;
      end
    end
  end

`ifndef SYNTHESIS
  /* verilator lint_off PROCASSINIT */
  int reset_cycles = 0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge clk_proc) begin
    if (!rst && cfg_update && write_seen)
      $error("carrier: register update before the previous one was taken");
    reset_cycles <= rst ? reset_cycles + 1 : 0;
    if (!rst && reset_cycles != 0 && reset_cycles < 5)
      $error("carrier: reset of %0d cycles, five needed to load the registers", reset_cycles);
  end
`endif

  assign cfg_applied_age = applied.delay_age;

  // ---- fields of the tracker's windows ----------------------------------------------------
  // The tracker computes the steps of window m after the boundary n_b(m + 1)
  // and must use the fields in force when the window ended, so it reads a
  // copy taken at each boundary before that boundary's writes.
  logic [31:0] window_loop;
  logic [23:0] window_schedule;
  logic [11:0] window_thresh;
  logic [5:0]  window_rate;

  always_ff @(posedge clk_proc) begin
    if (rst || (latch_slot && bnd_hit)) begin
      window_loop     <= applied.loop;
      window_schedule <= {applied.schedule[27:16], applied.schedule[11:0]};
      window_thresh   <= {applied.thresh[13:8], applied.thresh[5:0]};
      window_rate     <= {applied.rate[7:4], applied.rate[1:0]};
    end
  end

  // ---- replica path ---------------------------------------------------------------------
  logic        win_valid;
  logic [31:0] win_symbol;
  logic [23:0] win_offset;
  logic [23:0] win_phase;
  logic        win_usable;
  logic        win_meters_ok;
  logic        res_valid;
  logic [9:0]  res_index;
  logic [17:0] res_re;
  logic [17:0] res_im;
  logic        build_req;
  logic [31:0] build_symbol;
  logic        build_unit_gain;
  logic        z_valid;
  logic [17:0] z_re;
  logic [17:0] z_im;
  logic        build_done;
  logic        build_ok;
  logic        upd_valid;
  logic [31:0] upd_symbol;
  logic [31:0] upd_dtheta;
  logic [31:0] upd_df;
  logic [40:0] upd_dpos;
  logic [31:0] upd_drho;
  logic [23:0] upd_dnu;
  logic [1:0]  upd_mode;
  logic [23:0] position;
  logic [31:0] rho;
  logic [31:0] freq;
  logic [23:0] rate;
  // The 32-bit status words drop the two LSBs of the 34-bit averages.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] power_in;
  logic [33:0] power_residual;
  /* verilator lint_on UNUSEDSIGNAL */

  replica_path #(
    .TAPS_FILE    (TAPS_FILE),
    .QUARTER_FILE (QUARTER_FILE)
  ) replica (
    .clk                   (clk_proc),
    .rst                   (rst),
    .sample_strobe         (sample_strobe),
    .sample_index          (sample_index),
    .rx_re                 (rx_re),
    .rx_im                 (rx_im),
    .out_re                (out_re),
    .out_im                (out_im),
    .cfg_enable            (applied.control[0] && !restart_hold),
    .cfg_stop              (restart_hold),
    .cfg_skip_acq          (applied.control[1]),
    .cfg_w                 (applied_w),
    .cfg_delay_frac        (applied.delay_frac[15:0]),
    .cfg_delay_quot        ((write_pending && !running) ? shadow_quot : applied_quot),
    .cfg_delay_rem         ((write_pending && !running) ? shadow_rem : applied_rem),
    .cfg_rho_init          (applied.rho_init),
    .cfg_freq_init         (applied.freq_init),
    .cfg_rate_on           (applied.rate[0]),
    .cfg_rate_init         (applied.rate[31:16]),
    .cfg_n_timeout         (applied.thresh[31:16]),
    .latch_slot            (latch_slot),
    .bnd_hit               (bnd_hit),
    .running               (running),
    .fault_pass            (fault_pass),
    .fe_lost               (fe_lost),
    .rec_stamp_valid       (rec_stamp_valid),
    .rec_stamp_symbol      (rec_stamp_symbol),
    .rec_stamp_sample      (rec_stamp_sample),
    .acq_result_valid      (acq_result_valid),
    .acq_detected          (acq_detected),
    .acq_lag               (acq_lag),
    .win_valid             (win_valid),
    .win_symbol            (win_symbol),
    .win_offset            (win_offset),
    .win_phase             (win_phase),
    .win_usable            (win_usable),
    .win_meters_ok         (win_meters_ok),
    .res_valid             (res_valid),
    .res_index             (res_index),
    .res_re                (res_re),
    .res_im                (res_im),
    .build_req             (build_req),
    .build_symbol          (build_symbol),
    .build_unit_gain       (build_unit_gain),
    .z_valid               (z_valid),
    .z_re                  (z_re),
    .z_im                  (z_im),
    .build_done            (build_done),
    .build_ok              (build_ok),
    .frame_ready           (frame_ready),
    .frame_cancel          (frame_cancel),
    .frame_grant           (frame_grant),
    .frame_address         (frame_address),
    .frame_re              (frame_re),
    .frame_im              (frame_im),
    .ifft_write            (ifft_write),
    .ifft_index            (ifft_index),
    .ifft_data             (ifft_data),
    .upd_valid             (upd_valid),
    .upd_symbol            (upd_symbol),
    .upd_dtheta            (upd_dtheta),
    .upd_df                (upd_df),
    .upd_dpos              (upd_dpos),
    .upd_drho              (upd_drho),
    .upd_dnu               (upd_dnu),
    .upd_mode              (upd_mode),
    .bnd_valid             (bnd_valid),
    .bnd_symbol            (bnd_symbol),
    .bnd_sample            (bnd_sample),
    .bnd_built             (bnd_built),
    .bnd_mode              (bnd_mode),
    .record_taken          (record_taken),
    .record_sample         (record_sample),
    .converge_entry        (converge_entry),
    .acquire_entry         (acquire_entry),
    .reacquire_entry       (reacquire_entry),
    .start_entry           (start_entry),
    .status_mode           (mode),
    .status_position       (position),
    .status_rho            (rho),
    .status_freq           (freq),
    .status_rate           (rate),
    .status_power_in       (power_in),
    .status_power_residual (power_residual),
    .tap_replica_re        (tap_replica_re),
    .tap_replica_im        (tap_replica_im),
    .tap_rx_sign           (tap_rx_sign),
    .fifo_peak             (fifo_peak),
    .errors                (errors)
  );

  // ---- restarts, by the watchdog or after a fault -----------------------------------------
  always_ff @(posedge clk_proc) begin
    if (rst)
      restarted <= 1'b0;
    else
      restarted <= watchdog_restart || reacquire_entry;
  end

  // ---- tracker ----------------------------------------------------------------------------
  // The mode register of the replica path is the one reported, so the
  // tracker's own copy is left unread.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]  track_mode;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        record_invalid;
  logic [31:0] supp_b;
  logic [31:0] supp_a;

  gy_track #(
    .TABLE_DIR   (TABLE_DIR),
    .METER_GUARD (1'b1)
  ) tracker (
    .clk_proc            (clk_proc),
    .rst                 (rst),
    .win_valid           (win_valid),
    .win_symbol          (win_symbol),
    .win_offset          (win_offset),
    .win_phase           (win_phase),
    .win_usable          (win_usable),
    .win_meters_ok       (win_meters_ok),
    .res_valid           (res_valid),
    .res_index           (res_index),
    .res_re              (res_re),
    .res_im              (res_im),
    .build_req           (build_req),
    .build_symbol        (build_symbol),
    .build_unit_gain     (build_unit_gain),
    .z_valid             (z_valid),
    .z_re                (z_re),
    .z_im                (z_im),
    .build_done          (build_done),
    .build_ok            (build_ok),
    .upd_valid           (upd_valid),
    .upd_symbol          (upd_symbol),
    .upd_dtheta          (upd_dtheta),
    .upd_df              (upd_df),
    .upd_dpos            (upd_dpos),
    .upd_drho            (upd_drho),
    .upd_dnu             (upd_dnu),
    .upd_mode            (upd_mode),
    .bnd_valid           (bnd_valid),
    .bnd_symbol          (bnd_symbol),
    .pf_req              (pf_req),
    .pf_symbol           (pf_symbol),
    .pf_word_valid       (pf_word_valid),
    .pf_word             (pf_word),
    .pf_done             (pf_done),
    .pf_ok               (pf_ok),
    .cfg_enable          (applied.control[0] && !restart_hold),
    .cfg_skip_acq        (applied.control[1]),
    .cfg_gain_init       (applied.gain_init),
    .cfg_kp_phi          (window_loop[3:0]),
    .cfg_ki_phi          (window_loop[7:4]),
    .cfg_kp_tau          (window_loop[11:8]),
    .cfg_ki_tau          (window_loop[15:12]),
    .cfg_k_fll           (window_loop[19:16]),
    .cfg_m_conv          (window_loop[23:20]),
    .cfg_m_track         (window_loop[27:24]),
    .cfg_k_est           (window_loop[31:28]),
    .cfg_n_fll           (window_schedule[11:0]),
    .cfg_n_gear          (window_schedule[23:12]),
    .cfg_t_enter         (window_thresh[5:0]),
    .cfg_t_exit          (window_thresh[11:6]),
    .cfg_n_timeout       (applied.thresh[31:16]),
    .cfg_rate_on         (window_rate[0]),
    .cfg_rate_hold       (window_rate[1]),
    .cfg_k_rate          (window_rate[5:2]),
    .stat_mode           (track_mode),
    .stat_record_invalid (record_invalid),
    .stat_supp_b         (supp_b),
    .stat_supp_a         (supp_a),
    .fault_pass          (fault_pass),
    .fe_lost             (fe_lost),
    .acq_found           (acq_result_valid && acq_detected),
    .acq_lag             (acq_lag[15:0])
  );

  // ---- status, copied once per symbol ----------------------------------------------------
  // The copy is taken at d2 of the sample after the boundary, once the
  // Doppler rate has reached f at d1.
  logic [1:0] status_late;

  always @(posedge clk_proc) begin
    if (rst) begin
      status_late       <= '0;
      status_update     <= 1'b0;
      status_car_status <= '0;
      status_supp_b     <= '0;
      status_supp_a     <= '0;
      status_position   <= '0;
      status_freq       <= '0;
      status_rho        <= '0;
      status_pin        <= '0;
      status_pres       <= '0;
      status_rate       <= '0;
    end else begin
      status_late   <= {status_late[0], bnd_valid};
      status_update <= status_late[1];
      if (status_late[1]) begin
        status_car_status <= {29'd0, record_invalid, mode};
        status_supp_b     <= supp_b;
        status_supp_a     <= supp_a;
        status_position   <= {8'd0, position};
        status_freq       <= freq;
        status_rho        <= rho;
        status_pin        <= power_in[33:2];
        status_pres       <= power_residual[33:2];
        status_rate       <= 32'($signed(rate));
      end
    end
  end

endmodule
