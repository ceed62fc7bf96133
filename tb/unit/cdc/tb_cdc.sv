// ============================================================================
// tb_cdc.sv : crossing library testbench, resets in mid-traffic
// ============================================================================

`timescale 1ns/1ps

module tb_cdc;

    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) passed++;
        else begin
            failed++;
            $display("FAIL %0t %s", $time, what);
        end
    endtask

    // ---- clocks ------------------------------------------------------------
    // Periods drift slowly so that every phase between the edges is visited.
    logic fast_clk = 0, slow_clk = 0;
    real  fast_half = 5.0, slow_half = 6.3;

    always #(fast_half) fast_clk = ~fast_clk;
    always #(slow_half) slow_clk = ~slow_clk;
    always #997 begin
        fast_half = 4.6 + 0.8 * ($urandom % 1000) / 1000.0;
        slow_half = 5.9 + 1.4 * ($urandom % 1000) / 1000.0;
    end

    logic fast_rst = 1, slow_rst = 1;
    bit   resets_on = 1;
    realtime last_reset = 0;

    always @(posedge fast_clk) if (fast_rst) last_reset = $realtime;
    always @(posedge slow_clk) if (slow_rst) last_reset = $realtime;

    // ---- FIFOs, both directions and two depths -----------------------------
    localparam int FIFOS = 4;

    logic        f_wr_clk [FIFOS], f_rd_clk [FIFOS];
    logic        f_wr_rst [FIFOS], f_rd_rst [FIFOS];
    logic        f_wr_valid [FIFOS], f_wr_ready [FIFOS];
    logic        f_rd_valid [FIFOS], f_rd_ready [FIFOS];
    logic [15:0] f_wr_data [FIFOS], f_rd_data [FIFOS];

    for (genvar n = 0; n < FIFOS; n++) begin : fifo
        localparam int DEPTH = (n < 2) ? 4 : 16;
        logic [$clog2(DEPTH):0] wr_level, rd_level;

        assign f_wr_clk[n] = (n % 2 == 0) ? fast_clk : slow_clk;
        assign f_rd_clk[n] = (n % 2 == 0) ? slow_clk : fast_clk;
        assign f_wr_rst[n] = (n % 2 == 0) ? fast_rst : slow_rst;
        assign f_rd_rst[n] = (n % 2 == 0) ? slow_rst : fast_rst;

        gy_cdc_fifo #(.WIDTH(16), .DEPTH(DEPTH)) dut (
            .wr_clk(f_wr_clk[n]), .wr_rst(f_wr_rst[n]), .wr_valid(f_wr_valid[n]),
            .wr_ready(f_wr_ready[n]), .wr_data(f_wr_data[n]), .wr_level(wr_level),
            .rd_clk(f_rd_clk[n]), .rd_rst(f_rd_rst[n]), .rd_valid(f_rd_valid[n]),
            .rd_ready(f_rd_ready[n]), .rd_data(f_rd_data[n]), .rd_level(rd_level), .rd_flushing());

        int      sent = 0, received = 0;
        int      last = -1;
        realtime last_time = 0;
        bit      writing = 1;

        initial f_wr_data[n] = 0;
        always @(posedge f_wr_clk[n]) begin
            if (f_wr_valid[n] && f_wr_ready[n]) begin
                f_wr_data[n] <= f_wr_data[n] + 1'b1;
                sent++;
            end
            f_wr_valid[n] <= writing && ($urandom % 4 != 0);
        end

        // A reset on either side empties the FIFO, so once the flush has had
        // time to reach both sides no word written before the reset is read.
        int      flush_mark = 0, stale = 0;
        realtime flush_at = 0;

        always @(posedge fast_rst or posedge slow_rst) begin
            flush_mark = int'(f_wr_data[n]);
            flush_at   = $realtime;
        end

        always @(posedge f_rd_clk[n]) begin
            if (f_rd_valid[n] && f_rd_ready[n] && !f_rd_rst[n]
                && $realtime > flush_at + 200.0 && int'(f_rd_data[n]) < flush_mark) begin
                if (stale < 4)
                    $display("fifo %0d word %0d written before the reset at %0t", n, f_rd_data[n], flush_at);
                stale++;
            end
        end

        always @(posedge f_rd_clk[n]) begin
            if (f_rd_valid[n] && f_rd_ready[n] && !f_rd_rst[n]) begin
                received++;
                check(int'(f_rd_data[n]) > last, $sformatf("fifo %0d word %0d after %0d", n, f_rd_data[n], last));
                if (last_reset < last_time - 200.0)
                    check(int'(f_rd_data[n]) == last + 1,
                          $sformatf("fifo %0d gap %0d after %0d", n, f_rd_data[n], last));
                last      = f_rd_data[n];
                last_time = $realtime;
            end
            f_rd_ready[n] <= ($urandom % 3 != 0);
        end
    end

    // ---- pulse synchronizers ------------------------------------------------
    logic p_src_pulse [2], p_src_busy [2], p_dst_pulse [2];
    int   p_sent [2], p_received [2];

    for (genvar n = 0; n < 2; n++) begin : pulse
        wire src_clk = (n == 0) ? fast_clk : slow_clk;
        wire dst_clk = (n == 0) ? slow_clk : fast_clk;
        wire src_rst = (n == 0) ? fast_rst : slow_rst;
        wire dst_rst = (n == 0) ? slow_rst : fast_rst;

        gy_cdc_pulse dut (
            .src_clk(src_clk), .src_rst(src_rst), .src_pulse(p_src_pulse[n]),
            .src_busy(p_src_busy[n]), .dst_clk(dst_clk), .dst_rst(dst_rst),
            .dst_pulse(p_dst_pulse[n]));

        logic want = 0;
        bit   outstanding = 0;

        initial begin p_sent[n] = 0; p_received[n] = 0; end

        // Once busy falls, the pulse sent last is either delivered or dropped.
        assign p_src_pulse[n] = want && !p_src_busy[n];
        always @(posedge src_clk) begin
            if (p_src_pulse[n]) begin
                p_sent[n]++;
                outstanding = 1;
            end else if (!p_src_busy[n])
                outstanding = 0;
            want <= ($urandom % 2 == 0);
        end

        always @(posedge dst_clk)
            if (p_dst_pulse[n]) begin
                p_received[n]++;
                check(outstanding, $sformatf("pulse %0d delivered with none sent", n));
                outstanding = 0;
            end
    end

    // ---- handshakes -----------------------------------------------------------
    logic        h_src_valid [2], h_src_ready [2], h_dst_valid [2];
    logic [31:0] h_src_data [2], h_dst_data [2];

    for (genvar n = 0; n < 2; n++) begin : handshake
        wire src_clk = (n == 0) ? fast_clk : slow_clk;
        wire dst_clk = (n == 0) ? slow_clk : fast_clk;
        wire src_rst = (n == 0) ? fast_rst : slow_rst;
        wire dst_rst = (n == 0) ? slow_rst : fast_rst;

        gy_cdc_handshake #(.WIDTH(32)) dut (
            .src_clk(src_clk), .src_rst(src_rst), .src_valid(h_src_valid[n]),
            .src_ready(h_src_ready[n]), .src_data(h_src_data[n]),
            .dst_clk(dst_clk), .dst_rst(dst_rst), .dst_valid(h_dst_valid[n]),
            .dst_data(h_dst_data[n]));

        int      sent = 0, received = 0;
        longint  last = -1;
        realtime last_time = 0;

        initial h_src_data[n] = 0;
        always @(posedge src_clk) begin
            if (h_src_valid[n] && h_src_ready[n]) begin
                h_src_data[n] <= h_src_data[n] + 1;
                sent++;
            end
            h_src_valid[n] <= ($urandom % 2 == 0);
        end

        always @(posedge dst_clk)
            if (h_dst_valid[n]) begin
                received++;
                check(longint'(h_dst_data[n]) > last, $sformatf("handshake %0d word %0d after %0d", n, h_dst_data[n], last));
                if (last_reset < last_time - 200.0)
                    check(longint'(h_dst_data[n]) == last + 1,
                          $sformatf("handshake %0d gap %0d after %0d", n, h_dst_data[n], last));
                last      = h_dst_data[n];
                last_time = $realtime;
            end
    end

    // ---- level synchronizer -----------------------------------------------
    logic [3:0] l_in = 0, l_out;
    gy_cdc_level #(.WIDTH(4)) level (.clk(slow_clk), .rst(slow_rst), .level_in(l_in), .level_out(l_out));

    // ---- sequence ------------------------------------------------------------
    int sent_before [2];

    initial begin
        repeat (20) @(posedge slow_clk);
        fast_rst = 0;
        slow_rst = 0;

        // Resets of either side alone, in mid-traffic.
        repeat (60) begin
            repeat ($urandom % 300 + 20) @(posedge fast_clk);
            if ($urandom % 2) begin
                @(posedge fast_clk) fast_rst <= 1;
                repeat ($urandom % 4) @(posedge fast_clk);
                @(posedge fast_clk) fast_rst <= 0;
            end else begin
                @(posedge slow_clk) slow_rst <= 1;
                repeat ($urandom % 4) @(posedge slow_clk);
                @(posedge slow_clk) slow_rst <= 0;
            end
        end

        // Quiet run: every transfer must now arrive exactly once.
        repeat (50) @(posedge slow_clk);
        for (int n = 0; n < 2; n++) sent_before[n] = p_sent[n] - p_received[n];
        repeat (5000) @(posedge slow_clk);
        for (int n = 0; n < 2; n++) begin
            @(posedge fast_clk);
            wait (!p_src_busy[n]);
            repeat (8) @(posedge slow_clk);
            check(p_sent[n] - p_received[n] == sent_before[n],
                  $sformatf("pulse %0d sent %0d received %0d", n, p_sent[n], p_received[n]));
        end

        fifo[0].writing = 0; fifo[1].writing = 0; fifo[2].writing = 0; fifo[3].writing = 0;
        repeat (100) @(posedge slow_clk);
        check(fifo[0].last == int'(fifo[0].dut.wr_data) - 1 || fifo[0].received == 0, "fifo 0 drained");
        check(fifo[1].last == int'(fifo[1].dut.wr_data) - 1, "fifo 1 drained");
        check(fifo[2].last == int'(fifo[2].dut.wr_data) - 1, "fifo 2 drained");
        check(fifo[3].last == int'(fifo[3].dut.wr_data) - 1, "fifo 3 drained");
        check(fifo[0].stale + fifo[1].stale + fifo[2].stale + fifo[3].stale == 0,
              $sformatf("fifo words read after a flush: %0d %0d %0d %0d written before it",
                        fifo[0].stale, fifo[1].stale, fifo[2].stale, fifo[3].stale));

        l_in = 4'hA;
        repeat (3) @(posedge slow_clk);
        #1 check(l_out == 4'hA, "level crossing");

        $display("fifo words %0d %0d %0d %0d, pulses %0d %0d, handshakes %0d %0d",
                 fifo[0].received, fifo[1].received, fifo[2].received, fifo[3].received,
                 p_received[0], p_received[1], handshake[0].received, handshake[1].received);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1);
        $finish;
    end

    initial begin
        #20ms;
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1);
    end

endmodule
