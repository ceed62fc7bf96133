// ============================================================================
// gy_corr.sv : shared sign-bit acquisition correlator
// ============================================================================
module gy_corr #(
  // samples between the pulse to the owner and the boundary it acts on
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

  localparam logic [1:0]  PASS       = 2'd0;
  localparam logic [1:0]  ACQUIRE    = 2'd1;
  localparam logic [31:0] RATE_RESET = 32'h0004_87A4;
  localparam logic [11:0] LAST_STEP  = 12'd4095;

  // ============================================================================
  // Sample step
  // ============================================================================
  // The carriers' status in a strobe cycle belongs to lead sample m + 4 and
  // their taps to receive sample m - 1, with m the strobe's sample index. The
  // step acts on both in the cycle after the strobe.
  logic            step;
  logic [3:0][1:0] step_mode;
  logic [3:0]      step_bnd;
  logic [3:0]      step_built;
  logic [3:0]      step_entry;
  logic [3:0]      step_reentry;
  logic [3:0]      step_start;
  logic [1:0]      step_rx;
  logic [1:0]      step_ref;
  logic [1:0]      owner_step;
  logic            step_rise;
  logic            step_fall;
  logic            index_prev;
  logic            frontend_prev;

  always_ff @(posedge clk) begin
    if (rst) begin
      step          <= 1'b0;
      step_bnd      <= '0;
      step_entry    <= '0;
      step_reentry  <= '0;
      step_start    <= '0;
      step_mode     <= '0;
      step_rise     <= 1'b0;
      step_fall     <= 1'b0;
      index_prev    <= 1'b0;
      frontend_prev <= 1'b0;
    end else begin
      step <= sample_strobe;
      if (sample_strobe) begin
        step_bnd      <= bnd_valid;
        step_entry    <= acquire_entry;
        step_reentry  <= acquire_entry & reacquire_entry;
        step_start    <= acquire_entry & start_entry;
        step_mode     <= car_mode;
        step_rise     <= (fault_index && !index_prev) || (fault_frontend && !frontend_prev);
        step_fall     <= (!fault_index && index_prev) || (!fault_frontend && frontend_prev);
        index_prev    <= fault_index;
        frontend_prev <= fault_frontend;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sample_strobe) begin
      step_built <= bnd_built;
      step_rx    <= rx_sign[owner_step];
      step_ref   <= ref_sign[owner_step];
    end
  end

  // ============================================================================
  // Outage and search bound
  // ============================================================================
  // A carrier's outage runs from the first loss while it was running to the
  // last return, counted in sample slots. The start is kept while the carrier
  // stays in pass-through, so a second loss before its restart extends it.
  // A start from the records spans from the origin of its CAR_DELAY to the
  // start sample instead, and a timeout spans nothing.
  logic [47:0]      slot_count;
  logic [47:0]      last_return;
  logic [3:0]       held;
  logic [3:0][47:0] fault_from;
  logic [3:0][47:0] set_slot;
  logic [3:0][31:0] set_age;
  logic [3:0][47:0] start_slot;
  logic [3:0]       start_span;
  logic [3:0]       set_take;
  logic [3:0]       bound_pending;
  logic [3:0][22:0] bound;
  logic             bound_active;
  logic [1:0]       bound_carrier;
  logic             bound_start;
  logic             bound_done;
  logic [22:0]      bound_result;
  logic [1:0]       bound_next;
  logic [5:0]       bound_bit;
  logic             bound_end_bit;
  logic             bound_begin_bit;
  logic             bound_extra_bit;

  always_ff @(posedge clk) begin
    if (rst)
      slot_count <= '0;
    else if (sample_strobe)
      slot_count <= slot_count + 1'b1;
  end

  // ---- origin of CAR_DELAY -----------------------------------------------------
  // A set applied at sample s with age A gives its carrier the origin
  // s - 2^16 A. The slot count equals the sample index, and a set applied
  // at s is taken here in the cycle after its pulse, where the count is
  // s - 4. A start at n reaches the step where the count is n - 3, so its
  // span n less the origin is the step's count + ~(set's count) + 2^16 A.
  // Only the count and the age are kept, and the bound unit adds them. The
  // reset values give the origin 0.
  always_ff @(posedge clk) begin
    if (rst) begin
      set_take <= '0;
      set_slot <= {4{48'hFFFF_FFFF_FFFC}};
      set_age  <= '0;
    end else begin
      set_take <= set_applied;
      for (int c = 0; c < 4; c++)
        if (set_take[c]) begin
          set_slot[c] <= slot_count;
          set_age[c]  <= set_delay_age[c];
        end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held        <= '0;
      last_return <= '0;
    end else if (step) begin
      for (int c = 0; c < 4; c++) begin
        if (step_rise && !(held[c] && step_mode[c] == PASS)) begin
          held[c]       <= 1'b1;
          fault_from[c] <= slot_count;
        end else begin
          held[c] <= held[c] && step_mode[c] == PASS;
        end
        if (step_start[c])
          start_slot[c] <= slot_count;
      end
      if (step_fall)
        last_return <= slot_count;
    end
  end

  always_comb begin
    bound_next = 2'd0;
    for (int c = 3; c >= 0; c--)
      if (bound_pending[c])
        bound_next = 2'(c);
  end

  assign bound_start = !bound_active && bound_pending != 0;

  // Each operand's bit is selected per carrier before the carrier, so no
  // whole word is multiplexed.
  logic [3:0] start_bits, set_bits, fault_bits, age_bits;

  for (genvar c = 0; c < 4; c++) begin : g_bound_bits
    logic [47:0] start_word, set_word, fault_word;
    logic [31:0] age_word;

    assign start_word    = start_slot[c];
    assign set_word      = set_slot[c];
    assign fault_word    = fault_from[c];
    assign age_word      = set_age[c];
    assign start_bits[c] = start_word[bound_bit];
    assign set_bits[c]   = set_word[bound_bit];
    assign fault_bits[c] = fault_word[bound_bit];
    assign age_bits[c]   = bound_bit >= 6'd16 && age_word[5'(bound_bit - 6'd16)];
  end

  always_ff @(posedge clk) begin
    bound_end_bit   <= start_span[bound_carrier] ? start_bits[bound_carrier] : last_return[bound_bit];
    bound_begin_bit <= start_span[bound_carrier] ? set_bits[bound_carrier] : fault_bits[bound_carrier];
    bound_extra_bit <= start_span[bound_carrier] && age_bits[bound_carrier];
  end

  gy_corr_bound bound_unit (
    .clk        (clk),
    .rst        (rst),
    .start      (bound_start),
    .carry_in   (!start_span[bound_next]),
    .end_bit    (bound_end_bit),
    .begin_bit  (bound_begin_bit),
    .extra_bit  (bound_extra_bit),
    .rate       (rate_value),
    .index      (bound_bit),
    .done       (bound_done),
    .bound      (bound_result)
  );

  // B is kept without the lag window's reach of 511, which the search adds.
  always_ff @(posedge clk) begin
    if (rst) begin
      bound_pending <= '0;
      bound_active  <= 1'b0;
      bound_carrier <= '0;
      bound         <= '0;
      start_span    <= '0;
    end else begin
      if (bound_start) begin
        bound_active  <= 1'b1;
        bound_carrier <= bound_next;
      end
      if (bound_done) begin
        bound_active                 <= 1'b0;
        bound_pending[bound_carrier] <= 1'b0;
        bound[bound_carrier]         <= bound_result;
      end
      if (step) begin
        for (int c = 0; c < 4; c++) begin
          if (step_entry[c])
            bound[c] <= '0;
          if (step_reentry[c] || step_start[c]) begin
            bound_pending[c] <= 1'b1;
            start_span[c]    <= step_start[c];
          end
        end
      end
    end
  end

  // The rate is copied only while no bound is owed, so that every entry uses
  // the rate in force at its own sample, and the copy is stamped with the
  // first lead sample that sees it.
  always_ff @(posedge clk) begin
    if (rst) begin
      rate_value  <= RATE_RESET;
      rate_taken  <= 1'b0;
      rate_sample <= '0;
    end else begin
      rate_taken <= 1'b0;
      if (sample_strobe && reacq_rate != rate_value && bound_pending == 0
          && !bound_active && (acquire_entry & (reacquire_entry | start_entry)) == 0) begin
        rate_value  <= reacq_rate;
        rate_taken  <= 1'b1;
        rate_sample <= sample_index + 32'd5;
      end
    end
  end

  // ============================================================================
  // Grant and search steps
  // ============================================================================
  logic [3:0]       request;
  logic [3:0]       request_next;
  logic [1:0]       next_first;
  logic             waiting;
  logic             capturing;
  logic             delivered;
  logic [3:0][11:0] search_step;
  logic [3:0]       search_back;
  logic [23:0]      elapsed;
  logic             owner_acquire;
  logic             due_reached;
  logic             take;
  logic             release_owner;
  logic             capture_start;
  logic             grant_found;
  logic [1:0]       grant;
  logic [1:0]       grant_first;
  logic             engine_done;

  assign owner_acquire = step_mode[owner] == ACQUIRE;
  assign take          = owner_valid && delivered && step_bnd[owner] && owner_acquire && due_reached;
  assign release_owner = owner_valid && (!owner_acquire || take);
  assign capture_start = owner_valid && waiting && step_bnd[owner] && step_built[owner] && owner_acquire;

  always_comb begin
    for (int c = 0; c < 4; c++)
      request_next[c] = (request[c] || step_entry[c] || (take && owner == 2'(c))) && step_mode[c] == ACQUIRE;
  end

  // round robin from the carrier after the last owner
  assign grant_first = release_owner ? owner + 1'b1 : next_first;

  always_comb begin
    grant_found = 1'b0;
    grant       = grant_first;
    for (int k = 3; k >= 0; k--)
      if (request_next[grant_first + 2'(k)]) begin
        grant_found = 1'b1;
        grant       = grant_first + 2'(k);
      end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      owner_valid <= 1'b0;
      owner       <= '0;
      next_first  <= '0;
      request     <= '0;
      waiting     <= 1'b0;
    end else if (step) begin
      request <= request_next;
      if (capture_start)
        waiting <= 1'b0;
      if (!owner_valid || release_owner) begin
        if (release_owner)
          next_first <= owner + 1'b1;
        owner_valid <= grant_found;
        waiting     <= grant_found;
        if (grant_found) begin
          owner            <= grant;
          request[grant]   <= 1'b0;
        end
      end
    end
  end

  // A second owner register for the sign select and the step values, kept
  // apart from the one at the port so that each sits beside its own loads.
  (* keep *) always_ff @(posedge clk)
    if (rst)
      owner_step <= '0;
    else if (step && (!owner_valid || release_owner) && grant_found)
      owner_step <= grant;

  // Offsets 0, +1,024, -1,024, +2,048, ... kept as a step count and a sign.
  // Step k is taken while 1,024 k - 512 <= 511 + bound.
  // The owner's next step is prepared between steps, because neither the
  // owner nor its step or bound changes outside a step cycle while it owns.
  logic [11:0] next_step;
  logic        next_back;

  always_ff @(posedge clk) begin
    logic [12:0] further;
    further = {1'b0, search_step[owner_step]} + 1'b1;
    if (search_step[owner_step] == 0 || search_back[owner_step]) begin
      next_back <= 1'b0;
      if (further <= 13'(LAST_STEP) && {1'b0, further, 10'd0} <= {1'b0, bound[owner_step]} + 24'd1023)
        next_step <= further[11:0];
      else
        next_step <= '0;
    end else begin
      next_back <= 1'b1;
      next_step <= search_step[owner_step];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      search_step <= '0;
      search_back <= '0;
    end else if (step) begin
      for (int c = 0; c < 4; c++)
        if (step_entry[c]) begin
          search_step[c] <= '0;
          search_back[c] <= 1'b0;
        end
      if (take) begin
        search_step[owner] <= next_step;
        search_back[owner] <= next_back;
      end
    end
  end

  // ============================================================================
  // Capture
  // ============================================================================
  // With O = +-1,024 k the windows start at n_r = n_c + max(0, O + 511) and
  // n_x = n_r - O - 511, the capture ends at e = max(n_r + 2,048,
  // n_x + 3,072) and the result is due at D = e + 16,384. Everything is
  // counted from n_c as elapsed = L - n_c, and the taps of receive sample
  // L - 5 arrive with the status of L. Each count below is k, or k plus a
  // small number, over a constant of fewer than ten bits.
  logic [11:0] cap_step;
  logic        cap_back;
  logic [12:0] step_less;
  logic [12:0] step_more;
  logic [12:0] step_due;
  logic [23:0] ref_first;
  logic [23:0] rx_first;
  logic [23:0] capture_last;
  logic [23:0] due_at;
  logic [23:0] ref_first_step;
  logic [23:0] rx_first_step;
  logic [23:0] capture_last_step;
  logic [23:0] due_at_step;
  logic [23:0] pulse_at;
  logic        pulse_due;
  logic [23:0] ref_offset;
  logic [23:0] rx_offset;
  logic        ref_in;
  logic        rx_in;
  logic [13:0] ref_word;
  logic [13:0] rx_word;
  logic        ref_write;
  logic        rx_write;
  logic [7:0]  ref_write_address;
  logic [8:0]  rx_write_address;
  logic [15:0] ref_write_data;
  logic [15:0] rx_write_data;
  logic        capture_end;

  assign cap_step  = search_step[owner_step];
  assign cap_back  = search_back[owner_step];
  assign step_less = {1'b0, cap_step} - 13'd1;
  assign step_more = {1'b0, cap_step} + 13'd2;
  assign step_due  = {1'b0, cap_step} + 13'd18;

  always_comb begin
    if (cap_step == 0) begin
      ref_first_step    = 24'd516;
      rx_first_step     = 24'd5;
      capture_last_step = 24'd3076;
      due_at_step       = 24'd19456;
    end else if (!cap_back) begin
      ref_first_step    = {2'b00, cap_step, 10'd516};
      rx_first_step     = 24'd5;
      capture_last_step = {1'b0, step_more, 10'd515};
      due_at_step       = {1'b0, step_due, 10'd511};
    end else begin
      ref_first_step    = 24'd5;
      rx_first_step     = {1'b0, step_less, 10'd518};
      capture_last_step = {1'b0, step_more, 10'd517};
      due_at_step       = {1'b0, step_due, 10'd513};
    end
  end

  // Step values held a cycle ahead of the step that takes them. The owner
  // and its step change only in step cycles, four cycles apart, so the held
  // values are those of the step cycle itself.
  logic [23:0] ref_first_held;
  logic [23:0] rx_first_held;
  logic [23:0] capture_last_held;
  logic [23:0] due_at_held;
  logic [23:0] pulse_at_held;
  logic [22:0] offset_held;

  always_ff @(posedge clk) begin
    ref_first_held    <= ref_first_step;
    rx_first_held     <= rx_first_step;
    capture_last_held <= capture_last_step;
    due_at_held       <= due_at_step;
    pulse_at_held     <= due_at_step - 24'(RESULT_LEAD - 4);
    offset_held       <= cap_back ? -{1'b0, cap_step, 10'd0} : {1'b0, cap_step, 10'd0};
  end

  always_ff @(posedge clk) begin
    if (step) begin
      elapsed <= capture_start ? 24'd1 : elapsed + 1'b1;
      if (capture_start) begin
        ref_first     <= ref_first_held;
        rx_first      <= rx_first_held;
        capture_last  <= capture_last_held;
        due_at        <= due_at_held;
        pulse_at      <= pulse_at_held;
        result_offset <= offset_held;
      end
    end
  end

  // The count moves only in a step cycle, so every comparison with it is
  // registered in the cycle after and ready three cycles before the next.
  always_ff @(posedge clk) begin
    ref_offset  <= elapsed - ref_first;
    rx_offset   <= elapsed - rx_first;
    capture_end <= elapsed == capture_last;
    pulse_due   <= elapsed == pulse_at;
    due_reached <= elapsed >= due_at;
  end

  assign ref_in = ref_offset[23:11] == 0;
  assign rx_in  = rx_offset[23:12] == 0 && rx_offset[11:10] != 2'b11;

  // Eight signs make one word, sample 0 in the low bits
  always_ff @(posedge clk) begin
    if (rst) begin
      ref_write <= 1'b0;
      rx_write  <= 1'b0;
    end else begin
      ref_write <= step && capturing && ref_in && ref_offset[2:0] == 3'd7;
      rx_write  <= step && capturing && rx_in && rx_offset[2:0] == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    if (step && capturing && ref_in) begin
      ref_word          <= {step_ref, ref_word[13:2]};
      ref_write_data    <= {step_ref, ref_word};
      ref_write_address <= ref_offset[10:3];
    end
    if (step && capturing && rx_in) begin
      rx_word          <= {step_rx, rx_word[13:2]};
      rx_write_data    <= {step_rx, rx_word};
      rx_write_address <= rx_offset[11:3];
    end
  end

  (* ram_style = "block" *) logic [15:0] ref_ram [0:255];
  (* ram_style = "block" *) logic [15:0] rx_ram [0:383];
  logic [7:0]  ref_read_address;
  logic [8:0]  rx_read_address;
  logic [15:0] ref_read;
  logic [15:0] rx_read;

  always_ff @(posedge clk) begin
    if (ref_write)
      ref_ram[ref_write_address] <= ref_write_data;
    ref_read <= ref_ram[ref_read_address];
  end

  always_ff @(posedge clk) begin
    if (rx_write)
      rx_ram[rx_write_address] <= rx_write_data;
    rx_read <= rx_ram[rx_read_address];
  end

  // ============================================================================
  // Engine
  // ============================================================================
  // A pass takes eight lags i = 8 p + j over all 2,048 reference samples,
  // eight a cycle. Lag j of sample u reads x[u + 1,023 - i], so the 16
  // receive signs of words 127 - p + q and 128 - p + q cover the eight
  // samples of cycle q for all eight lags. The first word of a pass only
  // fills the window.
  logic        engine_run;
  logic        engine_busy;
  logic        engine_start;
  logic [6:0]  pass;
  logic [8:0]  count;
  logic [7:0]  cycle;

  assign engine_start = step && capturing && capture_end;
  assign cycle        = 8'(count - 9'd1);

  always_ff @(posedge clk) begin
    if (rst || (step && release_owner)) begin
      engine_run <= 1'b0;
      pass       <= '0;
      count      <= '0;
    end else if (engine_start) begin
      engine_run <= 1'b1;
      pass       <= '0;
      count      <= '0;
    end else if (engine_run) begin
      if (count == 9'd256) begin
        count <= '0;
        pass  <= pass + 1'b1;
        if (pass == 7'd127)
          engine_run <= 1'b0;
      end else begin
        count <= count + 1'b1;
      end
    end
  end

  assign rx_read_address  = {2'b00, 7'd127 - pass} + count;
  assign ref_read_address = cycle;

  // ---- pipeline tags --------------------------------------------------------
  logic [2:0] tag_valid;
  logic [2:0] tag_last;
  logic [1:0] tag_segment [3];
  logic [6:0] tag_pass [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
      tag_last  <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], engine_run && count != 0};
      tag_last  <= {tag_last[1:0], cycle[5:0] == 6'd63};
    end
    tag_segment[0] <= cycle[7:6];
    tag_pass[0]    <= pass;
    for (int s = 1; s < 3; s++) begin
      tag_segment[s] <= tag_segment[s - 1];
      tag_pass[s]    <= tag_pass[s - 1];
    end
  end

  // ---- window and counts ----------------------------------------------------
  // With a = x.re, b = x.im, c = ref.re and d = ref.im as +-1, the product
  // x conj(ref) is (ac + bd, bc - ad). Each segment keeps the matches
  // P = #(a = c) + #(b = d) and Q = #(b = c) + #(a != d), both 0 to 1,024,
  // so that re = 2 P - 1,024 and im = 2 Q - 1,024.
  logic [31:0] window;
  logic [15:0] reference;
  logic [4:0]  match_p [8];
  logic [4:0]  match_q [8];
  logic [10:0] sum_p [8];
  logic [10:0] sum_q [8];
  logic [10:0] held_p [8];
  logic [10:0] held_q [8];

  always_ff @(posedge clk) begin
    window    <= {rx_read, window[31:16]};
    reference <= ref_read;
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      logic [4:0] p;
      logic [4:0] q;
      p = '0;
      q = '0;
      for (int t = 0; t < 8; t++) begin
        logic [1:0] x;
        logic [1:0] r;
        x = window[2 * (t + 7 - j) +: 2];
        r = reference[2 * t +: 2];
        p = p + 5'(x[1] == r[1]) + 5'(x[0] == r[0]);
        q = q + 5'(x[0] == r[1]) + 5'(x[1] != r[0]);
      end
      match_p[j] <= p;
      match_q[j] <= q;
    end
  end

  logic       serial_go;
  logic [1:0] serial_segment;
  logic [6:0] serial_pass;

  // A step abandoned in mid-segment leaves its partial counts behind, so the
  // counts are cleared at every engine start as well.
  always_ff @(posedge clk) begin
    if (rst || engine_start) begin
      for (int j = 0; j < 8; j++) begin
        sum_p[j] <= '0;
        sum_q[j] <= '0;
      end
      serial_go <= 1'b0;
    end else begin
      serial_go <= 1'b0;
      if (tag_valid[2]) begin
        for (int j = 0; j < 8; j++) begin
          logic [10:0] next_p;
          logic [10:0] next_q;
          next_p = sum_p[j] + 11'(match_p[j]);
          next_q = sum_q[j] + 11'(match_q[j]);
          sum_p[j] <= tag_last[2] ? 11'd0 : next_p;
          sum_q[j] <= tag_last[2] ? 11'd0 : next_q;
          if (tag_last[2]) begin
            held_p[j] <= next_p;
            held_q[j] <= next_q;
          end
        end
        serial_go <= tag_last[2];
      end
      if (tag_valid[2] && tag_last[2]) begin
        serial_segment <= tag_segment[2];
        serial_pass    <= tag_pass[2];
      end
    end
  end

  // ---- magnitudes, one lag a cycle -----------------------------------------
  // max(|re|, |im|) + (min(|re|, |im|) >> 1) is 2 max + min of |P - 512| and
  // |Q - 512|, exactly.
  logic        serial_run;
  logic [2:0]  serial_lag;
  logic        mag_valid;
  logic [2:0]  mag_lag;
  logic [9:0]  distance_p;
  logic [9:0]  distance_q;
  logic        sum_valid;
  logic [2:0]  sum_lag;
  logic [10:0] magnitude;
  logic [12:0] prior;
  logic        final_valid;
  logic        final_last;
  logic [9:0]  final_index;
  logic [12:0] final_value;
  logic [12:0] lag_total [0:7];
  logic [12:0] best;
  logic [9:0]  best_index;
  logic [22:0] total;
  logic        finish;

  always_ff @(posedge clk) begin
    if (rst) begin
      serial_run <= 1'b0;
      serial_lag <= '0;
      mag_valid  <= 1'b0;
      sum_valid  <= 1'b0;
    end else begin
      if (serial_go) begin
        serial_run <= 1'b1;
        serial_lag <= '0;
      end else if (serial_run) begin
        serial_lag <= serial_lag + 1'b1;
        if (serial_lag == 3'd7)
          serial_run <= 1'b0;
      end
      mag_valid <= serial_run;
      sum_valid <= mag_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic [10:0] centred_p;
    logic [10:0] centred_q;
    centred_p  = held_p[serial_lag] - 11'd512;
    centred_q  = held_q[serial_lag] - 11'd512;
    distance_p <= centred_p[10] ? 10'(-centred_p) : centred_p[9:0];
    distance_q <= centred_q[10] ? 10'(-centred_q) : centred_q[9:0];
    mag_lag    <= serial_lag;

    magnitude <= (distance_p > distance_q) ? {distance_p, 1'b0} + 11'(distance_q)
                                           : {distance_q, 1'b0} + 11'(distance_p);
    prior     <= (serial_segment == 0) ? 13'd0 : lag_total[mag_lag];
    sum_lag   <= mag_lag;
  end

  always_ff @(posedge clk) begin
    if (sum_valid)
      lag_total[sum_lag] <= prior + 13'(magnitude);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      final_valid <= 1'b0;
      final_last  <= 1'b0;
    end else begin
      final_valid <= sum_valid && serial_segment == 2'd3;
      final_last  <= sum_valid && serial_segment == 2'd3 && serial_pass == 7'd127 && sum_lag == 3'd7;
    end
    final_index <= {serial_pass, sum_lag};
    final_value <= prior + 13'(magnitude);
  end

  // Peak with the lowest index on a tie, since lags arrive in order
  always_ff @(posedge clk) begin
    if (engine_start) begin
      best       <= '0;
      best_index <= '0;
      total      <= '0;
    end else if (final_valid) begin
      total <= total + 23'(final_value);
      if (final_value > best) begin
        best       <= final_value;
        best_index <= final_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (step && release_owner))
      engine_busy <= 1'b0;
    else if (engine_start)
      engine_busy <= 1'b1;
    else if (finish)
      engine_busy <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      finish <= 1'b0;
    else
      finish <= final_last && engine_busy;
  end

  // ---- result ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      result_done      <= 1'b0;
      acq_detected     <= 1'b0;
      acq_lag          <= '0;
      result_peak      <= '0;
      result_magnitude <= '0;
      result_total     <= '0;
    end else begin
      result_done <= finish;
      if (finish) begin
        acq_detected     <= {2'b00, best, 8'd0} >= 23'(total);
        acq_lag          <= result_offset + 23'(best_index) - 23'd512;
        result_peak      <= best_index;
        result_magnitude <= best;
        result_total     <= total;
      end
    end
  end

  // ============================================================================
  // Step state and delivery
  // ============================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      capturing        <= 1'b0;
      engine_done      <= 1'b0;
      delivered        <= 1'b0;
      acq_result_valid <= '0;
      late             <= 1'b0;
    end else begin
      acq_result_valid <= '0;
      if (finish)
        engine_done <= 1'b1;
      if (step) begin
        if (release_owner) begin
          capturing   <= 1'b0;
          engine_done <= 1'b0;
          delivered   <= 1'b0;
        end else begin
          if (capture_start)
            capturing <= 1'b1;
          else if (capturing && capture_end)
            capturing <= 1'b0;
          if (owner_valid && !waiting && !delivered && pulse_due) begin
            if (engine_done) begin
              acq_result_valid[owner] <= 1'b1;
              delivered               <= 1'b1;
            end else begin
              late <= 1'b1;
            end
          end
        end
        if (take && bound_pending[owner])
          late <= 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst && step && owner_valid && !waiting && !delivered && pulse_due && !engine_done)
      $error("gy_corr: result of carrier %0d not ready when due", owner);
    if (!rst && step && take && acq_detected)
      $error("gy_corr: carrier %0d left a detected result untaken, %0d samples after its capture start", owner, elapsed);
    if (!rst && step && owner_valid && step_mode[owner] == 2'd2 && !(delivered && acq_detected && due_reached))
      $error("gy_corr: carrier %0d entered converge without its result due", owner);
    if (!rst && step && take && bound_pending[owner])
      $error("gy_corr: search bound of carrier %0d not ready", owner);
  end
`endif

endmodule
