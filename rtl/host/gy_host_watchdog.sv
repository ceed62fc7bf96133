// ============================================================================
// gy_host_watchdog.sv : per-carrier symbol heartbeat watchdog
// ============================================================================

module gy_host_watchdog #(
    parameter int LIMIT_BITS = 15
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic [LIMIT_BITS-1:0] now,
    input  logic                  run,
    input  logic [3:0]            enable,
    input  logic [3:0]            heartbeat,
    input  logic                  restart,
    output logic [3:0]            expired
);

    // ---- expiry marks ------------------------------------------------------
    // Each carrier keeps the time of its last restart of the count instead of
    // a counter of its own. The count reaches its limit exactly when the
    // shared time comes round to the mark again, 2^LIMIT_BITS cycles later.
    logic [LIMIT_BITS-1:0] mark [4];
    logic [3:0]            clear;

    // A heartbeat in the expiry cycle wins, so the timer restarts and no
    // expiry is reported.
    always_comb
        for (int c = 0; c < 4; c++) begin
            expired[c] = run && enable[c] && !restart && !heartbeat[c] && now == mark[c];
            clear[c]   = rst || !run || !enable[c] || restart || heartbeat[c] || expired[c];
        end

    // The time is cleared by the same reset, so the mark for a reset is the
    // time one cycle before zero.
    always_ff @(posedge clk)
        for (int c = 0; c < 4; c++)
            if (rst)
                mark[c] <= '1;
            else if (clear[c])
                mark[c] <= now;

endmodule
