// ============================================================================
// replica_window.sv : residual FFT window and its descriptor
// ============================================================================
module replica_window (
  input  logic        clk,
  input  logic        rst,
  input  logic        slot,

  input  logic        running,
  input  logic [1:0]  mode,
  input  logic [31:0] symbol,
  input  logic [10:0] offset,
  input  logic [15:0] fraction,
  input  logic [23:0] theta,
  input  logic        restart,
  input  logic        flush,
  input  logic        fe_lost,
  input  logic [7:0]  w,

  output logic [31:0] window_symbol,
  input  logic        window_ok,

  output logic        tag_in,
  output logic        tag_last,
  output logic        tag_abort,
  output logic [31:0] desc_symbol,
  output logic [23:0] desc_offset,
  output logic [23:0] desc_phase,
  output logic        desc_usable
);

  localparam logic [1:0] PASS     = 2'd0;
  localparam logic [1:0] CONVERGE = 2'd2;
  localparam logic [1:0] CANCEL   = 2'd3;

  logic        active;
  logic [15:0] next_window;
  logic [9:0]  count;
  logic        clean;
  logic [1:0]  mode_start;
  logic [23:0] centre_offset;
  logic [23:0] centre_phase;

  // The centre of the next window is at least 512 samples after the end of
  // this one, so its offset and phase are read in place with the descriptor.
  assign desc_offset = centre_offset;
  assign desc_phase  = centre_phase;

  // ---- start test ------------------------------------------------------------------
  // The playing symbol never runs more than a few symbols from the next
  // window, so the symbol tests compare 16-bit differences, and the next
  // window keeps only its low half. A window that opens takes its high half
  // from the playing symbol, less the borrow of the low halves.
  logic [15:0] symbols_ahead;
  logic        ahead_borrow;
  logic        start_due;
  logic [15:0] window_base;
  logic [15:0] window_base_next;
  logic        follow_symbol;

  assign {ahead_borrow, symbols_ahead} = {1'b0, symbol[15:0]} - {1'b0, next_window};
  assign start_due        = (!symbols_ahead[15] && symbols_ahead != 0)
                            || (symbols_ahead == 0 && offset >= {3'd0, w});
  assign follow_symbol    = restart || flush || (running && mode == PASS);
  assign window_base      = follow_symbol ? symbol[15:0] : window_symbol[15:0];
  assign window_base_next = window_base + 1'b1;

  // ---- centre offset ---------------------------------------------------------------
  // The centre sample is held and its offset worked out over the following
  // cycles, since it is read only when the window ends.
  logic [15:0] centre_symbols;
  logic [10:0] centre_whole_offset;
  logic [15:0] centre_fraction;
  logic [2:0]  centre_due;
  logic [3:0]  centre_case;
  logic signed [12:0] centre_whole;
  logic signed [28:0] centre_raw;
  logic signed [12:0] centre_shift;

  // the centre sample's distance from the window symbol's start
  always_comb begin
    unique casez (centre_case)
      4'b1???: centre_shift = -13'sd640;
      4'b01??: centre_shift = 13'sd512;
      default: centre_shift = -13'sd1792;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      centre_due    <= '0;
      centre_offset <= '0;
    end else begin
      centre_due <= {centre_due[1:0], slot && active && count == 10'd512 && !(restart || flush)};
      if (slot && count == 10'd512) begin
        centre_symbols      <= symbol[15:0] - window_symbol[15:0];
        centre_whole_offset <= offset;
        centre_fraction     <= fraction;
      end
      if (centre_due[0])
        centre_case <= {centre_symbols == 0, centre_symbols == 16'd1,
                        centre_symbols == 16'hFFFF, centre_symbols[15]};
      if (centre_due[1]) begin
        if (centre_case == 4'b0001)
          centre_whole <= -13'sd4096;
        else if (centre_case == 4'b0000)
          centre_whole <= 13'sd4095;
        else
          centre_whole <= $signed({2'b00, centre_whole_offset}) + centre_shift;
      end
      if (centre_due[2]) begin
        if (centre_raw[28:23] != {6{centre_raw[28]}})
          centre_offset <= {centre_raw[28], {23{~centre_raw[28]}}};
        else
          centre_offset <= centre_raw[23:0];
      end
    end
  end

  assign centre_raw = {centre_whole, centre_fraction};

  // ---- window sequence --------------------------------------------------------------
  // Runs at d4 on the lead sample. A restart or fault ends the open window
  // first, then the sample joins or opens one.
  always_ff @(posedge clk) begin
    if (rst) begin
      active        <= 1'b0;
      next_window   <= '0;
      window_symbol <= '0;
      count         <= '0;
      clean         <= 1'b0;
      mode_start    <= PASS;
      centre_phase  <= '0;
      tag_in        <= 1'b0;
      tag_last      <= 1'b0;
      tag_abort     <= 1'b0;
      desc_symbol   <= '0;
      desc_usable   <= 1'b0;
    end else if (slot) begin
      logic inside_window;
      logic member;
      inside_window = active;
      member = 1'b0;

      tag_abort <= 1'b0;
      tag_in    <= 1'b0;
      tag_last  <= 1'b0;

      // In pass-through the next window follows the symbol now playing.
      // Otherwise the windows missed during a fault would follow each other
      // back to back after it and overrun the flush.
      if (restart || flush) begin
        tag_abort     <= inside_window;
        inside_window = 1'b0;
      end
      if (follow_symbol)
        next_window <= window_base_next;

      if (running && mode != PASS && !(restart || flush)) begin
        if (!inside_window && start_due) begin
          inside_window          = 1'b1;
          window_symbol <= {symbol[31:16] - 16'(ahead_borrow), next_window};
          mode_start    <= mode;
          clean         <= !fe_lost;
          count         <= 10'd1;
          member          = 1'b1;
        end else if (inside_window) begin
          member  = 1'b1;
          clean <= clean && !fe_lost;
          count <= count + 1'b1;
          if (count == 10'd512)
            centre_phase <= theta;
          if (count == 10'd1023) begin
            inside_window        = 1'b0;
            next_window <= window_base_next;
            tag_last    <= 1'b1;
            desc_symbol <= window_symbol;
            desc_usable <= (mode == CONVERGE || mode == CANCEL) && clean && !fe_lost
                           && window_ok && mode_start == mode;
          end
        end
      end

      active <= inside_window;
      tag_in <= member;
    end
  end

endmodule
