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
  // Frames start only at position 0 of the engine's step count. A frame in
  // progress advances every cycle, with zeros once its owner cancels, so a
  // restart of one carrier never holds the other one up.
  logic [9:0]  position;
  logic        slot_owner;
  logic        slot_data;
  logic        slot_stale;
  logic [1:0]  recent_data;
  logic        last_granted;

  logic [1:0]  candidates;
  logic        boundary;
  logic        pick;
  logic        grant;
  logic        issue;
  logic        issue_owner;
  logic        issue_data;
  logic        issue_stale;

  assign boundary   = position == '0;
  assign candidates = frame_ready & ~frame_cancel;
  assign pick       = (candidates == 2'b11) ? !last_granted : candidates[1];
  assign grant      = boundary && candidates != '0;
  assign issue      = !boundary || grant || recent_data != '0;

  assign frame_grant[0] = grant && !pick;
  assign frame_grant[1] = grant && pick;
  assign frame_address  = position;

  assign issue_owner = boundary ? pick : slot_owner;
  assign issue_data  = boundary ? grant : slot_data;
  assign issue_stale = !boundary && (slot_stale || frame_cancel[slot_owner]);

  always_ff @(posedge clk) begin
    if (rst) begin
      position     <= '0;
      slot_owner   <= 1'b0;
      slot_data    <= 1'b0;
      slot_stale   <= 1'b0;
      recent_data  <= '0;
      last_granted <= 1'b1;
    end else begin
      if (issue)
        position <= position + 1'b1;

      if (boundary && issue) begin
        slot_owner <= pick;
        slot_data  <= grant;
        slot_stale <= 1'b0;
      end else if (frame_cancel[slot_owner]) begin
        slot_stale <= 1'b1;
      end

      if (grant)
        last_granted <= pick;

      // outputs of a data frame leave during the two frames after it
      if (issue && position == 10'd1023)
        recent_data <= {recent_data[0], issue_data};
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

  fft1024 #(
    .INVERSE (1'b1)
  ) ifft (
    .clk       (clk),
    .rst       (rst),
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
  // two back have left, so two entries are enough.
  logic       tag_data [2];
  logic       tag_owner [2];
  logic       tag_stale [2];
  logic       push_parity;
  logic       out_parity;
  logic       out_live;

  always_ff @(posedge clk) begin
    if (rst) begin
      push_parity <= 1'b0;
      out_parity  <= 1'b0;
      for (int i = 0; i < 2; i++) begin
        tag_data[i]  <= 1'b0;
        tag_owner[i] <= 1'b0;
        tag_stale[i] <= 1'b1;
      end
    end else begin
      for (int i = 0; i < 2; i++)
        if (frame_cancel[tag_owner[i]])
          tag_stale[i] <= 1'b1;

      if (issue && position == 10'd1023) begin
        push_parity            <= !push_parity;
        tag_data[push_parity]  <= issue_data;
        tag_owner[push_parity] <= issue_owner;
        tag_stale[push_parity] <= issue_stale || frame_cancel[issue_owner];
      end

      if (out_valid && out_index == 10'd1023)
        out_parity <= !out_parity;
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
  // Kept apart from the slot logic: steps and frames are counted at the
  // engine's input and output.
  logic [9:0]  check_step;
  logic [15:0] check_pushed;
  logic [15:0] check_out;
  logic [15:0] check_data;
  logic        check_owed;

  always @(posedge clk) begin
    if (rst) begin
      check_step   <= '0;
      check_pushed <= '0;
      check_out    <= '0;
      check_owed   <= 1'b0;
    end else begin
      if (!push && check_step != '0)
        $error("replica_ifft_share: engine stopped at step %0d of a frame", check_step);
      if (!push && check_owed)
        $error("replica_ifft_share: engine stopped with outputs of frame %0d inside", check_data);
      if (push) begin
        check_step <= check_step + 1'b1;
        if (check_step == 10'd1023)
          check_pushed <= check_pushed + 1'b1;
        if (check_step == '0 && !push_zero) begin
          check_data <= check_pushed;
          check_owed <= 1'b1;
        end
      end
      if (out_valid && out_index == 10'd1023) begin
        check_out <= check_out + 1'b1;
        if (check_owed && check_data == check_out && !(push && check_step == '0 && !push_zero))
          check_owed <= 1'b0;
      end
    end
  end
`endif

endmodule
