// ============================================================================
// fft_delay.sv : step-enabled delay line
// ============================================================================
module fft_delay #(
  parameter int WIDTH  = 36,
  parameter int LENGTH = 1,
  parameter bit OPEN   = 1'b0
) (
  // The register form uses neither address.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             clk,
  input  logic             step,
  input  logic [9:0]       write_address,
  input  logic [9:0]       read_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  import fft_pkg::*;

  localparam bit BLOCK = ring_block(LENGTH, OPEN);
  localparam int ABITS = ring_bits(LENGTH, OPEN);
  localparam int DEPTH = 2 ** ABITS;
  localparam int LEAD  = ring_lead(LENGTH, OPEN);

  generate
    if (OPEN) begin : open

      (* ram_style = "distributed" *) logic [WIDTH-1:0] cells [DEPTH];

      always_ff @(posedge clk) begin
        if (step)
          cells[write_address[ABITS-1:0]] <= data_in;
      end

      assign data_out = cells[read_address[ABITS-1:0]];

`ifndef SYNTHESIS
      always @(posedge clk) begin
        if (step)
          assert (ABITS'(read_address - write_address) == ABITS'(LEAD))
            else $error("open ring read address leads by %0d", ABITS'(read_address - write_address));
      end
`endif

    end else if (LENGTH == 1) begin : single

      always_ff @(posedge clk) begin
        if (step)
          data_out <= data_in;
      end

    end else begin : ring

      (* no_rw_check *) logic [WIDTH-1:0] cells [DEPTH];

      if (BLOCK) begin : block

        logic [WIDTH-1:0] read_data;

        always_ff @(posedge clk) begin
          if (step) begin
            cells[write_address[ABITS-1:0]] <= data_in;
            read_data <= cells[read_address[ABITS-1:0]];
            data_out  <= read_data;
          end
        end

      end else begin : distributed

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
