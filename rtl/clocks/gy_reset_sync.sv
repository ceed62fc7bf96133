// ============================================================================
// gy_reset_sync.sv : per-domain synchronous reset generator
// ============================================================================

module gy_reset_sync #(
    parameter int HOLD_CYCLES = 16,
    parameter int COPIES      = 0
) (
    input  logic                               clk,
    input  logic                               request,
    output logic                               rst,
    output logic [(COPIES > 0 ? COPIES : 1)-1:0] rst_copy
);

    localparam int COUNT_BITS = $clog2(HOLD_CYCLES + 1);

    /* verilator lint_off PROCASSINIT */
    (* ASYNC_REG = "TRUE" *) logic first = 1'b1;
    (* ASYNC_REG = "TRUE" *) logic second = 1'b1;
    logic [COUNT_BITS-1:0] count = '0;
    logic                  held = 1'b1;

    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk) begin
        first  <= request;
        second <= first;

        if (second) begin
            count <= '0;
            held  <= 1'b1;
        end else if (held) begin
            if (count == COUNT_BITS'(HOLD_CYCLES - 1))
                held <= 1'b0;
            count <= count + 1'b1;
        end
    end

    assign rst = held;

    // Copies of held for loads far from the generator, each with the same
    // next state, so they switch in the same cycle as rst
    if (COPIES > 0) begin : copies
        for (genvar k = 0; k < COPIES; k++) begin : copy
            /* verilator lint_off PROCASSINIT */
            logic held_copy = 1'b1;
            /* verilator lint_on PROCASSINIT */

            (* keep *) always_ff @(posedge clk)
                if (second)
                    held_copy <= 1'b1;
                else if (held && count == COUNT_BITS'(HOLD_CYCLES - 1))
                    held_copy <= 1'b0;

            assign rst_copy[k] = held_copy;
        end
    end else begin : no_copies
        assign rst_copy = held;
    end

endmodule
