// ============================================================================
// gy_cdc_fifo.sv : gray-coded asynchronous FIFO
// ============================================================================

module gy_cdc_fifo #(
    parameter int WIDTH = 16,
    parameter int DEPTH = 16
) (
    input  logic                   wr_clk,
    input  logic                   wr_rst,
    input  logic                   wr_valid,
    output logic                   wr_ready,
    input  logic [WIDTH-1:0]       wr_data,
    output logic [$clog2(DEPTH):0] wr_level,

    input  logic                   rd_clk,
    input  logic                   rd_rst,
    output logic                   rd_valid,
    input  logic                   rd_ready,
    output logic [WIDTH-1:0]       rd_data,
    output logic [$clog2(DEPTH):0] rd_level,
    output logic                   rd_flushing
);

    localparam int AW = $clog2(DEPTH);

    typedef enum logic [1:0] {RUN, DRAIN, ASK} flush_t;

    function automatic logic [AW:0] to_gray(input logic [AW:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [AW:0] to_binary(input logic [AW:0] gray);
        logic [AW:0] value;
        value[AW] = gray[AW];
        for (int i = AW - 1; i >= 0; i--)
            value[i] = value[i+1] ^ gray[i];
        return value;
    endfunction

    logic [WIDTH-1:0] store [DEPTH];

    // ---- flush handshake ---------------------------------------------------
    // A reset on either side empties the FIFO on both sides. The side in
    // reset clears its own pointer only after the other side acknowledges
    // that it is held with its pointer cleared, so neither side ever sees a
    // pointer jump that is not a single gray step.
    // Each request leaves its side from a register of its own, so the first
    // flop of the other side's synchronizer never takes a decode of two
    // state bits, which could pulse while the state moves.
    flush_t wr_flush, rd_flush, wr_flush_next, rd_flush_next;
    logic   wr_request, rd_request;
    logic   wr_acknowledge, rd_acknowledge;
    logic   wr_hold, rd_hold;
    logic   wr_clear, rd_clear;

    (* async_reg = "true" *) logic [1:0] wr_request_sync, rd_request_sync;
    (* async_reg = "true" *) logic [1:0] wr_acknowledge_sync, rd_acknowledge_sync;

    always_comb begin
        wr_flush_next = wr_flush;
        case (wr_flush)
            RUN:     if (wr_rst) wr_flush_next = DRAIN;
            DRAIN:   if (!rd_acknowledge_sync[1]) wr_flush_next = ASK;
            ASK:     if (rd_acknowledge_sync[1] && !wr_rst) wr_flush_next = RUN;
            default: wr_flush_next = DRAIN;
        endcase

        rd_flush_next = rd_flush;
        case (rd_flush)
            RUN:     if (rd_rst) rd_flush_next = DRAIN;
            DRAIN:   if (!wr_acknowledge_sync[1]) rd_flush_next = ASK;
            ASK:     if (wr_acknowledge_sync[1] && !rd_rst) rd_flush_next = RUN;
            default: rd_flush_next = DRAIN;
        endcase
    end

    always_ff @(posedge wr_clk) begin
        rd_request_sync     <= {rd_request_sync[0], rd_request};
        rd_acknowledge_sync <= {rd_acknowledge_sync[0], rd_acknowledge};
        wr_acknowledge      <= rd_request_sync[1];
        wr_flush            <= wr_flush_next;
        wr_request          <= (wr_flush_next == ASK);
    end

    always_ff @(posedge rd_clk) begin
        wr_request_sync     <= {wr_request_sync[0], wr_request};
        wr_acknowledge_sync <= {wr_acknowledge_sync[0], wr_acknowledge};
        rd_acknowledge      <= wr_request_sync[1];
        rd_flush            <= rd_flush_next;
        rd_request          <= (rd_flush_next == ASK);
    end

    assign wr_hold  = wr_rst || wr_flush != RUN || rd_request_sync[1];
    assign rd_hold  = rd_rst || rd_flush != RUN || wr_request_sync[1];
    assign rd_flushing = rd_hold;
    assign wr_clear = (wr_request && rd_acknowledge_sync[1]) || rd_request_sync[1];
    assign rd_clear = (rd_request && wr_acknowledge_sync[1]) || wr_request_sync[1];

    // ---- write side --------------------------------------------------------
    logic [AW:0] wr_binary, wr_gray, rd_gray_seen;
    logic        wr_full, wr_take;

    (* async_reg = "true" *) logic [AW:0] rd_gray_meta, rd_gray_sync;

    assign wr_full  = (wr_gray == {~rd_gray_sync[AW:AW-1], rd_gray_sync[AW-2:0]});
    assign wr_ready = !wr_hold && !wr_full;
    assign wr_take  = wr_valid && wr_ready;

    always_ff @(posedge wr_clk) begin
        if (wr_hold) begin
            rd_gray_meta <= '0;
            rd_gray_sync <= '0;
        end else begin
            rd_gray_meta <= rd_gray_seen;
            rd_gray_sync <= rd_gray_meta;
        end

        if (wr_clear) begin
            wr_binary <= '0;
            wr_gray   <= '0;
        end else if (wr_take) begin
            wr_binary <= wr_binary + 1'b1;
            wr_gray   <= to_gray(wr_binary + 1'b1);
        end

        if (wr_take)
            store[wr_binary[AW-1:0]] <= wr_data;
    end

    assign wr_level = wr_binary - to_binary(rd_gray_sync);

    // ---- read side ---------------------------------------------------------
    logic [AW:0] rd_binary, rd_gray;
    logic        rd_empty, rd_fetch;

    (* async_reg = "true" *) logic [AW:0] wr_gray_meta, wr_gray_sync;

    assign rd_gray_seen = rd_gray;
    assign rd_empty     = (rd_gray == wr_gray_sync);
    assign rd_fetch     = !rd_hold && !rd_empty && (!rd_valid || rd_ready);

    always_ff @(posedge rd_clk) begin
        if (rd_hold) begin
            wr_gray_meta <= '0;
            wr_gray_sync <= '0;
        end else begin
            wr_gray_meta <= wr_gray;
            wr_gray_sync <= wr_gray_meta;
        end

        if (rd_clear) begin
            rd_binary <= '0;
            rd_gray   <= '0;
        end else if (rd_fetch) begin
            rd_binary <= rd_binary + 1'b1;
            rd_gray   <= to_gray(rd_binary + 1'b1);
        end

        if (rd_hold)
            rd_valid <= 1'b0;
        else if (rd_fetch)
            rd_valid <= 1'b1;
        else if (rd_ready)
            rd_valid <= 1'b0;

        if (rd_fetch)
            rd_data <= store[rd_binary[AW-1:0]];
    end

    assign rd_level = to_binary(wr_gray_sync) - rd_binary + {{AW{1'b0}}, rd_valid};

`ifndef SYNTHESIS
    // ---- pointer invariants ------------------------------------------------
    // Either side sees the other's pointer at most DEPTH ahead or behind and
    // every pointer moves by one gray step, so no word is lost or repeated.
    initial assert (DEPTH >= 4 && (1 << AW) == DEPTH)
        else $fatal(1, "gy_cdc_fifo: DEPTH must be a power of two, at least 4");

    logic [AW:0] wr_gray_before, rd_gray_before, wr_step, rd_step;
    logic        wr_clear_before, rd_clear_before;

    assign wr_step = wr_gray ^ wr_gray_before;
    assign rd_step = rd_gray ^ rd_gray_before;

    // request registers track their state
    bit wr_started, rd_started;

    always @(posedge wr_clk) begin
        if (wr_started)
            assert (wr_request == (wr_flush == ASK))
                else $fatal(1, "gy_cdc_fifo: write request register differs from its flush state");
        wr_started <= 1'b1;
    end

    always @(posedge rd_clk) begin
        if (rd_started)
            assert (rd_request == (rd_flush == ASK))
                else $fatal(1, "gy_cdc_fifo: read request register differs from its flush state");
        rd_started <= 1'b1;
    end

    always @(posedge wr_clk) begin
        if (!wr_hold)
            assert (32'(wr_level) <= DEPTH)
                else $fatal(1, "gy_cdc_fifo: write level %0d above depth", wr_level);
        if (!wr_hold && !wr_clear_before)
            assert ((wr_step & (wr_step - 1'b1)) == '0)
                else $fatal(1, "gy_cdc_fifo: write pointer moved by more than one step");
        wr_gray_before  <= wr_gray;
        wr_clear_before <= wr_clear;
    end

    always @(posedge rd_clk) begin
        if (!rd_hold)
            assert (32'(rd_level) <= DEPTH + 1)
                else $fatal(1, "gy_cdc_fifo: read level %0d above depth", rd_level);
        if (!rd_hold && !rd_clear_before)
            assert ((rd_step & (rd_step - 1'b1)) == '0)
                else $fatal(1, "gy_cdc_fifo: read pointer moved by more than one step");
        rd_gray_before  <= rd_gray;
        rd_clear_before <= rd_clear;
    end
`endif

endmodule
