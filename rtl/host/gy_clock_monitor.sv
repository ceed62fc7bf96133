// ============================================================================
// gy_clock_monitor.sv : index and front-end clock monitors
// ============================================================================

module gy_clock_monitor #(
    parameter int WINDOW_BITS = 17,
    parameter int IDX_SILENT  = 16,
    parameter int FE_SILENT   = 32
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic                   clk_idx,
    input  logic                   clk_rx,
    output logic                   idx_clock_good,
    output logic                   idx_clock_lost,
    output logic                   fe_clock_good,
    output logic [WINDOW_BITS-1:0] window
);

    // One divided edge per four clk_rx cycles gives 0.3 edges per mem cycle
    // at 120 MHz, accepted within +-1000 ppm.
    localparam longint WINDOW    = longint'(1) << WINDOW_BITS;
    localparam longint FE_LOW    = (WINDOW * 2997) / 10000;
    localparam longint FE_HIGH   = (WINDOW * 3003 + 9999) / 10000;
    localparam int     COUNT_BITS = WINDOW_BITS - 1;

    // ---- divided clocks ----------------------------------------------------
    // The dividers are initialized at configuration and never reset, so the
    // monitors watch the clocks themselves rather than the logic behind them.
    /* verilator lint_off PROCASSINIT */
    logic [1:0] idx_divider = '0;
    logic [2:0] rx_divider  = '0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk_idx)
        idx_divider <= idx_divider + 2'd1;

    always_ff @(posedge clk_rx)
        rx_divider <= rx_divider + 3'd1;

    // Each divided level lasts at least 25 ns, so every edge is seen by a
    // two-flop synchronizer at 100 MHz.
    logic idx_toggle, rx_toggle, idx_last, rx_last;

    gy_cdc_level #(.WIDTH(2)) toggle_sync (
        .clk       (clk),
        .rst       (rst),
        .level_in  ({idx_divider[1], rx_divider[2]}),
        .level_out ({idx_toggle, rx_toggle})
    );

    // ---- index clock -------------------------------------------------------
    // The silence count starts from zero at reset, so that a mem reset alone
    // never reports a loss, while a clock that stays stopped through it is
    // reported 16 cycles later. The clock counts as good only once an edge
    // has been seen since the reset.
    logic [$clog2(IDX_SILENT):0] idx_silent;
    logic                        idx_seen;

    always_ff @(posedge clk) begin
        idx_last <= idx_toggle;
        if (rst) begin
            idx_silent     <= '0;
            idx_seen       <= 1'b0;
            idx_clock_good <= 1'b0;
        end else begin
            if (idx_toggle != idx_last) begin
                idx_silent <= '0;
                idx_seen   <= 1'b1;
            end else if (idx_silent != ($clog2(IDX_SILENT)+1)'(IDX_SILENT))
                idx_silent <= idx_silent + 1'b1;
            idx_clock_good <= idx_seen && idx_silent < ($clog2(IDX_SILENT)+1)'(IDX_SILENT - 1);
        end
    end

    assign idx_clock_lost = idx_silent == ($clog2(IDX_SILENT)+1)'(IDX_SILENT);

    // ---- front-end clock ---------------------------------------------------
    // The count only ever steps by one from zero or one, and both bounds are
    // above one, so the bounds are kept as flags set when the count passes
    // them. This avoids two wide comparators. The flags hold, so the count may
    // wrap once it is past FE_HIGH, and half a window of bits is enough.
    logic [COUNT_BITS-1:0]      edges;
    logic [$clog2(FE_SILENT):0] rx_silent;
    logic                       last_in_range, in_range, stalled;
    logic                       above_low, above_high;

    assign in_range = above_low && !above_high;
    assign stalled  = rx_silent == ($clog2(FE_SILENT)+1)'(FE_SILENT);

    always_ff @(posedge clk) begin
        rx_last <= rx_toggle;
        if (rst) begin
            window        <= '0;
            edges         <= '0;
            above_low     <= 1'b0;
            above_high    <= 1'b0;
            rx_silent     <= '0;
            last_in_range <= 1'b0;
            fe_clock_good <= 1'b0;
        end else begin
            window <= window + 1'b1;

            if (rx_toggle != rx_last)
                rx_silent <= '0;
            else if (!stalled)
                rx_silent <= rx_silent + 1'b1;

            if (&window) begin
                edges         <= COUNT_BITS'(rx_toggle != rx_last);
                above_low     <= 1'b0;
                above_high    <= 1'b0;
                last_in_range <= in_range && !stalled;
                fe_clock_good <= in_range && last_in_range && !stalled;
            end else if (rx_toggle != rx_last) begin
                edges <= edges + 1'b1;
                if (64'(edges) == FE_LOW - 1)
                    above_low <= 1'b1;
                if (64'(edges) == FE_HIGH)
                    above_high <= 1'b1;
            end

            if (stalled) begin
                last_in_range <= 1'b0;
                fe_clock_good <= 1'b0;
            end
        end
    end

endmodule
