// ============================================================================
// gy_io_bench_top.sv : clock network and LVDS cells for place and route
// ============================================================================

module gy_io_bench_top (
    input  logic       fe_clk_p,
    input  logic       fe_frame_p,
    input  logic [3:0] fe_data_p,
    output logic       dm_clk_p,
    output logic       dm_frame_p,
    output logic [3:0] dm_data_p,
    input  logic       osc_25m,
    input  logic       idx_clk,
    input  logic       rst_n,
    output logic       irq_n,
    output logic       sdram_clk
);

    logic clk_rx_edge, clk_rx, clk_proc, clk_tx_edge, clk_tx, clk_mem;
    logic rst_rx, rst_proc, rst_tx, rst_mem, rst_idx;
    logic [3:0] rst_mem_rows;
    logic tx_on_f, tx_gear_reset, pll_f_lock, pll_h_lock, pll_l_lock, fe_present, holdover;

    // The host's frequency monitor is replaced by PLL_F lock here
    gy_clocks clocks (
        .fe_clk(fe_clk_p), .osc_25m, .clk_idx(idx_clk), .rst_n, .fe_clock_good(pll_f_lock),
        .hold_rx(1'b0), .hold_proc(1'b0), .hold_tx(1'b0), .hold_idx(1'b0),
        .clk_rx_edge, .clk_rx, .clk_proc, .clk_tx_edge, .clk_tx, .clk_mem,
        .rst_rx, .rst_proc, .rst_tx, .rst_mem, .rst_mem_rows, .rst_idx,
        .tx_on_f, .tx_gear_reset, .pll_f_lock, .pll_h_lock, .pll_l_lock, .fe_present, .holdover);

    logic        sample_strobe, strobe_ahead, sample_absent;
    logic [31:0] sample_index, tx_index;
    logic [95:0] rx_word, tx_word;
    logic        rx_aligned, rx_overflow, proc_underflow, tx_missing, tx_realigned;
    logic [3:0]  rx_level;

    gy_io io (
        .clk_rx_edge, .clk_rx, .rst_rx, .clk_proc, .rst_proc, .clk_tx_edge, .clk_tx, .rst_tx,
        .tx_on_f, .tx_gear_reset, .fe_frame(fe_frame_p), .fe_data(fe_data_p),
        .dm_clk(dm_clk_p), .dm_frame(dm_frame_p), .dm_data(dm_data_p),
        .sample_strobe, .strobe_ahead, .sample_absent, .sample_index, .rx_word, .tx_word,
        .rx_aligned, .rx_overflow, .proc_underflow, .tx_missing, .tx_realigned,
        .rx_level, .tx_index);

    // Two-sample delay standing in for the carriers
    logic [95:0] delay_word [2];

    always_ff @(posedge clk_proc)
        if (sample_strobe) begin
            delay_word[0] <= rx_word;
            delay_word[1] <= delay_word[0];
        end

    assign tx_word = delay_word[1];

    // Status kept alive on irq_n, mem clock forwarded as the SDRAM clock
    logic [7:0] status_mem;

    always_ff @(posedge clk_mem)
        status_mem <= {rx_aligned, rx_overflow, proc_underflow, tx_missing,
                       tx_realigned, fe_present, holdover,
                       pll_h_lock & pll_l_lock & ^tx_index & ^rx_level & ^sample_index & !sample_absent};

    assign irq_n = ~|status_mem | rst_mem | rst_idx;

    ODDRX1F sdram_clock (.SCLK(clk_mem), .RST(rst_mem), .D0(1'b1), .D1(1'b0), .Q(sdram_clk));

endmodule
