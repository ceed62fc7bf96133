// ============================================================================
// crossings.sv : two clocks and a delayed copy with eight crossings
// ============================================================================

module crossings (
    input  logic       clk_a,
    input  logic       clk_b,
    input  logic [3:0] d,
    input  logic       rst_n,
    output logic [3:0] q,
    output logic [2:0] owner,
    output logic       mark,
    output logic       parity,
    output logic       gated,
    output logic       request
);
    // ---- launch side -------------------------------------------------------
    logic       toggle = 1'b0;
    logic [3:0] word = '0;
    logic [2:0] owner_a = '0;

    always_ff @(posedge clk_a) begin
        toggle  <= ~toggle;
        if (toggle)
            word <= d;
        owner_a <= d[2:0];
    end

    // ---- toggle and word into clk_b ----------------------------------------
    logic       toggle_meta = 1'b0, toggle_sync = 1'b0, toggle_last = 1'b0;
    logic [3:0] word_b = '0;

    always_ff @(posedge clk_b) begin
        toggle_meta <= toggle;
        toggle_sync <= toggle_meta;
        toggle_last <= toggle_sync;
        if (toggle_sync != toggle_last)
            word_b <= word;
    end

    assign q = word_b;

    // ---- owner bits --------------------------------------------------------
    logic [2:0] owner_meta = '0, owner_sync = '0;

    always_ff @(posedge clk_b) begin
        owner_meta <= owner_a;
        owner_sync <= owner_meta;
    end

    assign owner = owner_sync;

    // ---- two launch registers through one LUT --------------------------------
    // The parity of a gray count changes with exactly one of its bits, so the
    // XOR ahead of the first flop cannot glitch. A second synchronizer takes
    // one clk_a register through a LUT with an enable of its own clock.
    logic [1:0] gray = '0;
    logic       parity_meta = 1'b0, parity_sync = 1'b0;
    logic       enable_b = 1'b0, gated_meta = 1'b0, gated_sync = 1'b0;

    always_ff @(posedge clk_a)
        if (toggle)
            gray <= {gray[0], ~gray[1]};

    always_ff @(posedge clk_b) begin
        parity_meta <= gray[1] ^ gray[0];
        parity_sync <= parity_meta;
        enable_b    <= d[3];
        gated_meta  <= toggle & enable_b;
        gated_sync  <= gated_meta;
    end

    assign parity = parity_sync;
    assign gated  = gated_sync;

    // ---- pad and one register into a reset request ---------------------------
    logic hold_a = 1'b0, request_meta = 1'b1, request_sync = 1'b1;

    always_ff @(posedge clk_a)
        hold_a <= d[1] & toggle;

    always_ff @(posedge clk_b) begin
        request_meta <= !rst_n || hold_a;
        request_sync <= request_meta;
    end

    assign request = request_sync;

    // ---- timed flop into a delayed copy of clk_a -----------------------------
    // The data runs through twelve LUT buffers, longer than the clock's own delay,
    // so the capture flop holds.
    logic       late_clock;
    logic [11:0] chain;
    logic       mark_late = 1'b0, mark_out = 1'b0;

    (* keep *) LUT4 #(.INIT(16'hAAAA)) delay (.A(clk_a), .B(1'b0), .C(1'b0), .D(1'b0), .Z(late_clock));

    (* keep *) LUT4 #(.INIT(16'hAAAA)) first (.A(toggle), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain[0]));
    for (genvar i = 1; i < 12; i++) begin : g_chain
        (* keep *) LUT4 #(.INIT(16'hAAAA)) step (.A(chain[i-1]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain[i]));
    end

    always_ff @(posedge late_clock) begin
        mark_late <= chain[11];
        mark_out  <= mark_late;
    end

    assign mark = mark_out;
endmodule

(* blackbox *)
module LUT4 #(parameter [15:0] INIT = 16'h0000) (input A, B, C, D, output Z);
endmodule
