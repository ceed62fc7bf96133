// ============================================================================
// replica_ifft_share.sv : one replica IFFT shared by two carriers
// ============================================================================
module replica_ifft_share (
  input  logic             clk,
  input  logic             rst,

  input  logic [1:0]       frame_ready,
  input  logic [1:0]       frame_cancel,
  output logic [1:0]       frame_grant,
  output logic [9:0]       frame_address,
  input  logic [1:0][17:0] frame_re,
  input  logic [1:0][17:0] frame_im,

  output logic [1:0]       ifft_write,
  output logic [9:0]       ifft_index,
  output logic [25:0]      ifft_data
);

  // ---- frame slots ---------------------------------------------------------------
  // A live data frame starts only at step 0 of the engine's count and
  // advances every cycle to its end. Zero frames, and a data frame whose owner
  // has cancelled it, continue only while a live frame has outputs inside, so
  // a restart of one carrier never holds the other up. An engine left idle
  // inside a frame is reset for one cycle before the next grant, because
  // waiting out the rest of that frame could make a carrier wait behind it
  // and the other carrier's frame.
  logic [9:0]  position;
  logic        slot_owner;
  logic        slot_data;
  logic        slot_stale;
  logic        last_granted;
  logic        engine_reset;

  logic [1:0]  candidates;
  logic        boundary;   // position == 0
  logic        in_live;
  logic        outputs_inside;
  logic        pick;
  logic        grant;
  logic        restart;
  logic        issue;
  logic        issue_owner;
  logic        issue_data;
  logic        issue_stale;

  // boundary is position == 0, a register of its own so that the grant and
  // the restart start from registers and the owners' ready flags alone.
  assign in_live    = !boundary && slot_data && !slot_stale && !frame_cancel[slot_owner];
  assign candidates = frame_ready & ~frame_cancel;
  assign pick       = (candidates == 2'b11) ? !last_granted : candidates[1];
  assign grant      = boundary && !engine_reset && candidates != '0;
  assign restart    = !boundary && !in_live && !outputs_inside && candidates != '0;
  assign issue      = in_live || grant || (outputs_inside && !restart);

  assign frame_grant[0] = grant && !pick;
  assign frame_grant[1] = grant && pick;
  assign frame_address  = position;

  assign issue_owner = boundary ? pick : slot_owner;
  assign issue_data  = boundary ? grant : slot_data;
  assign issue_stale = !boundary && (slot_stale || frame_cancel[slot_owner]);

  always_ff @(posedge clk) begin
    if (rst) begin
      position     <= '0;
      boundary     <= 1'b1;
      slot_owner   <= 1'b0;
      slot_data    <= 1'b0;
      slot_stale   <= 1'b0;
      last_granted <= 1'b1;
      engine_reset <= 1'b0;
    end else begin
      engine_reset <= restart;

      if (restart) begin
        position <= '0;
        boundary <= 1'b1;
      end else if (issue) begin
        position <= position + 1'b1;
        boundary <= position == 10'd1023;
      end

      if (boundary && issue) begin
        slot_owner <= pick;
        slot_data  <= grant;
        slot_stale <= 1'b0;
      end else if (frame_cancel[slot_owner]) begin
        slot_stale <= 1'b1;
      end

      if (grant)
        last_granted <= pick;
    end
  end

  // ---- engine input ------------------------------------------------------------------
  // The frame stores answer one cycle after the address.
  logic        push;
  logic        push_owner;
  logic        push_zero;
  logic [17:0] push_re;
  logic [17:0] push_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      push       <= 1'b0;
      push_owner <= 1'b0;
      push_zero  <= 1'b1;
    end else begin
      push       <= issue;
      push_owner <= issue_owner;
      push_zero  <= !issue_data || issue_stale;
    end
  end

  assign push_re = push_zero ? '0 : frame_re[push_owner];
  assign push_im = push_zero ? '0 : frame_im[push_owner];

  logic        out_valid;
  logic [17:0] out_re;
  logic [17:0] out_im;
  logic [9:0]  out_index;

  // Only the stage-7 rotation goes on multipliers. It is the one that
  // saturates, so it costs the most in carry chains, and every further
  // multiplier adds to the routing along the multiplier rows.
  fft1024 #(
    .INVERSE      (1'b1),
    .SPECTRUM     (1'b1),
    .CONSTANT_DSP (10'h080)
  ) ifft (
    .clk       (clk),
    .rst       (rst || engine_reset),
    .in_valid  (push),
    .in_re     (push_re),
    .in_im     (push_im),
    .out_valid (out_valid),
    .out_re    (out_re),
    .out_im    (out_im),
    .out_index (out_index)
  );

  // ---- frame tags ----------------------------------------------------------------------
  // Output i of a frame leaves 1,080 steps after its input i, so outputs
  // 0 to 967 fall in the next frame and 968 to 1,023 in the one after. A tag
  // is written with its frame's last input, after the outputs of the frame
  // two back have left, so two entries are enough. They are selected by the
  // parity of frames counted at the engine output.
  logic       tag_busy [2];
  logic       tag_data [2];
  logic       tag_owner [2];
  logic       tag_stale [2];
  logic       push_parity;
  logic       out_parity;
  logic       out_live;

  assign outputs_inside = in_live
                          || (tag_busy[0] && tag_data[0] && !tag_stale[0])
                          || (tag_busy[1] && tag_data[1] && !tag_stale[1]);

  always_ff @(posedge clk) begin
    if (rst || restart || engine_reset) begin
      push_parity <= 1'b0;
      out_parity  <= 1'b0;
      for (int i = 0; i < 2; i++) begin
        tag_busy[i]  <= 1'b0;
        tag_data[i]  <= 1'b0;
        tag_owner[i] <= 1'b0;
        tag_stale[i] <= 1'b1;
      end
    end else begin
      for (int i = 0; i < 2; i++)
        if (frame_cancel[tag_owner[i]])
          tag_stale[i] <= 1'b1;

      if (out_valid && out_index == 10'd1023) begin
        out_parity           <= !out_parity;
        tag_busy[out_parity] <= 1'b0;
      end

      if (issue && position == 10'd1023) begin
        push_parity            <= !push_parity;
        tag_busy[push_parity]  <= 1'b1;
        tag_data[push_parity]  <= issue_data;
        tag_owner[push_parity] <= issue_owner;
        tag_stale[push_parity] <= issue_stale || frame_cancel[issue_owner];
      end
    end
  end

  assign out_live = out_valid && tag_data[out_parity] && !tag_stale[out_parity];

  // ---- outputs to the owner ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      ifft_write <= '0;
      ifft_index <= '0;
      ifft_data  <= '0;
    end else begin
      ifft_write[0] <= out_live && !tag_owner[out_parity];
      ifft_write[1] <= out_live && tag_owner[out_parity];
      ifft_index    <= out_index;
      ifft_data     <= {saturate13(out_re), saturate13(out_im)};
    end
  end

  function automatic logic [12:0] saturate13(input logic [17:0] value);
    if (value[17:12] != {6{value[17]}})
      return {value[17], {12{~value[17]}}};
    return value[12:0];
  endfunction

`ifndef SYNTHESIS
  // ---- engine checks ---------------------------------------------------------------------
  // Read from the engine's own step count, apart from the slot logic. A data
  // frame is live until its owner cancels it.
  logic [9:0] check_data_left;
  logic       check_live;
  logic       check_owner;

  always @(posedge clk)
    if (!rst && boundary != (position == '0))
      $error("replica_ifft_share: boundary %0b at position %0d", boundary, position);

  always @(posedge clk) begin
    if (rst) begin
      check_data_left <= '0;
      check_live      <= 1'b0;
    end else begin
      if (!push && check_data_left != '0 && check_live)
        $error("replica_ifft_share: engine stopped %0d steps before the end of a data frame", check_data_left);
      if (push && !push_zero && check_data_left == '0 && ifft.position != '0)
        $error("replica_ifft_share: data frame started at step %0d of a frame", ifft.position);
      if (push) begin
        if (check_data_left != '0) begin
          check_data_left <= check_data_left - 1'b1;
        end else if (!push_zero) begin
          check_data_left <= 10'd1023;
          check_live      <= 1'b1;
          check_owner     <= push_owner;
        end
      end
      if (frame_cancel[check_owner] || (push && check_data_left != '0 && push_zero))
        check_live <= 1'b0;
      if (!push && !check_live)
        check_data_left <= '0;
    end
  end
`endif

endmodule
