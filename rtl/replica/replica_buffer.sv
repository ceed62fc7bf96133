// ============================================================================
// replica_buffer.sv : replica frame store, ping-pong symbol buffer, fetch
// ============================================================================
module replica_buffer (
  input  logic        clk,
  input  logic        rst,

  input  logic        request,
  input  logic [31:0] request_symbol,
  input  logic        request_unit_gain,
  input  logic        flush,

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

  input  logic        fetch_restart,
  input  logic [31:0] fetch_symbol_start,
  input  logic [10:0] fetch_offset_start,
  input  logic        fetch_step,
  output logic [12:0] fetch_re,
  output logic [12:0] fetch_im,

  input  logic [31:0] query_symbol,
  output logic        query_ok,
  input  logic [31:0] window_symbol,
  output logic        window_ok,

  output logic        build_lost,
  output logic        build_late,
  output logic        build_error
);

  localparam int SYMBOL = 1152;

  // ---- half status ---------------------------------------------------------------
  logic        half_ok [2];
  logic        half_unit [2];
  logic [31:0] half_symbol [2];

  assign query_ok  = half_ok[query_symbol[0]] && half_symbol[query_symbol[0]] == query_symbol;
  assign window_ok = half_ok[window_symbol[0]] && !half_unit[window_symbol[0]]
                     && half_symbol[window_symbol[0]] == window_symbol;

  // ---- build state -----------------------------------------------------------------------
  typedef enum logic {IDLE, BUILD} build_state_t;

  build_state_t state;
  logic         held;
  logic [31:0]  held_symbol;
  logic         held_unit;
  logic [31:0]  active_symbol;
  logic         active_unit;
  logic         active_stale;
  logic [10:0]  z_count;
  logic         z_any;
  logic         done_seen;
  logic         ok_seen;
  logic         granted;
  logic         dropped;
  logic         outputs_done;
  logic [31:0]  fetch_symbol;
  logic [10:0]  fetch_offset;

  // ---- frame store -------------------------------------------------------------------------
  // The tracker streams without a pause, so the engine may start reading a
  // frame one cycle after its first value is written and never overtakes it.
  // It never reads an entry in the cycle that writes it, so the store needs
  // no collision logic.
  (* no_rw_check *) logic [35:0] frame_store [0:1023];
  logic [35:0] frame_q;

  always_ff @(posedge clk) begin
    if (z_valid && state == BUILD && !z_count[10])
      frame_store[z_count[9:0]] <= {z_re, z_im};
    frame_q <= frame_store[frame_address];
  end

  assign frame_re     = frame_q[35:18];
  assign frame_im     = frame_q[17:0];
  // z_any is z_count != 0, a register of its own so that the ready flag,
  // which the shared engine's grant and restart wait on, is one LUT.
  assign frame_ready  = state == BUILD && !granted && !active_stale && z_any;
  assign frame_cancel = flush;

  // ---- engine outputs ----------------------------------------------------------------------
  // A frame whose first output would overwrite the half still being fetched
  // is dropped rather than held, because a hold would stall the other carrier.
  logic [31:0] hold_distance;
  logic        output_taken;
  logic        hold_needed;
  logic        out_write;

  assign hold_distance = active_symbol - fetch_symbol;
  assign output_taken  = ifft_write && state == BUILD && !active_stale && !dropped;
  assign hold_needed   = output_taken && ifft_index == 10'd0 && $signed(hold_distance) > 32'sd1;
  assign out_write     = output_taken && !hold_needed;

  // ---- build sequence -------------------------------------------------------------------
  logic build_end;

  assign build_end = (done_seen || build_done)
                     && (active_stale || flush || outputs_done || (!z_any && !granted));

  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= IDLE;
      held            <= 1'b0;
      held_symbol     <= '0;
      held_unit       <= 1'b0;
      active_symbol   <= '0;
      active_unit     <= 1'b0;
      active_stale    <= 1'b0;
      z_count         <= '0;
      z_any           <= 1'b0;
      done_seen       <= 1'b0;
      ok_seen         <= 1'b0;
      granted         <= 1'b0;
      dropped         <= 1'b0;
      outputs_done    <= 1'b0;
      build_req       <= 1'b0;
      build_symbol    <= '0;
      build_unit_gain <= 1'b0;
      build_lost      <= 1'b0;
      build_error     <= 1'b0;
    end else begin
      build_req   <= 1'b0;
      build_lost  <= 1'b0;
      build_error <= 1'b0;

      // requests wait while a build is in flight
      if (flush) begin
        held <= 1'b0;
      end else if (request) begin
        build_lost  <= held;
        held        <= 1'b1;
        held_symbol <= request_symbol;
        held_unit   <= request_unit_gain;
      end
      if (flush && state != IDLE)
        active_stale <= 1'b1;

      if (build_done && state == IDLE)
        build_error <= 1'b1;
      if (z_valid && (state != BUILD || z_count == 11'd1024))
        build_error <= 1'b1;
      if (frame_grant && !frame_ready)
        build_error <= 1'b1;

      unique case (state)
        IDLE: begin
          if (held && !request && !flush) begin
            held            <= 1'b0;
            build_req       <= 1'b1;
            build_symbol    <= held_symbol;
            build_unit_gain <= held_unit;
            active_symbol   <= held_symbol;
            active_unit     <= held_unit;
            active_stale    <= 1'b0;
            z_count         <= '0;
            z_any           <= 1'b0;
            done_seen       <= 1'b0;
            ok_seen         <= 1'b0;
            granted         <= 1'b0;
            dropped         <= 1'b0;
            outputs_done    <= 1'b0;
            state           <= BUILD;
          end
        end
        BUILD: begin
          if (z_valid && z_count != 11'd1024) begin
            z_count <= z_count + 1'b1;
            z_any   <= 1'b1;
          end
          if (build_done) begin
            done_seen <= 1'b1;
            ok_seen   <= build_ok && (z_count + 11'(z_valid) == 11'd1024);
            if (z_count + 11'(z_valid) != 11'd1024)
              build_error <= build_ok;
          end
          if (frame_grant)
            granted <= 1'b1;
          if (hold_needed)
            dropped <= 1'b1;
          if (output_taken && ifft_index == 10'd1023)
            outputs_done <= 1'b1;
          if (build_end)
            state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

  // ---- half status updates -----------------------------------------------------------------
  logic final_pending;
  assign final_pending = state == BUILD && outputs_done && (done_seen || build_done)
                         && !active_stale && !dropped;

  always_ff @(posedge clk) begin
    if (rst) begin
      half_ok[0]     <= 1'b0;
      half_ok[1]     <= 1'b0;
      half_unit[0]   <= 1'b0;
      half_unit[1]   <= 1'b0;
      half_symbol[0] <= '0;
      half_symbol[1] <= '0;
    end else if (flush) begin
      half_ok[0] <= 1'b0;
      half_ok[1] <= 1'b0;
    end else begin
      if (out_write && ifft_index == 10'd0)
        half_ok[active_symbol[0]] <= 1'b0;
      if (final_pending && !half_ok[active_symbol[0]]) begin
        half_ok[active_symbol[0]]     <= done_seen ? ok_seen : build_ok;
        half_unit[active_symbol[0]]   <= active_unit;
        half_symbol[active_symbol[0]] <= active_symbol;
      end
    end
  end

  // ---- buffer ------------------------------------------------------------------------------
  // A frame is dropped rather than written into the half still being
  // fetched, so the buffer needs no collision logic either.
  (* no_rw_check *) logic [25:0] store [0:2047];
  logic [10:0] write_address;
  logic [10:0] read_address;
  logic [25:0] read_data;
  logic        fetch_ok;

  // The write is taken a cycle after the engine's output, so that the
  // drop decision ends on a register and not on the block RAMs' write
  // enables. The half's flag is set from outputs_done a cycle after the last
  // output at the earliest and is seen by the fetch a cycle later, by which
  // time the last write has landed; a first write clears the flag a cycle
  // before the sample lands. The assertion below checks that no fetch reads
  // a sample while its write is pending.
  logic        store_write;
  logic [10:0] store_address;
  logic [25:0] store_data;

  assign write_address = {active_symbol[0], bit_reverse(ifft_index)};

  always_ff @(posedge clk) begin
    store_write   <= out_write && !rst;
    store_address <= write_address;
    store_data    <= ifft_data;
  end

  always_ff @(posedge clk) begin
    if (store_write)
      store[store_address] <= store_data;
  end

  // A sample not fetched reads as zero through the block RAM's output reset.
  always_ff @(posedge clk) begin
    if (rst || !fetch_ok)
      read_data <= '0;
    else
      read_data <= store[read_address];
  end

  // ---- fetch -------------------------------------------------------------------------------
  // A symbol is late when the fetch enters it while its build is still
  // requested or in flight, or when its frame was dropped.
  logic fetch_symbol_ok;
  logic fetch_fresh;
  logic fetch_pending;
  logic fetch_late;

  assign fetch_fresh   = half_ok[fetch_symbol[0]] && half_symbol[fetch_symbol[0]] == fetch_symbol;
  assign fetch_pending = (state != IDLE && active_symbol == fetch_symbol && !active_stale)
                         || (held && held_symbol == fetch_symbol);
  // offset u reads buffer sample u + 896 or u - 128, which agree modulo 1,024
  assign read_address  = {fetch_symbol[0], 10'(fetch_offset + 11'd896)};
  // A restart moves seven samples past the start and a step one sample on,
  // so both share one offset adder and one symbol increment. The wrap is
  // decided from the inputs, not from the sum, to keep the adders apart.
  logic [31:0] fetch_base_symbol;
  logic [10:0] fetch_base_offset;
  logic        fetch_wrap;
  logic [10:0] fetch_addend;

  assign fetch_base_symbol = fetch_restart ? fetch_symbol_start : fetch_symbol;
  assign fetch_base_offset = fetch_restart ? fetch_offset_start : fetch_offset;
  assign fetch_wrap        = fetch_restart ? fetch_offset_start >= 11'(SYMBOL - 7)
                                           : fetch_offset == 11'(SYMBOL - 1);

  always_comb begin
    unique case ({fetch_restart, fetch_wrap})
      2'b00:   fetch_addend = 11'd1;
      2'b01:   fetch_addend = 11'(1 - SYMBOL);
      2'b10:   fetch_addend = 11'd7;
      default: fetch_addend = 11'(7 - SYMBOL);
    endcase
  end

  assign fetch_ok      = fetch_step && !flush && ((fetch_offset == 0) ? fetch_fresh : fetch_symbol_ok);
  assign fetch_late    = fetch_step && !fetch_restart && fetch_offset == 0 && !fetch_fresh
                         && fetch_pending && !flush;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_symbol    <= '0;
      fetch_offset    <= '0;
      fetch_symbol_ok <= 1'b0;
      build_late      <= 1'b0;
    end else begin
      build_late <= fetch_late || hold_needed;
      if (fetch_restart || fetch_step) begin
        fetch_symbol <= fetch_base_symbol + 32'(fetch_wrap);
        fetch_offset <= fetch_base_offset + fetch_addend;
      end
      if (fetch_restart) begin
        fetch_symbol_ok <= 1'b0;
      end else if (fetch_step) begin
        if (fetch_offset == 0)
          fetch_symbol_ok <= fetch_fresh && !flush;
      end
      if (flush)
        fetch_symbol_ok <= 1'b0;
    end
  end

  assign fetch_re = read_data[25:13];
  assign fetch_im = read_data[12:0];

  // ---- helpers -----------------------------------------------------------------------------
  function automatic logic [9:0] bit_reverse(input logic [9:0] value);
    for (int i = 0; i < 10; i++)
      bit_reverse[i] = value[9 - i];
  endfunction

`ifndef SYNTHESIS
  // ---- build timing, reported at the end of a run ---------------------------------------
  // In cycles: wait is the longest from a frame's first value to its grant,
  // margin the least from a completed build to its first fetch, budget the
  // least from the first value to the first fetch, and hold the least from
  // the fetch leaving a half to the first output written into it.
  logic [31:0] stat_cycle;
  logic        stat_ready;
  logic [31:0] stat_ready_at;
  logic [31:0] stat_wait_max;
  logic [31:0] stat_complete_at [2];
  logic [31:0] stat_margin_min;
  logic [31:0] stat_first_at [2];
  logic [31:0] stat_budget_min;
  logic [31:0] stat_entered_at;
  logic [31:0] stat_hold_min;
  logic [31:0] stat_builds;

  always @(posedge clk) begin
    if (rst) begin
      stat_cycle      <= '0;
      stat_ready      <= 1'b0;
      stat_wait_max   <= '0;
      stat_margin_min <= '1;
      stat_budget_min <= '1;
      stat_entered_at <= '0;
      stat_hold_min   <= '1;
      stat_builds     <= '0;
    end else begin
      stat_cycle <= stat_cycle + 1'b1;
      stat_ready <= frame_ready;
      if (frame_ready && !stat_ready)
        stat_ready_at <= stat_cycle;
      if (z_valid && state == BUILD && z_count == '0)
        stat_first_at[active_symbol[0]] <= stat_cycle;
      if (frame_grant && stat_ready && stat_cycle - stat_ready_at > stat_wait_max)
        stat_wait_max <= stat_cycle - stat_ready_at;
      if (final_pending && !half_ok[active_symbol[0]]) begin
        stat_complete_at[active_symbol[0]] <= stat_cycle;
        stat_builds                        <= stat_builds + 1'b1;
      end
      if (fetch_step && !fetch_restart && fetch_offset == 0 && fetch_fresh
          && stat_cycle - stat_complete_at[fetch_symbol[0]] < stat_margin_min)
        stat_margin_min <= stat_cycle - stat_complete_at[fetch_symbol[0]];
      if (fetch_step && !fetch_restart && fetch_offset == 0 && fetch_fresh
          && stat_cycle - stat_first_at[fetch_symbol[0]] < stat_budget_min)
        stat_budget_min <= stat_cycle - stat_first_at[fetch_symbol[0]];
      if (fetch_restart || (fetch_step && fetch_offset == 11'(SYMBOL - 1)))
        stat_entered_at <= stat_cycle;
      if (out_write && ifft_index == 10'd0 && hold_distance == 32'd1
          && stat_cycle - stat_entered_at < stat_hold_min)
        stat_hold_min <= stat_cycle - stat_entered_at;
    end
  end

  final
    $display("%m: %0d builds, wait %0d, margin %0d, budget %0d, hold %0d",
             stat_builds, stat_wait_max, stat_margin_min, stat_budget_min, stat_hold_min);

  always @(posedge clk) begin
    if (!rst && z_any != (z_count != '0))
      $error("replica_buffer: z_any %0b, z_count %0d", z_any, z_count);
    if (!rst && build_lost)
      $error("replica_buffer: build request dropped while another waited");
    if (!rst && hold_needed)
      $error("replica_buffer: frame of symbol %0d dropped, fetch still in symbol %0d",
             active_symbol, fetch_symbol);
    if (!rst && fetch_late)
      $error("replica_buffer: build of symbol %0d not complete when first read", fetch_symbol);
    if (!rst && build_error)
      $error("replica_buffer: replica build protocol error");
  end

  // ---- block RAM collisions ----------------------------------------------------------------
  // Both stores are mapped without collision logic (no_rw_check), so a value
  // read from the entry written in the same cycle must never be used.
  always @(posedge clk) begin
    if (!rst && out_write && fetch_ok && write_address == read_address)
      $error("replica_buffer: buffer sample %0d fetched while it is written", read_address);
    if (!rst && store_write && fetch_ok && store_address == read_address)
      $error("replica_buffer: buffer sample %0d fetched while its write is pending", read_address);
    if (!rst && z_valid && state == BUILD && !z_count[10] && !active_stale
        && (frame_grant || granted) && frame_address == z_count[9:0])
      $error("replica_buffer: frame store entry %0d read while it is written", frame_address);
  end

  // ---- frame store read ahead of the tracker ----------------------------------------------
  // The engine reads one entry a cycle from the grant on, so a pause in the
  // tracker's stream would hand it the previous symbol's value.
  always @(posedge clk)
    if (!rst && state == BUILD && !active_stale && (frame_grant || granted)
        && z_count != 11'd1024 && {1'b0, frame_address} >= z_count)
      $error("replica_buffer: frame store entry %0d read before it was written for symbol %0d",
             frame_address, active_symbol);
`endif

endmodule
