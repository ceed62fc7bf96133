// ============================================================================
// fft_delay.sv : step-enabled delay line
// ============================================================================
module fft_delay
  import fft_pkg::*;
#(
  parameter int    WIDTH  = 36,
  parameter int    LENGTH = 1,
  parameter int    FORM   = SHIFT
) (
  // The register chain uses neither address.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             clk,
  input  logic             step,
  input  logic [9:0]       write_address,
  input  logic [9:0]       read_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  localparam int ABITS = ring_bits(LENGTH);
  localparam int DEPTH = 2 ** ABITS;
  localparam int LEAD  = ring_lead(LENGTH, FORM);

  generate
    if (FORM == SHIFT) begin : chain

      logic [WIDTH-1:0] taps [LENGTH];

      always_ff @(posedge clk) begin
        if (step) begin
          taps[0] <= data_in;
          for (int k = 1; k < LENGTH; k++)
            taps[k] <= taps[k - 1];
        end
      end

      assign data_out = taps[LENGTH - 1];

    end else begin : ring

      // Block RAM never reads the word being written, so it is marked to keep
      // synthesis from adding a collision bypass. LUT RAM may read that word
      // and then returns the old value.
      if (FORM == BLOCK) begin : block

        (* ram_style = "block", no_rw_check *) logic [WIDTH-1:0] cells [DEPTH];
        logic [WIDTH-1:0] read_data;

        always_ff @(posedge clk) begin
          if (step) begin
            cells[write_address[ABITS-1:0]] <= data_in;
            read_data <= cells[read_address[ABITS-1:0]];
            data_out  <= read_data;
          end
        end

      end else begin : distributed

        (* ram_style = "distributed" *) logic [WIDTH-1:0] cells [DEPTH];

        always_ff @(posedge clk) begin
          if (step) begin
            cells[write_address[ABITS-1:0]] <= data_in;
            data_out <= cells[read_address[ABITS-1:0]];
          end
        end

      end

`ifndef SYNTHESIS
      always @(posedge clk) begin
        if (step)
          assert (ABITS'(read_address - write_address) == ABITS'(LEAD))
            else $error("ring read address leads by %0d", ABITS'(read_address - write_address));
      end
`endif

    end
  endgenerate

endmodule
