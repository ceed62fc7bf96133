// ============================================================================
// tb_share.sv : two carriers on one shared replica IFFT
// ============================================================================
`timescale 1ns/1ps

module tb_share;

  localparam int PERIOD    = 4608;
  localparam int DEADLINE  = 3134;
  localparam int RESTART_DEADLINE = 4572;
  localparam int BUILDS    = 90;
  localparam int KEY       = 1 << 16;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic reference_rst = 1'b1;

  always #6.25 clk = ~clk;

  int passed = 0;
  int failed = 0;

  task automatic report(input string name, input bit ok, input string detail);
    if (ok) begin
      passed++;
      $display("PASS  %s  %s", name, detail);
    end else begin
      failed++;
      $display("FAIL  %s  %s", name, detail);
    end
  endtask

  // ---- carriers -------------------------------------------------------------------
  logic [1:0]       request, flush, fetch_restart;
  logic [1:0][31:0] request_symbol;
  logic [1:0]       build_req, z_valid, build_done;
  logic [1:0][31:0] build_symbol;
  logic [1:0][17:0] z_re, z_im;
  logic [1:0]       frame_ready, frame_cancel, frame_grant, ifft_write;
  logic [1:0][17:0] frame_re, frame_im;
  logic [9:0]       frame_address, ifft_index;
  logic [25:0]      ifft_data;
  logic [1:0]       build_lost, build_late, build_error;

  for (genvar c = 0; c < 2; c++) begin : g_carrier
    replica_buffer buffer (
      .clk                (clk),
      .rst                (rst),
      .request            (request[c]),
      .request_symbol     (request_symbol[c]),
      .request_unit_gain  (1'b0),
      .flush              (flush[c]),
      .build_req          (build_req[c]),
      .build_symbol       (build_symbol[c]),
      .build_unit_gain    (),
      .z_valid            (z_valid[c]),
      .z_re               (z_re[c]),
      .z_im               (z_im[c]),
      .build_done         (build_done[c]),
      .build_ok           (1'b1),
      .frame_ready        (frame_ready[c]),
      .frame_cancel       (frame_cancel[c]),
      .frame_grant        (frame_grant[c]),
      .frame_address      (frame_address),
      .frame_re           (frame_re[c]),
      .frame_im           (frame_im[c]),
      .ifft_write         (ifft_write[c]),
      .ifft_index         (ifft_index),
      .ifft_data          (ifft_data),
      .fetch_restart      (fetch_restart[c]),
      .fetch_symbol_start (request_symbol[c] - 32'd1),
      .fetch_offset_start (11'd0),
      .fetch_step         (1'b0),
      .fetch_re           (),
      .fetch_im           (),
      .query_symbol       ('0),
      .query_ok           (),
      .window_symbol      ('0),
      .window_ok          (),
      .build_lost         (build_lost[c]),
      .build_late         (build_late[c]),
      .build_error        (build_error[c])
    );
  end

  replica_ifft_share share (
    .clk           (clk),
    .rst           (rst),
    .frame_ready   (frame_ready),
    .frame_cancel  (frame_cancel),
    .frame_grant   (frame_grant),
    .frame_address (frame_address),
    .frame_re      (frame_re),
    .frame_im      (frame_im),
    .ifft_write    (ifft_write),
    .ifft_index    (ifft_index),
    .ifft_data     (ifft_data)
  );

  // ---- reference engine -----------------------------------------------------------------
  // One unshared engine takes every streamed frame in turn, with zero frames
  // between, and its outputs are kept by carrier and symbol.
  logic [35:0] queued_values [$];
  int          queued_keys [$];
  int          flight_keys [$];
  logic [25:0] expected [int];
  logic [25:0] observed [int];

  logic        reference_push = 1'b0;
  logic [17:0] reference_re = '0;
  logic [17:0] reference_im = '0;
  logic        reference_valid;
  logic [17:0] reference_out_re;
  logic [17:0] reference_out_im;
  logic [9:0]  reference_index;
  int          reference_step = 0;
  int          reference_key = -1;
  int          reference_flush = 0;

  fft1024 #(
    .INVERSE (1'b1)
  ) reference (
    .clk       (clk),
    .rst       (reference_rst),
    .in_valid  (reference_push),
    .in_re     (reference_re),
    .in_im     (reference_im),
    .out_valid (reference_valid),
    .out_re    (reference_out_re),
    .out_im    (reference_out_im),
    .out_index (reference_index)
  );

  function automatic logic [12:0] saturate13(input logic [17:0] value);
    if (value[17:12] != {6{value[17]}})
      return {value[17], {12{~value[17]}}};
    return value[12:0];
  endfunction

  function automatic logic [9:0] bit_reverse(input logic [9:0] value);
    for (int i = 0; i < 10; i++)
      bit_reverse[i] = value[9 - i];
  endfunction

  always @(posedge clk) begin
    logic [35:0] value;
    reference_push <= 1'b0;
    if (!reference_rst) begin
      if (reference_step == 0) begin
        if (queued_keys.size() != 0) begin
          reference_key   = queued_keys.pop_front();
          reference_flush = 2;
          flight_keys.push_back(reference_key);
        end else if (reference_flush != 0) begin
          reference_key = -1;
          reference_flush--;
          flight_keys.push_back(-1);
        end else begin
          reference_key = -2;
        end
      end
      if (reference_key != -2) begin
        value = (reference_key >= 0) ? queued_values.pop_front() : '0;
        reference_push <= 1'b1;
        reference_re   <= value[35:18];
        reference_im   <= value[17:0];
        reference_step = (reference_step + 1) % 1024;
      end
      if (reference_valid) begin
        if (flight_keys[0] >= 0)
          expected[flight_keys[0] * 1024 + int'(bit_reverse(reference_index))] =
              {saturate13(reference_out_re), saturate13(reference_out_im)};
        if (reference_index == 10'd1023)
          void'(flight_keys.pop_front());
      end
    end
  end

  // ---- replica spectrum values --------------------------------------------------------------
  // Zero at DC and outside the active bins, magnitude at most 16,384 elsewhere,
  // as the tracker builds them. One value in eight sits on an axis at 16,384.
  function automatic logic [35:0] spectrum_value(input int bin);
    logic signed [17:0] re, im;
    if (bin == 0 || (bin > 420 && bin < 604))
      return '0;
    case ($urandom_range(7))
      0: begin re = 18'sd16384;  im = 18'sd0;      end
      1: begin re = 18'sd0;      im = -18'sd16384; end
      default: begin
        re = 18'($signed($urandom_range(23170)) - 11585);
        im = 18'($signed($urandom_range(23170)) - 11585);
      end
    endcase
    return {re, im};
  endfunction

  // ---- tracker models ---------------------------------------------------------------------
  // A build starts after a random delay and streams 1,024 values without a
  // pause. The delay stands for the tracker's update and window passes.
  int  delay_low = 18;
  int  delay_high = 1300;
  bit  same_delay = 1'b1;
  int  fixed_delay = 40;
  int  next_delay [2] = '{-1, -1};
  int  first_at [2][int];
  bit  stale [2][int];
  int  live_symbol [2];
  int  cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  for (genvar c = 0; c < 2; c++) begin : g_tracker
    int          wait_left = -1;
    int          count = 0;
    int          drain = -1;
    int          symbol = 0;
    logic [35:0] values [$];

    always @(posedge clk) begin
      z_valid[c]    <= 1'b0;
      build_done[c] <= 1'b0;
      if (rst) begin
        wait_left = -1;
        count     = 0;
        drain     = -1;
        values.delete();
      end else begin
        if (build_req[c]) begin
          symbol         = int'(build_symbol[c]);
          live_symbol[c] = symbol;
          wait_left      = same_delay ? fixed_delay : delay_low + int'($urandom_range(delay_high - delay_low));
          if (next_delay[c] >= 0)
            wait_left = next_delay[c];
          next_delay[c] = -1;
        end
        if (wait_left == 0) begin
          logic [35:0] value;
          value = spectrum_value(count);
          z_valid[c] <= 1'b1;
          z_re[c]    <= value[35:18];
          z_im[c]    <= value[17:0];
          values.push_back(value);
          if (count == 0)
            first_at[c][symbol] = cycle + 1;
          count++;
          if (count == 1024) begin
            wait_left = -1;
            count     = 0;
            drain     = 6;
            foreach (values[i])
              queued_values.push_back(values[i]);
            queued_keys.push_back(c * KEY + symbol);
            values.delete();
          end
        end else if (wait_left > 0) begin
          wait_left--;
        end
        if (drain == 0)
          build_done[c] <= 1'b1;
        if (drain >= 0)
          drain--;
      end
    end

    // completed builds, copied from the buffer half at the first edge at
    // which the fetch can read it: the edge after the one that marks it
    int copy_key  = -1;
    int copy_half = 0;

    always @(posedge clk) begin
      if (copy_key >= 0)
        for (int a = 0; a < 1024; a++)
          observed[copy_key * 1024 + a] = g_carrier[c].buffer.store[{copy_half[0], 10'(a)}];
      copy_key = -1;
      if (!rst && g_carrier[c].buffer.final_pending
          && !g_carrier[c].buffer.half_ok[g_carrier[c].buffer.active_symbol[0]]) begin
        int key;
        int took;
        key  = c * KEY + int'(g_carrier[c].buffer.active_symbol);
        took = cycle - first_at[c][int'(g_carrier[c].buffer.active_symbol)];
        completed_count[c]++;
        if (took > longest_build)
          longest_build = took;
        if (took > DEADLINE) begin
          late_builds++;
          $display("%0d: carrier %0d symbol %0d took %0d cycles", cycle, c, g_carrier[c].buffer.active_symbol, took);
        end
        if (int'(g_carrier[c].buffer.active_symbol) == restart_symbol[c])
          restart_build_took[c] = cycle - requested_at[c][restart_symbol[c]];
        copy_key  = key;
        copy_half = int'(g_carrier[c].buffer.active_symbol[0]);
      end
    end
  end

  int completed_count [2] = '{0, 0};
  int longest_build = 0;
  int late_builds = 0;

  // ---- requests --------------------------------------------------------------------------------
  int next_symbol [2] = '{10, 10};
  int after_reset [2];
  int requested [2][$];
  int requested_at [2][int];
  int restart_symbol [2] = '{-1, -1};
  int restart_build_took [2] = '{-1, -1};

  task automatic ask(input int c);
    requested_at[c][next_symbol[c]] = cycle;
    request_symbol[c] = 32'(next_symbol[c]);
    request[c]        = 1'b1;
    fetch_restart[c]  = 1'b1;
    requested[c].push_back(next_symbol[c]);
    next_symbol[c]++;
  endtask

  // Stale builds are not expected: a restart marks every symbol requested so far.
  task automatic restart(input int c);
    flush[c] = 1'b1;
    foreach (requested[c][i])
      if (!observed.exists((c * KEY + requested[c][i]) * 1024))
        stale[c][requested[c][i]] = 1'b1;
  endtask

  int restarts_in_frame = 0;
  int ready_since [2];
  int longest_wait = 0;
  int ties = 0;

  always @(posedge clk)
    for (int c = 0; c < 2; c++) begin
      if (rst || !frame_ready[c])
        ready_since[c] = -1;
      else if (ready_since[c] < 0)
        ready_since[c] = cycle;
      if (!rst && frame_grant[c] && cycle - ready_since[c] > longest_wait)
        longest_wait = cycle - ready_since[c];
    end

  int engine_restarts = 0;

  always @(posedge clk) begin
    if (!rst && frame_grant != '0 && (frame_ready & ~frame_grant) != '0)
      ties++;
    if (!rst && share.restart)
      engine_restarts++;
  end

  always @(posedge clk)
    if (!rst && flush != '0 && share.slot_data && !share.boundary && flush[share.slot_owner])
      restarts_in_frame++;

  // ---- engine outputs by carrier ------------------------------------------------------------
  // A write must continue the frame last granted to its carrier, in index
  // order, until the carrier cancels it. One write in the cycle after the
  // cancel is allowed, because the tags take the cancel a cycle later and the
  // buffer already ignores it.
  bit owed [2];
  int next_index [2];
  bit cancel_seen [2];

  always @(posedge clk)
    for (int c = 0; c < 2; c++)
      if (rst) begin
        owed[c]        = 1'b0;
        cancel_seen[c] = 1'b0;
      end else begin
        if (ifft_write[c]) begin
          if (owed[c] && int'(ifft_index) == next_index[c]) begin
            next_index[c]++;
            if (next_index[c] == 1024)
              owed[c] = 1'b0;
          end else if (!cancel_seen[c]) begin
            $display("FAIL  no write outside the carrier's own frame  carrier %0d, index %0d, cycle %0d",
                     c, ifft_index, cycle);
            $display("%0d passed, %0d failed", passed, failed + 1);
            $finish;
          end
        end
        cancel_seen[c] = flush[c];
        if (flush[c])
          owed[c] = 1'b0;
        if (frame_grant[c]) begin
          owed[c]       = 1'b1;
          next_index[c] = 0;
        end
      end

  // ---- grants of withdrawn builds ----------------------------------------------------------
  // The tracker model streams a build to its end after a restart, so a
  // thrown-away build still reaches the store.
  bit stream_live [2];
  int withdrawn_grants = 0;

  always @(posedge clk)
    for (int c = 0; c < 2; c++)
      if (rst) begin
        stream_live[c] = 1'b0;
      end else begin
        if (frame_grant[c] && !stream_live[c]) begin
          withdrawn_grants++;
          $display("%0d: carrier %0d granted a withdrawn build", cycle, c);
        end
        if (build_req[c])
          stream_live[c] = 1'b1;
        if (flush[c])
          stream_live[c] = 1'b0;
      end

  // ---- first grant after the processing reset ----------------------------------------------
  int reset_grant = -1;
  bit reset_tie;

  always @(posedge clk)
    if (rst) begin
      reset_grant = -1;
    end else if (reset_grant < 0 && frame_grant != '0) begin
      reset_grant = frame_grant[1];
      reset_tie   = frame_ready == 2'b11;
    end

  // ---- sequence ----------------------------------------------------------------------------------
  initial begin
    int offset;
    int reset_at;
    request       = '0;
    flush         = '0;
    fetch_restart = '0;
    request_symbol = '0;
    void'($urandom(7));

    repeat (20) @(posedge clk);
    reference_rst <= 1'b0;
    rst           <= 1'b0;

    // Same request cycle and tracker delay on both carriers, so both frames
    // become ready together and one waits a whole frame.
    for (int k = 0; k < 3; k++) begin
      @(negedge clk);
      ask(0);
      ask(1);
      @(negedge clk);
      request       = '0;
      fetch_restart = '0;
      repeat (PERIOD - 2) @(posedge clk);
    end

    // Carrier 1 runs 53 cycles slow, so the relative timing sweeps, with
    // random tracker delays and restarts of one carrier at a time.
    same_delay = 1'b0;
    offset     = 0;
    for (int k = 0; k < BUILDS; k++) begin
      int restart_carrier;
      int restart_at;
      restart_carrier = -1;
      restart_at      = 0;
      if (k % 3 == 1) begin
        restart_carrier = (k / 3) % 2;
        restart_at      = 300 + int'($urandom_range(3000));
      end
      for (int t = 0; t < PERIOD + 53; t++) begin
        @(negedge clk);
        request       = '0;
        flush         = '0;
        fetch_restart = '0;
        if (t == 0)
          ask(0);
        if (t == offset)
          ask(1);
        if (restart_carrier >= 0 && t == restart_at)
          restart(restart_carrier);
      end
      offset = (offset + 53) % PERIOD;
    end

    // Lone frame of carrier 0, then carrier 1 ready about 100 cycles after
    // the engine stopped inside a frame, so the engine restarts behind a
    // finished build.
    @(negedge clk);
    request       = '0;
    flush         = '0;
    fetch_restart = '0;
    repeat (2 * PERIOD) @(negedge clk);
    lone_restarts = engine_restarts;
    lone_symbol   = next_symbol[0];
    next_delay[0] = 40;
    next_delay[1] = 40;
    for (int t = 0; t < 2 * PERIOD; t++) begin
      @(negedge clk);
      request       = '0;
      fetch_restart = '0;
      if (t == 0)
        ask(0);
      if (t == 2200)
        ask(1);
    end
    lone_restarts = engine_restarts - lone_restarts;
    lone_intact   = observed.exists(lone_symbol * 1024);
    for (int a = 0; a < 1024 && lone_intact; a++)
      if (g_carrier[0].buffer.store[{lone_symbol[0], 10'(a)}] !== observed[lone_symbol * 1024 + a])
        lone_intact = 1'b0;

    // Carrier 0 restarts while its build waits in the tracker, whose stream
    // then reaches the store after the restart, beside a build of carrier 1.
    // The next request follows a period later with no update to wait for.
    next_delay[0] = delay_high;
    next_delay[1] = 40;
    for (int t = 0; t < 2 * PERIOD; t++) begin
      @(negedge clk);
      request       = '0;
      flush         = '0;
      fetch_restart = '0;
      if (t == 0)
        ask(0);
      if (t == 1000)
        restart(0);
      if (t == 1250)
        ask(1);
      if (t == PERIOD) begin
        next_delay[0]     = 298;
        restart_symbol[0] = next_symbol[0];
        ask(0);
      end
    end

    // Processing reset in mid-traffic, then a request in the first cycle
    // after it, with both frames ready together
    @(negedge clk);
    request = '0;
    flush   = '0;
    fetch_restart = '0;
    ask(0);
    ask(1);
    @(negedge clk);
    request       = '0;
    fetch_restart = '0;
    reset_at = 1500 + int'($urandom_range(500));
    repeat (reset_at) @(negedge clk);
    for (int c = 0; c < 2; c++)
      foreach (requested[c][i])
        if (!observed.exists((c * KEY + requested[c][i]) * 1024))
          stale[c][requested[c][i]] = 1'b1;
    rst = 1'b1;
    repeat (8) @(negedge clk);
    rst = 1'b0;
    after_reset[0] = next_symbol[0];
    after_reset[1] = next_symbol[1];
    same_delay     = 1'b1;
    ask(0);
    ask(1);
    @(negedge clk);
    request       = '0;
    fetch_restart = '0;
    repeat (2 * PERIOD) @(negedge clk);

    finish_run();
  end

  int lone_restarts;
  int lone_symbol;
  bit lone_intact;

  task automatic finish_run();
    int live;
    int missing;
    int compared;
    int differ;
    live    = 0;
    missing = 0;
    compared = 0;
    differ  = 0;
    for (int c = 0; c < 2; c++)
      foreach (requested[c][i]) begin
        int key;
        key = c * KEY + requested[c][i];
        if (stale[c].exists(requested[c][i]))
          continue;
        live++;
        if (!observed.exists(key * 1024)) begin
          missing++;
          continue;
        end
        for (int a = 0; a < 1024; a++) begin
          compared++;
          if (!expected.exists(key * 1024 + a) || expected[key * 1024 + a] !== observed[key * 1024 + a])
            differ++;
        end
      end
    report("every live build completed", missing == 0 && live > 120,
           $sformatf("%0d live builds, %0d missing, %0d and %0d completed", live, missing,
                     completed_count[0], completed_count[1]));
    report("every completed build equal to the unshared engine", differ == 0 && compared > 0,
           $sformatf("%0d samples, %0d differ", compared, differ));
    report("every build complete within 3,134 cycles of its first value", late_builds == 0,
           $sformatf("longest %0d cycles, %0d over", longest_build, late_builds));
    report("no frame waits more than 1,026 cycles for the engine", longest_wait <= 1026,
           $sformatf("longest %0d cycles", longest_wait));
    report("both carriers ready at one grant", ties > 0, $sformatf("%0d grants", ties));
    report("engine restarted from inside a frame", engine_restarts > 0, $sformatf("%0d", engine_restarts));
    report("builds requested in the first cycle after the reset completed",
           observed.exists(after_reset[0] * 1024) && observed.exists((KEY + after_reset[1]) * 1024),
           $sformatf("symbols %0d and %0d", after_reset[0], after_reset[1]));
    report("restarts of one carrier inside its own granted frame", restarts_in_frame > 0,
           $sformatf("%0d", restarts_in_frame));
    report("no write outside the carrier's own frame", 1'b1, "checked at every write");
    report("lone build intact after the engine restarted behind it", lone_intact && lone_restarts > 0,
           $sformatf("symbol %0d, %0d engine restarts", lone_symbol, lone_restarts));
    report("no grant to a withdrawn build", withdrawn_grants == 0,
           $sformatf("%0d grants", withdrawn_grants));
    report("first build after a restart complete within 4,572 cycles of its request",
           restart_build_took[0] >= 0 && restart_build_took[0] <= RESTART_DEADLINE,
           $sformatf("symbol %0d, %0d cycles", restart_symbol[0], restart_build_took[0]));
    report("first tie after the reset granted to carrier 0", reset_tie && reset_grant == 0,
           $sformatf("tie %0d, carrier %0d", reset_tie, reset_grant));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  always @(posedge clk)
    if (!rst && (build_lost != '0 || build_late != '0 || build_error != '0)) begin
      $display("FAIL  build flag  lost %b late %b error %b", build_lost, build_late, build_error);
      $display("%0d passed, %0d failed", passed, failed + 1);
      $finish;
    end

endmodule
