// ============================================================================
// replica_position.sv : read position, NCO phase and carrier mode
// ============================================================================
module replica_position (
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  slot,
  input  logic [15:0] lead_sample,

  input  logic        cfg_enable,
  input  logic        cfg_stop,
  input  logic        cfg_skip_acq,
  input  logic [15:0] cfg_delay_frac,
  input  logic [13:0] cfg_delay_quot,
  input  logic [10:0] cfg_delay_rem,
  input  logic [31:0] cfg_rho_init,
  input  logic [31:0] cfg_freq_init,
  input  logic        cfg_rate_on,
  input  logic [15:0] cfg_rate_init,
  input  logic [15:0] cfg_n_timeout,
  output logic        bnd_hit,

  input  logic        index_lost,
  input  logic        fe_lost,
  input  logic        stamp_valid,
  input  logic [31:0] stamp_symbol,
  input  logic [15:0] stamp_sample,
  input  logic        acq_valid,
  input  logic        acq_detected,
  input  logic [13:0] acq_quot,
  input  logic [10:0] acq_rem,

  // Window and update symbols are compared on their low 16 bits.
  input  logic        desc_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] desc_symbol,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        desc_usable,

  input  logic        upd_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] upd_symbol,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] upd_dtheta,
  // The store keeps only the bits that df and the position step can use.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] upd_df,
  input  logic [40:0] upd_dpos,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] upd_drho,
  input  logic [23:0] upd_dnu,
  input  logic [1:0]  upd_mode,

  input  logic        next_built_ok,
  output logic [31:0] next_symbol,

  output logic        running,
  output logic [1:0]  mode,
  output logic [31:0] symbol,
  output logic [10:0] offset,
  output logic [39:0] frac,
  output logic [31:0] theta,
  output logic [31:0] rho,
  output logic [31:0] freq,
  output logic [23:0] rate,
  output logic        restart,
  output logic        flush,

  output logic        bnd_valid,
  output logic [31:0] bnd_symbol,
  output logic        build_req,
  output logic [31:0] build_symbol,
  output logic        build_unit_gain,
  output logic        converge_entry,
  output logic        acquire_entry,
  output logic        reacquire_entry,
  output logic        start_entry,

  output logic        upd_late,
  output logic        upd_overrun,
  output logic        stamp_range
);

  localparam logic [1:0] PASS     = 2'd0;
  localparam logic [1:0] ACQUIRE  = 2'd1;
  localparam logic [1:0] CONVERGE = 2'd2;
  localparam logic [1:0] CANCEL   = 2'd3;
  localparam int         SYMBOL   = 1152;

  // ---- pending loop update ---------------------------------------------------
  // One entry is enough: the update of window m + 1 leaves the tracker about
  // 450 samples after n_b(m + 2), once the flush and the loops are done.
  // df is kept on 22 bits, since rnd(eps_phi 14564, 16 + k) stays within
  // +-2^21 for every 24-bit eps_phi and shift, and the position step,
  // saturated to +-2^39, on 40.
  typedef struct packed {
    logic [1:0]  mode;
    logic [31:0] dtheta;
    logic [21:0] df;
    logic [39:0] dpos;
    logic [31:0] drho;
    logic [23:0] dnu;
  } update_t;

  logic        pend_valid;
  update_t     pend;
  logic [15:0] pend_symbol;

  // ---- stamp of the latest record ----------------------------------------------
  logic        has_record;
  logic [15:0] elapsed_quot;
  logic [10:0] elapsed_rem;
  // A stamp reaches the lead stage a few samples after it is taken, so its
  // age and its distance from the index-bus return fit 16 bits.
  logic [15:0] stamp_age;
  logic        stamp_fits;

  assign stamp_age  = lead_sample - stamp_sample;
  assign stamp_fits = stamp_age[15:11] == 0 && !past_symbol(stamp_age[11:7]);

  // Stamps that arrive while the index bus counts as lost belong to the
  // relock and are not used.
  logic stamp_taken;

  assign stamp_taken = stamp_valid && !index_lost;

  // ---- d3 state ------------------------------------------------------------------
  logic [2:0]  ahead;
  logic        fault_active;
  logic        needs_records;
  logic        return_seen;
  logic [15:0] return_sample;
  logic        return_symbol_known;
  logic [15:0] return_symbol;
  logic        index_lost_prev;
  logic        fe_lost_prev;
  logic        return_wait;
  logic        return_first;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] return_after;
  /* verilator lint_on UNUSEDSIGNAL */

  // ---- record lag and rebase ---------------------------------------------------------
  // The lag is the record number less the playing symbol at each stamp. The
  // first record after an index-bus return moves the symbol by the multiple
  // of 256 that restores it, because the capture numbers records across a
  // long loss short by such a multiple.
  logic [15:0] record_gap;
  logic [15:0] record_lag;
  logic [15:0] lag_jump_base;
  logic [15:0] rebase_addend;
  logic        rebase_due;
  logic [17:0] converge_count;
  logic        acq_ready;
  logic        acq_found;
  logic [13:0] acq_lag_quot;
  logic [10:0] acq_lag_rem;

  // ---- d0: fraction advance -----------------------------------------------------
  logic [41:0] increment;
  logic [41:0] frac_sum;
  logic [31:0] theta_sum;

  assign increment = {1'b0, ~rho[31], {8{rho[31]}}, rho};

  always_ff @(posedge clk) begin
    if (slot[0])
      frac_sum <= {2'b00, frac} + increment;
  end

  // The phase advance waits for d2, because the Doppler rate of a boundary
  // reaches f only at d1 of the sample after it.
  always_ff @(posedge clk) begin
    if (slot[2])
      theta_sum <= theta + freq;
  end

  // ---- held delay and anchor ------------------------------------------------------
  // The held delay is the start delay that would give the current position
  // from the latest record, kept modulo 8,192 symbols like the delay buffer.
  // A running carrier only ever starts through the anchor, so the start
  // adder takes the held delay whenever it runs.
  logic [13:0] held_quot;
  logic [10:0] held_rem;
  logic [15:0] held_frac;
  logic        hold_take;
  logic [11:0] hold_rem_diff;
  logic [13:0] hold_quot_diff;
  logic [15:0] hold_frac_next;
  logic        anchor_pending;
  logic        anchor_ready;
  logic        anchor_arm;
  logic [13:0] delay_quot;
  logic [10:0] delay_rem;

  assign delay_quot = running ? held_quot : cfg_delay_quot;
  assign delay_rem  = running ? held_rem : cfg_delay_rem;

  // ---- d1: whole samples, start candidate ------------------------------------------
  logic [10:0] adv_offset;
  logic        adv_wrap;
  logic [14:0] lag_addend;
  logic [11:0] start_rem_raw;
  logic [15:0] start_quot_less;
  logic [31:0] start_base;
  logic [11:0] advance_sum;

  assign advance_sum = {1'b0, offset} + {10'd0, frac_sum[41:40]};

  always_ff @(posedge clk) begin
    if (slot[1]) begin
      adv_wrap   <= past_symbol(advance_sum[11:7]);
      adv_offset <= past_symbol(advance_sum[11:7]) ? 11'(advance_sum - SYMBOL) : advance_sum[10:0];

      // the correlator's lag less 8,192 symbols, plus the wrap of the advance
      lag_addend <= {~acq_lag_quot[13], ~acq_lag_quot[13], acq_lag_quot[12:0]}
                    + 15'(past_symbol(advance_sum[11:7]));

      // the quotient less one, which the carry of the remainder restores
      if (stamp_taken) begin
        start_rem_raw   <= {1'b0, stamp_age[10:0]} - {1'b0, delay_rem};
        start_quot_less <= ~{2'b00, delay_quot};
      end else begin
        start_rem_raw   <= {1'b0, elapsed_rem} - {1'b0, delay_rem};
        start_quot_less <= elapsed_quot + ~{2'b00, delay_quot};
      end

      // every condition of the anchor that holds from d1 to d3
      anchor_ready <= anchor_pending && mode == PASS && fault_active && !rebase_due
                      && (has_record || stamp_taken) && !index_lost && !fe_lost;

      // The base is the symbol of the latest stamp, and a carrier starts
      // only after one has arrived, so the base simply holds it.
      if (stamp_taken)
        start_base <= stamp_symbol;
      if (stamp_valid)
        record_gap <= stamp_symbol[15:0] - symbol[15:0];
    end
  end

  // ---- d2: boundary test and the candidates of the step ------------------------------
  // d3 selects among these and adds only short terms, so that the whole
  // boundary fits one cycle.
  logic [31:0] jump_symbol;
  logic [10:0] jump_offset;
  logic        step_back;
  logic        step_forward;
  logic [39:0] step_frac;
  logic [1:0]  step_mode;
  logic        step_due;
  logic        step_late;
  logic [2:0]  ahead_adv;
  logic [2:0]  ahead_boundary;
  logic        records_back;
  logic [17:0] count_plus;
  logic        fault_edge;

  // The boundary test is made at d1, so that the carrier can latch a
  // register write a cycle before d3. The next symbol is kept as its
  // distance from the playing symbol, next_symbol = symbol + 1 + ahead, and
  // the full number is formed at d0.
  always_ff @(posedge clk) begin
    if (rst) begin
      bnd_hit <= 1'b0;
    end else if (slot[1]) begin
      bnd_hit <= running && ($signed(ahead) < 0 || (ahead == 3'd0 && past_symbol(advance_sum[11:7])));
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      next_symbol <= '0;
    else if (slot[0])
      next_symbol <= symbol + 32'($signed(ahead)) + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (slot[2]) begin
      logic [31:0] jump_base;
      logic [31:0] jump_addend;
      logic        jump_carry;
      logic [41:0] stepped;
      logic [11:0] sum;
      logic [15:0] late;
      logic [15:0] back;
      logic [7:0]  miss;

      // Start from the records, or the correlator move, which adds the lag
      // less 8,192 symbols. Only a carrier that is not running starts and
      // only a running one moves, so both share one adder.
      // A rebase takes the latest record number less the lag and the
      // rounding, plus the sample's own advance.
      sum = {1'b0, adv_offset} + {1'b0, acq_lag_rem};
      if (running && rebase_due) begin
        jump_base   = start_base;
        jump_addend = {{16{rebase_addend[15]}}, rebase_addend};
        jump_carry  = adv_wrap;
        jump_offset <= adv_offset;
      end else if (running && !anchor_ready) begin
        jump_base   = symbol;
        jump_addend = {{17{lag_addend[14]}}, lag_addend};
        jump_carry  = past_symbol(sum[11:7]);
        jump_offset <= past_symbol(sum[11:7]) ? 11'(sum - 12'(SYMBOL)) : sum[10:0];
      end else begin
        jump_base   = start_base;
        jump_addend = {{16{start_quot_less[15]}}, start_quot_less};
        jump_carry  = !start_rem_raw[11];
        jump_offset <= start_rem_raw[11] ? 11'(start_rem_raw + 12'(SYMBOL)) : start_rem_raw[10:0];
      end
      jump_symbol <= jump_base + jump_addend + 32'(jump_carry);

      // pending loop step, whose whole-sample move is applied in d3
      stepped = {2'b00, frac_sum[39:0]} + {{2{pend.dpos[39]}}, pend.dpos};
      step_frac      <= stepped[39:0];
      step_back      <= stepped[41];
      step_forward   <= !stepped[41] && stepped[40];
      ahead_adv      <= ahead - 3'(adv_wrap);
      ahead_boundary <= ahead + 3'd1 - 3'(adv_wrap);
      step_mode      <= pend.mode;
      late           = pend_symbol - next_symbol[15:0];
      step_due       <= pend_valid && late == 0;
      step_late      <= pend_valid && $signed(late) < 0;

      miss          = record_gap[7:0] - record_lag[7:0];
      rebase_addend <= -(record_lag + {{8{miss[7]}}, miss});
      lag_jump_base <= (running && !anchor_ready) ? (stamp_taken && !return_wait ? record_gap : record_lag)
                                                    + symbol[15:0]
                                                  : start_base[15:0];

      back         = next_symbol[15:0] - return_symbol;
      records_back <= !rebase_due && !anchor_pending
                      && (!needs_records || (return_symbol_known && $signed(back) >= 0));
      anchor_arm   <= running && fe_lost && !fe_lost_prev;
      count_plus   <= converge_count + 1'b1;
      fault_edge   <= (index_lost && !index_lost_prev) || (fe_lost && !fe_lost_prev);
    end
  end

  // ---- d3: events, boundary and mode ------------------------------------------------
  // Per sample: events, start, advance, then at a boundary the loop step,
  // the register writes, the mode change and the next build, in that order.
  // Every decision is a flag, and each register takes the first of its
  // sources that applies. A boundary implies a running carrier, so it never
  // meets a start.
  logic       fault_stop;
  logic       start;
  logic       apply;
  logic       drop_late;
  logic       disabled;
  logic [1:0] current;
  logic       enabled;
  logic       reenter;
  logic       lag_move;
  logic       anchor;
  logic       to_cancel;
  logic       count_on;
  logic       timeout;
  logic       to_converge;
  logic       jump;
  logic       trace;
  logic       build;
  logic       clear_pending;
  logic [1:0] mode_next;

  assign fault_stop    = fault_edge && (mode != PASS || running);
  assign start         = !running && cfg_enable && !index_lost && !fe_lost && (has_record || stamp_valid);
  assign apply         = bnd_hit && !fault_edge && step_due;
  assign drop_late     = bnd_hit && !fault_edge && step_late;
  assign disabled      = (bnd_hit && !cfg_enable) || cfg_stop;
  assign enabled       = bnd_hit && cfg_enable;
  assign current       = fault_stop ? PASS : mode;

  // mode change at a boundary
  assign reenter       = enabled && current == PASS && (fault_edge || fault_active)
                         && !index_lost && !fe_lost && records_back;
  assign lag_move      = enabled && current == ACQUIRE && acq_ready && acq_found;
  assign anchor        = enabled && anchor_ready;
  assign to_cancel     = enabled && current == CONVERGE && apply && step_mode == CANCEL;
  assign count_on      = enabled && current == CONVERGE && !(apply && step_mode == CANCEL)
                         && cfg_n_timeout != 0;
  assign timeout       = count_on && {2'b00, count_plus} >= {2'b00, cfg_n_timeout, 2'b00};
  assign to_converge   = enabled && current == CANCEL
                         && ((apply && step_mode == CONVERGE) || !next_built_ok);

  assign jump          = start || lag_move || anchor;
  assign trace         = enabled && !lag_move && !anchor;
  assign clear_pending = fault_stop || disabled || jump;

  always_comb begin
    if (start)
      mode_next = cfg_skip_acq ? CONVERGE : ACQUIRE;
    else if (disabled)
      mode_next = PASS;
    else if (reenter || timeout)
      mode_next = ACQUIRE;
    else if (lag_move || to_converge)
      mode_next = CONVERGE;
    else if (to_cancel)
      mode_next = CANCEL;
    else
      mode_next = current;
  end

  // A build follows every traced boundary that does not end in pass-through.
  assign build = trace && (current != PASS || reenter);

  // x >= 1,152 for a 12-bit x, from its bits 11:7 alone
  function automatic logic past_symbol(input logic [4:0] high);
    return high[4] || (high[3] && high[2:0] != 0);
  endfunction

  function automatic logic [31:0] add_sat32(input logic [31:0] a, input logic [31:0] b);
    logic [32:0] total;
    total = {a[31], a} + {b[31], b};
    if (total[32] != total[31])
      return {total[32], {31{~total[32]}}};
    return total[31:0];
  endfunction

  function automatic logic [31:0] add_sat32c(input logic [31:0] a, input logic [31:0] b, input logic carry);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [33:0] total;   // bit 0 is the guard
    /* verilator lint_on UNUSEDSIGNAL */
    total = {a[31], a, 1'b1} + {b[31], b, carry};
    if (total[33] != total[32])
      return {total[33], {31{~total[33]}}};
    return total[32:1];
  endfunction

  function automatic logic [23:0] add_sat24(input logic [23:0] a, input logic [23:0] b);
    logic [24:0] total;
    total = {a[23], a} + {b[23], b};
    if (total[24] != total[23])
      return {total[24], {23{~total[24]}}};
    return total[23:0];
  endfunction

  // ---- state registers ---------------------------------------------------------------
  // The count is cleared at d0 of the sample after an entry into converge
  // mode, before d2 forms count_plus again, so the delay is never seen. This
  // keeps the buffer's built-symbol test off the enables of the count.
  logic count_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      running        <= 1'b0;
      mode           <= PASS;
      fault_active   <= 1'b0;
      converge_count <= '0;
      count_clear    <= 1'b0;
      restart        <= 1'b0;
      flush          <= 1'b0;
    end else if (slot[3]) begin
      running     <= start || (running && !disabled);
      mode        <= mode_next;
      restart     <= jump;
      flush       <= clear_pending;
      count_clear <= jump || to_converge;

      if (start || disabled || reenter)
        fault_active <= 1'b0;
      else if (fault_edge)
        fault_active <= 1'b1;

      if (count_on)
        converge_count <= count_plus;
    end else if (slot[0] && count_clear) begin
      converge_count <= '0;
      count_clear    <= 1'b0;
    end
  end

  // The symbol moves by -1 to 2 and the loop step of theta is added here.
  // With a step due the entry is the one read at d2, since it is never
  // loaded while occupied.
  logic [2:0]  step_shift;
  logic [10:0] step_offset;
  logic [2:0]  ahead_step;

  always_comb begin
    step_shift  = 3'(adv_wrap);
    step_offset = adv_offset;
    if (step_back) begin
      step_offset = (adv_offset == 0) ? 11'(SYMBOL - 1) : adv_offset - 1'b1;
      if (adv_offset == 0)
        step_shift = step_shift - 3'd1;
    end else if (step_forward) begin
      step_offset = (adv_offset == 11'(SYMBOL - 1)) ? 11'd0 : adv_offset + 1'b1;
      if (adv_offset == 11'(SYMBOL - 1))
        step_shift = step_shift + 3'd1;
    end
    ahead_step = ahead + 3'd1 - step_shift;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      symbol <= '0;
      offset <= '0;
      ahead  <= 3'b111;
    end else if (slot[3]) begin
      if (jump) begin
        symbol <= jump_symbol;
        offset <= jump_offset;
        ahead  <= 3'd0;
      end else if (apply || running) begin
        symbol <= rebase_due ? jump_symbol : symbol + 32'($signed(apply ? step_shift : 3'(adv_wrap)));
        offset <= apply ? step_offset : adv_offset;
        ahead  <= apply ? ahead_step : bnd_hit ? ahead_boundary : ahead_adv;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (slot[3] && jump))
      theta <= '0;
    else if (slot[3] && running)
      theta <= theta_sum + (apply ? pend.dtheta : 32'd0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frac <= '0;
      rho  <= '0;
    end else if (slot[3]) begin
      if (start)
        frac <= {cfg_delay_frac, 24'd0};
      else if (anchor)
        frac <= {held_frac, 24'd0};
      else if (apply)
        frac <= step_frac;
      else if (running)
        frac <= frac_sum[39:0];

      if (start || timeout)
        rho <= cfg_rho_init;
      else if (apply)
        rho <= add_sat32(rho, pend.drho);
    end
  end

  // ---- frequency and Doppler rate -----------------------------------------------------
  // f is freq and its 16 fraction bits, and the NCO takes freq alone. At a
  // boundary d3 takes the rate step and the frequency step, and rnd(nu, 8)
  // is added to f at d1 of the next sample. rate_on counts as it stood
  // before the writes of the boundary, which the carrier latches at d2, so
  // its copy from the sample before is used.
  localparam logic [32:0] F_LIMIT = 33'd1073742;

  logic [15:0] freq_frac;
  logic        rate_on_before;
  logic        rate_due;
  logic        rate_load;
  logic        limit_beyond;
  logic        limit_edge;

  // rnd(nu, 8) enters the fraction as nu >> 8 with bit 7 as the carry, and
  // the sign of nu stands for that of the rounded rate. A negative nu that
  // rounds to zero gives a carry that leaves f as it was.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] rate_low;   // bit 0 is the guard
  /* verilator lint_on UNUSEDSIGNAL */
  logic        rate_carry;
  logic        rate_clamp;

  assign rate_low   = {1'b0, freq_frac, rate[7]} + {1'b0, rate[23:8], rate[7]};
  assign rate_carry = rate_low[17];
  assign rate_clamp = limit_edge && (rate[23] ^ rate_carry);

  // One saturating adder takes the frequency step at d3 and the carry of the
  // rate into the integer part at d1, where it never overflows.
  logic [31:0] freq_sum;

  assign freq_sum = add_sat32c(freq, slot[3] ? 32'($signed(pend.df)) : {32{rate[23]}}, !slot[3] && rate_carry);

  // A start or a timeout loads the integer part of f at d3, and nu and the
  // fraction at d0 of the next sample, where they also replace the rate's
  // step of that boundary. This keeps the timeout test off their enables.
  always_ff @(posedge clk) begin
    if (rst) begin
      freq           <= '0;
      freq_frac      <= '0;
      rate           <= '0;
      rate_on_before <= 1'b0;
      rate_due       <= 1'b0;
      rate_load      <= 1'b0;
    end else if (slot[3]) begin
      rate_on_before <= cfg_rate_on;
      rate_due       <= bnd_hit && rate_on_before;
      rate_load      <= start || timeout;
      if (start || timeout)
        freq <= cfg_freq_init;
      else if (apply)
        freq <= freq_sum;
      if (apply && rate_on_before)
        rate <= add_sat24(rate, pend.dnu);
    end else if (slot[0] && rate_load) begin
      freq_frac <= '0;
      rate      <= {cfg_rate_init, 8'd0};
    end else if (slot[1] && rate_due && !rate_load && !limit_beyond) begin
      // The rate never takes f past +-F_LIMIT 2^16 and never pulls back a
      // frequency that the loop has placed beyond it. From the edge below
      // +F_LIMIT a carry takes the integer part to the limit and the
      // fraction is cleared. From the edge above -F_LIMIT a step without a
      // carry would leave the limit, so only the fraction is cleared.
      if (!(rate_clamp && rate[23]))
        freq <= freq_sum;
      freq_frac <= rate_clamp ? 16'd0 : rate_low[16:1];
    end
  end

  // The integer part of f against the limit on the side of nu's sign, from
  // d3's values. The edge is one step below +F_LIMIT, or the step above
  // -F_LIMIT, and beyond it f is not moved. f at exactly -F_LIMIT counts as
  // on the edge, where the clamp gives the same f.
  always_ff @(posedge clk) begin
    if (slot[0]) begin
      logic [32:0] distance;
      distance     = {freq[31], freq} + (rate[23] ? F_LIMIT : 33'd1 - F_LIMIT);
      limit_edge   <= distance == '0;
      limit_beyond <= rate[23] ? distance[32] : !distance[32] && distance != '0;
    end
  end

  // ---- interface pulses ----------------------------------------------------------------
  // A build is only requested at a boundary, so its symbol follows the
  // boundary's own.
  assign build_symbol = bnd_symbol + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      bnd_valid       <= 1'b0;
      bnd_symbol      <= '0;
      build_req       <= 1'b0;
      build_unit_gain <= 1'b0;
      converge_entry  <= 1'b0;
      acquire_entry   <= 1'b0;
      reacquire_entry <= 1'b0;
      start_entry     <= 1'b0;
    end else begin
      bnd_valid       <= slot[3] && trace;
      build_req       <= slot[3] && build;
      converge_entry  <= slot[3] && ((start && cfg_skip_acq) || lag_move);
      acquire_entry   <= slot[3] && ((start && !cfg_skip_acq) || reenter || timeout);
      reacquire_entry <= slot[3] && reenter;
      start_entry     <= slot[3] && start && !cfg_skip_acq;
      if (slot[3] && bnd_hit)
        bnd_symbol <= next_symbol;
      if (slot[3] && build)
        build_unit_gain <= reenter || timeout || current == ACQUIRE;
    end
  end

  // ---- record stamps and fault edges ------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      has_record          <= 1'b0;
      elapsed_quot        <= '0;
      elapsed_rem         <= '0;
      index_lost_prev     <= 1'b0;
      fe_lost_prev        <= 1'b0;
      return_seen         <= 1'b0;
      return_sample       <= '0;
      return_symbol_known <= 1'b0;
      return_symbol       <= '0;
      stamp_range         <= 1'b0;
    end else if (slot[3]) begin
      index_lost_prev <= index_lost;
      fe_lost_prev    <= fe_lost;
      stamp_range     <= stamp_valid && !stamp_fits;

      // elapsed samples since the latest stamp, for the next sample
      if (stamp_taken) begin
        has_record  <= 1'b1;
        if (stamp_age[10:0] == 11'(SYMBOL - 1)) begin
          elapsed_rem  <= '0;
          elapsed_quot <= 16'd1;
        end else begin
          elapsed_rem  <= stamp_age[10:0] + 1'b1;
          elapsed_quot <= '0;
        end
      end else if (elapsed_rem == 11'(SYMBOL - 1)) begin
        elapsed_rem  <= '0;
        elapsed_quot <= (elapsed_quot == 16'h7FFF) ? elapsed_quot : elapsed_quot + 1'b1;
      end else begin
        elapsed_rem <= elapsed_rem + 1'b1;
      end

      // index bus return: only records stamped after it restart the carrier
      if (index_lost && !index_lost_prev) begin
        return_seen         <= 1'b0;
        return_symbol_known <= 1'b0;
      end else if (!index_lost && index_lost_prev) begin
        return_seen   <= 1'b1;
        return_sample <= lead_sample;
      end
      if (return_first) begin
        return_symbol_known <= 1'b1;
        return_symbol       <= stamp_symbol[15:0];
      end

      // a carrier that is not running at the return starts from its records
      if (index_lost && !index_lost_prev)
        has_record <= 1'b0;
    end
  end

  // A record taken at the return itself counts as after it, since a return
  // is applied ahead of the records of its sample.
  assign return_wait  = (return_seen || (!index_lost && index_lost_prev)) && !return_symbol_known;
  assign return_after = stamp_sample - (return_seen ? return_sample : lead_sample);
  assign return_first = stamp_taken && return_wait && !return_after[15];

  // A jump sets the lag at d0 of the next sample, which keeps it off the
  // d3 decision. The base already holds a record stamped in the same sample.
  always_ff @(posedge clk) begin
    if (rst) begin
      record_lag <= '0;
      rebase_due <= 1'b0;
    end else begin
      if (slot[0] && restart)
        record_lag <= lag_jump_base - jump_symbol[15:0];
      else if (slot[3] && stamp_taken && running && !return_wait)
        record_lag <= record_gap;
      if (slot[3])
        rebase_due <= return_first && running;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      needs_records <= 1'b0;
    else if (slot[3] && index_lost && !index_lost_prev)
      needs_records <= 1'b1;
    else if (slot[0] && (converge_entry || acquire_entry))
      needs_records <= 1'b0;
  end

  // ---- anchor pending and held delay ---------------------------------------------------
  // A carrier running at a front-end loss is anchored again on the records
  // before it re-enters acquire mode, because its position ran on the local
  // clock through the outage.
  always_ff @(posedge clk) begin
    if (rst)
      anchor_pending <= 1'b0;
    else if (slot[3] && (start || disabled || anchor))
      anchor_pending <= 1'b0;
    else if (slot[3] && anchor_arm)
      anchor_pending <= 1'b1;
  end

  // The held delay follows the position of the sample before, read at d0
  // and d1 while the position, the elapsed count and the base still hold
  // it. The levels of that sample are the copies taken at its d3. An anchor
  // reads the held delay only after a sample that did not update it.
  always_ff @(posedge clk) begin
    if (slot[0]) begin
      hold_take      <= running && !fe_lost_prev && !index_lost_prev && !anchor_pending && !rebase_due
                        && !(return_seen && !return_symbol_known);
      hold_rem_diff  <= {1'b0, elapsed_rem} - {1'b0, offset} - 12'd1;
      hold_quot_diff <= start_base[13:0] + elapsed_quot[13:0] - symbol[13:0];
      hold_frac_next <= frac[39:24];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_quot <= '0;
      held_rem  <= '0;
      held_frac <= '0;
    end else if (slot[1] && hold_take) begin
      held_quot <= {1'b0, 13'(hold_quot_diff - 14'(hold_rem_diff[11]))};
      held_rem  <= hold_rem_diff[11] ? 11'(hold_rem_diff + 12'(SYMBOL)) : hold_rem_diff[10:0];
      held_frac <= hold_frac_next;
    end
  end

  // ---- correlator result and entries --------------------------------------------------
  // These follow the entries registered at d3 and are updated at d0, which
  // keeps them off the d3 decision.
  always_ff @(posedge clk) begin
    if (rst) begin
      acq_ready    <= 1'b0;
      acq_found    <= 1'b0;
      acq_lag_quot <= '0;
      acq_lag_rem  <= '0;
    end else if (slot[0]) begin
      if (mode != ACQUIRE || converge_entry || acquire_entry) begin
        acq_ready <= 1'b0;
      end else if (acq_valid) begin
        acq_ready    <= 1'b1;
        acq_found    <= acq_detected;
        acq_lag_quot <= acq_quot;
        acq_lag_rem  <= acq_rem;
      end
    end
  end

  // ---- windows that may send an update --------------------------------------------------
  // An update is taken only for a window whose descriptor was usable,
  // whatever the tracker sends for the others. A flush forgets the windows
  // before it, so their late updates are dropped as their steps were.
  // The symbols sit in a LUT RAM, and only the flags are cleared.
  //
  // The descriptor of a window leaves about six samples after its last lead
  // sample, so a window that ended just before a flush is described after
  // it. Descriptors are therefore taken as unusable for seven strobes after
  // a flush. No window that opens after the flush can end that soon.
  (* ram_style = "distributed" *) logic [15:0] usable_symbol [0:3];
  logic        usable_flag [4];
  logic [2:0]  flush_shadow;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 4; i++)
        usable_flag[i] <= 1'b0;
      flush_shadow <= '0;
    end else if (slot[3] && clear_pending) begin
      for (int i = 0; i < 4; i++)
        usable_flag[i] <= 1'b0;
      flush_shadow <= 3'd7;
    end else begin
      if (desc_valid)
        usable_flag[desc_symbol[1:0]] <= desc_usable && flush_shadow == 0;
      if (slot[0] && flush_shadow != 0)
        flush_shadow <= flush_shadow - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_valid && !rst && !(slot[3] && clear_pending))
      usable_symbol[desc_symbol[1:0]] <= desc_symbol[15:0];
  end

  // ---- update intake ---------------------------------------------------------------------
  // An update is registered, checked and then moved into the candidate and
  // the entry, each step from registered flags only, which keeps the
  // tracker's outputs and the d3 decision off the wide enables. It waits as
  // the candidate while the entry is still occupied. The three stages keep
  // their steps in a four-slot LUT RAM and a move passes only the slot and
  // the symbol. An update is written to the hold slot, which never equals
  // the slot of a waiting candidate or of the entry.
  (* ram_style = "distributed" *) update_t update_store [0:3];
  logic [1:0]  hold_slot;
  logic [1:0]  hold_slot_free;
  logic [1:0]  cand_slot;
  logic [1:0]  pend_slot;
  logic [1:0]  store_slot;
  logic        hold_valid;
  logic [15:0] hold_symbol;
  logic [15:0] cand_symbol;
  logic        check_valid;
  logic        check_wanted;
  logic        check_late;
  logic        cand_valid;
  logic [15:0] hold_window;
  logic [15:0] hold_age;
  logic        entry_clear;
  logic        entry_done;
  logic        cand_load;
  logic        entry_load;

  assign hold_window = hold_symbol - 16'd2;
  assign hold_age    = hold_symbol - (symbol[15:0] + 16'($signed(ahead)) + 1'b1);
  assign entry_clear = slot[3] && clear_pending;
  assign entry_done  = slot[3] && (apply || drop_late);
  assign cand_load   = check_valid && check_wanted && !check_late && !cand_valid;
  assign entry_load  = cand_valid && !pend_valid && !slot[3];

  // the first slot that is neither the hold nor the entry slot
  always_comb begin
    hold_slot_free = 2'd0;
    for (int i = 3; i >= 0; i--)
      if (2'(i) != hold_slot && 2'(i) != pend_slot)
        hold_slot_free = 2'(i);
  end

  assign store_slot = cand_load ? hold_slot_free : hold_slot;
  assign pend       = update_store[pend_slot];

  always_ff @(posedge clk) begin
    if (upd_valid) begin
      update_store[store_slot] <= {upd_mode, upd_dtheta, upd_df[21:0], upd_dpos[39:0], upd_drho, upd_dnu};
      hold_symbol              <= upd_symbol[15:0];
    end
    if (cand_load)
      cand_symbol <= hold_symbol;
    if (entry_load)
      pend_symbol <= cand_symbol;
    if (hold_valid) begin
      check_wanted <= usable_flag[hold_window[1:0]] && usable_symbol[hold_window[1:0]] == hold_window;
      check_late   <= $signed(hold_age) < 0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_slot <= 2'd0;
      cand_slot <= 2'd1;
      pend_slot <= 2'd2;
    end else begin
      if (cand_load) begin
        cand_slot <= hold_slot;
        hold_slot <= hold_slot_free;
      end
      if (entry_load)
        pend_slot <= cand_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid  <= 1'b0;
      check_valid <= 1'b0;
      cand_valid  <= 1'b0;
      pend_valid  <= 1'b0;
      upd_late    <= 1'b0;
      upd_overrun <= 1'b0;
    end else begin
      upd_late    <= (check_valid && check_wanted && check_late) || (entry_done && drop_late);
      upd_overrun <= check_valid && check_wanted && !check_late && cand_valid;
      hold_valid  <= upd_valid && !entry_clear;
      check_valid <= hold_valid && !entry_clear;
      if (entry_clear) begin
        cand_valid <= 1'b0;
        pend_valid <= 1'b0;
      end else begin
        if (cand_load)
          cand_valid <= 1'b1;
        else if (entry_load)
          cand_valid <= 1'b0;
        if (entry_done)
          pend_valid <= 1'b0;
        else if (entry_load)
          pend_valid <= 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst && slot[3] && bnd_hit && step_due && mode == ACQUIRE && acq_ready && acq_found)
      $error("replica_position: loop step and correlator move at one boundary");
    if (!rst && upd_late && mode != PASS)
      $error("replica_position: loop update for a boundary already passed");
    if (!rst && upd_overrun)
      $error("replica_position: second loop update before the first was applied");
    if (!rst && stamp_range)
      $error("replica_position: record stamp older than one symbol on arrival");
  end
`endif

endmodule
