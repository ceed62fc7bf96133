// ============================================================================
// residual_feed.sv : flush FIFO and residual FFT of the window
// ============================================================================
module residual_feed (
  input  logic        clk,
  input  logic        rst,

  input  logic        sample_valid,
  input  logic [11:0] sample_re,
  input  logic [11:0] sample_im,
  input  logic        abort,

  output logic        res_valid,
  output logic [9:0]  res_index,
  output logic [17:0] res_re,
  output logic [17:0] res_im,

  output logic        overflow,
  output logic [8:0]  fill_peak
);

  // ---- FIFO ---------------------------------------------------------------------
  // The pointers carry one bit above the address, so their difference is
  // the fill. A read needs a fill of one or more and a write one of 255 or
  // less, so they never meet on one entry and the block RAM is mapped
  // without collision logic.
  (* no_rw_check *) logic [23:0] fifo [0:255];
  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic [8:0]  fill;
  logic        read;
  logic [23:0] read_data;
  logic        full;
  logic        abort_taken;

  assign fill = write_pointer - read_pointer;
  assign full = fill[8];

  // The block RAM is read in every cycle and its word is taken only after a
  // read, so the read decision reaches no port of the block RAM. The address
  // of a cycle without a read may be the one being written, whose word is
  // never taken.
  always_ff @(posedge clk) begin
    if (sample_valid && !full)
      fifo[write_pointer[7:0]] <= {sample_re, sample_im};
    read_data <= fifo[read_pointer[7:0]];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      overflow      <= 1'b0;
      fill_peak     <= '0;
    end else begin
      logic written;
      written  = sample_valid && !full;
      overflow <= sample_valid && full;
      if (written)
        write_pointer <= write_pointer + 1'b1;
      if (read)
        read_pointer <= read_pointer + 1'b1;
      if (fill > fill_peak)
        fill_peak <= fill;
    end
  end

  // ---- frame accounting on the write side -----------------------------------------
  // The FIFO never holds samples of two windows, so an abort only has to
  // tell the feed how many samples of the open frame will ever arrive.
  logic [10:0] written_count;
  logic        abort_pending;
  logic [10:0] abort_length;

  always_ff @(posedge clk) begin
    if (rst) begin
      written_count <= '0;
      abort_pending <= 1'b0;
      abort_length  <= '0;
    end else begin
      if (abort) begin
        abort_pending <= 1'b1;
        abort_length  <= written_count + 11'(sample_valid && !full);
        written_count <= '0;
      end else if (sample_valid && !full) begin
        written_count <= (written_count == 11'd1023) ? 11'd0 : written_count + 1'b1;
      end
      if (abort_taken)
        abort_pending <= 1'b0;
    end
  end

  // ---- feed --------------------------------------------------------------------------
  // A window frame is followed by a frame of zeros pushed at full rate; the
  // engine gives a window's outputs while the zeros go in. An aborted frame
  // is padded with zeros and needs no flush of its own.
  typedef enum logic [1:0] {WINDOW, PAD, ZERO} feed_state_t;

  feed_state_t state;
  logic [10:0] issued;
  logic        read_pending;
  logic [9:0]  frame_position;
  logic [10:0] limit;
  logic        push;
  logic [17:0] push_re;
  logic [17:0] push_im;

  assign limit = (abort_pending && abort_length < 11'd1024) ? abort_length : 11'd1024;
  assign read  = (state == WINDOW) && fill != 0 && issued < limit;

  assign push    = read_pending || state == PAD || state == ZERO;
  logic [23:0] push_word;

  assign push_word = read_pending ? read_data : '0;
  assign push_re   = {{6{push_word[23]}}, push_word[23:12]};
  assign push_im   = {{6{push_word[11]}}, push_word[11:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= WINDOW;
      issued         <= '0;
      read_pending   <= 1'b0;
      frame_position <= '0;
      abort_taken    <= 1'b0;
    end else begin
      read_pending <= read;
      abort_taken  <= 1'b0;
      if (push)
        frame_position <= frame_position + 1'b1;
      if (read)
        issued <= issued + 1'b1;

      unique case (state)
        WINDOW: begin
          if (!read && !read_pending && issued == limit) begin
            issued <= '0;
            if (limit != 11'd1024) begin
              abort_taken <= 1'b1;
              if (frame_position != 0)
                state <= PAD;
            end else begin
              state <= ZERO;
            end
          end
        end
        PAD: begin
          if (frame_position == 10'd1023)
            state <= WINDOW;
        end
        ZERO: begin
          if (frame_position == 10'd1023)
            state <= WINDOW;
        end
        default: state <= WINDOW;
      endcase
    end
  end

  // ---- engine and frame tags ----------------------------------------------------------
  logic        fft_valid;
  logic [17:0] fft_re;
  logic [17:0] fft_im;
  logic [9:0]  fft_index;
  logic [1:0]  push_frame;
  logic [1:0]  out_frame;
  logic        tag_pass [4];

  // The input is the 12-bit residual, which cannot reach the saturation
  // limits of any stage. Both W16 rotations stay in carry chains,
  // because full multiplier rows congest the routing around them.
  fft1024 #(
    .INVERSE      (1'b0),
    .SATURATE     (1'b0),
    .CONSTANT_DSP (10'h000)
  ) fft (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (push),
    .in_re     (push_re),
    .in_im     (push_im),
    .out_valid (fft_valid),
    .out_re    (fft_re),
    .out_im    (fft_im),
    .out_index (fft_index)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      push_frame <= '0;
      out_frame  <= '0;
      for (int i = 0; i < 4; i++)
        tag_pass[i] <= 1'b0;
    end else begin
      if (push && frame_position == 10'd1023) begin
        push_frame           <= push_frame + 1'b1;
        tag_pass[push_frame] <= (state == WINDOW);
      end
      if (fft_valid && fft_index == 10'd1023)
        out_frame <= out_frame + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      res_index <= '0;
      res_re    <= '0;
      res_im    <= '0;
    end else begin
      res_valid <= fft_valid && tag_pass[out_frame];
      res_index <= fft_index;
      res_re    <= fft_re;
      res_im    <= fft_im;
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst && overflow)
      $error("residual_feed: flush FIFO overflow");
    if (!rst && abort && abort_pending)
      $error("residual_feed: second abort before the first was taken");
  end
`endif

endmodule
