// ============================================================================
// tb_sdram_ctrl.sv : delay buffer against the SDRAM and index bus models
// ============================================================================

`timescale 1ns/1ps

module tb_sdram_ctrl;

    import index_source_pkg::*;

    localparam int PERIOD_MEM  = 5760;    // mem cycles per symbol period
    localparam int BUDGET      = 3547;    // 61.6 % of a symbol period
    localparam int REFRESH_AVG = 78125;   // 781.25 cycles, in hundredths

    int passed = 0;
    int failed = 0;
    bit broken = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
            $display("ok   %s", what);
        end else begin
            failed++;
            $display("FAIL %s", what);
        end
    endtask

    // ---- clocks and resets -----------------------------------------------------
    logic clk_mem = 0, clk_proc = 0;
    logic rst_idx = 1, rst_mem = 1, rst_proc = 1;

    always #5.0  clk_mem  = ~clk_mem;
    always #6.25 clk_proc = ~clk_proc;

    // ---- models and unit -----------------------------------------------------
    logic        idx_clk, idx_valid, idx_sor;
    logic [7:0]  idx_data;
    logic [1:0]  idx_carrier;
    logic [15:0] idx_late = 16'd64;

    index_source #(.SEED(5)) source (
        .idx_clk(idx_clk), .idx_data(idx_data), .idx_valid(idx_valid),
        .idx_sor(idx_sor), .idx_carrier(idx_carrier));

    wire  [15:0] sdram_dq;
    logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    logic [1:0]  sdram_ba, sdram_dqm;
    logic [12:0] sdram_a;

    // Clock and command delay to the part, which is also the read round trip
`ifndef SDRAM_DELAY_NS
`define SDRAM_DELAY_NS 5.0
`endif

    sdram_model #(.FATAL(0), .INPUT_DELAY_NS(`SDRAM_DELAY_NS)) sdram (
        .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
        .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a),
        .dq(sdram_dq), .dqm(sdram_dqm));

    logic         idx_locked, idx_late_event, rec_stamp;
    logic [1:0]   rec_carrier;
    logic [31:0]  rec_symbol;
    logic         sdram_ready, stat_record, stat_invalid, stat_miss, sdram_busy;
    logic [3:0]   pf_req = '0;
    logic [127:0] pf_symbol = '0;
    logic [3:0]   pf_word_valid, pf_done, pf_ok;
    logic [63:0]  pf_word;

    gy_mem dut (
        .clk_idx(idx_clk), .rst_idx(rst_idx),
        .idx_data(idx_data), .idx_valid(idx_valid), .idx_sor(idx_sor), .idx_carrier(idx_carrier),
        .idx_late(idx_late), .idx_locked(idx_locked), .idx_late_event(idx_late_event),
        .rec_stamp(rec_stamp), .rec_carrier(rec_carrier), .rec_symbol(rec_symbol),
        .clk_mem(clk_mem), .rst_mem(rst_mem), .rst_rows({4{rst_mem}}), .sdram_ready(sdram_ready),
        .stat_record(stat_record), .stat_invalid(stat_invalid),
        .stat_miss(stat_miss), .sdram_busy(sdram_busy),
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dq(sdram_dq), .sdram_dqm(sdram_dqm),
        .clk_proc(clk_proc), .rst_proc(rst_proc),
        .pf_req(pf_req), .pf_symbol(pf_symbol), .pf_word_valid(pf_word_valid), .pf_word(pf_word),
        .pf_done(pf_done), .pf_ok(pf_ok));

    // ---- expected rows -------------------------------------------------------
    // Each stamp is paired with the next record the bus model sent. The row
    // image is built here from the record bytes and its checks.
    typedef logic [15:0] row_t [424];

    row_t   expect_row [int];
    longint expect_symbol [int];
    bit     expect_valid [int];
    longint stamp_time [int];
    longint ready_cycle = -1;
    bit     written [int];
    int     open_row [4];
    int     stamps = 0;
    longint last_symbol [4];

    function automatic int row_key(input int bank, input longint symbol);
        return bank * 8192 + int'(symbol % 8192);
    endfunction

    always @(posedge idx_clk) begin
        if (!rst_idx && rec_stamp) begin
            record_t r;
            row_t    image;
            logic [15:0] parity;
            bit      valid;
            if (source.sent.size() == 0) begin
                check(0, "stamp without a record sent by the bus model");
            end else begin
                r = source.sent.pop_front();
                valid = r.checksum_good && r.pilots_good && r.length == 842 && !r.gap &&
                        r.carrier_field == r.carrier;
                for (int i = 0; i < 420; i++)
                    image[i] = {r.bytes[2 * i + 2], r.bytes[2 * i + 1]};
                image[420] = rec_symbol[15:0];
                image[421] = rec_symbol[31:16];
                image[422] = {10'd0, r.pilots_good, r.checksum_good, 1'b1, r.carrier_field == r.carrier,
                              r.length == 842 && !r.gap, valid};
                parity = 0;
                for (int i = 0; i < 423; i++) parity ^= image[i];
                image[423] = parity;
                expect_row[row_key(rec_carrier, rec_symbol)]    = image;
                expect_symbol[row_key(rec_carrier, rec_symbol)] = rec_symbol;
                expect_valid[row_key(rec_carrier, rec_symbol)]  = valid;
                stamp_time[row_key(rec_carrier, rec_symbol)]    = mem_cycle;
                last_symbol[rec_carrier] = rec_symbol;
                stamps++;
            end
        end
    end

    // ---- SDRAM command monitor -------------------------------------------------
    // Commands are decoded where the unit drives them. Occupied cycles are
    // those with a burst running, or inside tRCD, tRP or tRFC of a command.
    longint mem_cycle = 0;
    longint refresh_last = -1, refresh_count = 0, refresh_max_gap = 0;
    longint refresh_first = -1;
    longint burst_end_cycle = -100;
    int     refresh_after_burst = 0;
    bit     bursting = 0;
    int     burst_length = 0;
    int     wait_left = 0;
    longint occupied = 0, window_start = 0, window_worst = 0;
    int     windows = 0;
    bit     measure = 0;
    int     reads_of_bank [4];
    int     writes_of_bank [4];

    always @(posedge clk_mem) begin
        logic [3:0] command;
        mem_cycle++;
        command = {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
        if (wait_left > 0) wait_left--;
        if (bursting) begin
            burst_length++;
            if (burst_length >= 512) bursting = 0;
        end
        case (command)
            4'b0001: begin
                if (refresh_last >= 0 && mem_cycle - refresh_last > refresh_max_gap)
                    refresh_max_gap = mem_cycle - refresh_last;
                if (refresh_first < 0) refresh_first = mem_cycle;
                if (mem_cycle - burst_end_cycle <= 8) refresh_after_burst++;
                refresh_last = mem_cycle;
                refresh_count++;
                wait_left = 7;
            end
            4'b0011: begin
                open_row[sdram_ba] = sdram_a;
                if (wait_left < 2) wait_left = 2;
            end
            4'b0010: begin
                if (bursting) burst_end_cycle = mem_cycle;
                bursting = 0;
                if (wait_left < 2) wait_left = 2;
            end
            4'b0110: begin
                bursting = 0;
                burst_end_cycle = mem_cycle;
            end
            4'b0101, 4'b0100: begin
                bursting = 1;
                burst_length = 0;
                if (command == 4'b0101) reads_of_bank[sdram_ba]++;
                else begin
                    writes_of_bank[sdram_ba]++;
                    written[sdram_ba * 8192 + open_row[sdram_ba]] = 1;
                end
            end
            default: ;
        endcase
        if (measure) begin
            if (bursting || wait_left > 0 || command != 4'b0111) occupied++;
            if (mem_cycle - window_start == PERIOD_MEM) begin
                if (occupied > window_worst) window_worst = occupied;
                windows++;
                occupied = 0;
                window_start = mem_cycle;
            end
        end
    end

    int rows_written = 0, rows_invalid = 0, misses = 0;
    always @(posedge clk_mem)
        if (!rst_mem) begin
            rows_written += stat_record;
            rows_invalid += stat_invalid;
            misses       += stat_miss;
        end

    // ---- prefetch monitor ---------------------------------------------------
    logic [15:0] got_words [4][$];
    bit          got_done [4];
    bit          got_ok [4];
    int          stray_words = 0;
    int          prefetch_unusable = 0;

    always @(posedge clk_proc)
        for (int c = 0; c < 4; c++) begin
            if (pf_word_valid[c]) got_words[c].push_back(pf_word[16 * c +: 16]);
            if (pf_done[c]) begin
                got_done[c] = 1;
                got_ok[c]   = pf_ok[c];
            end
        end

    // One row of carrier c. `outcome` is 1 when the row came back with pf_ok
    // set and every word right, 0 with pf_ok clear, -1 on a timeout and -2 on
    // wrong data or length.
    task automatic prefetch(input int c, input longint symbol, input int timeout_cycles,
                            output int outcome, output int cycles);
        int key;
        key = row_key(c, symbol);
        got_words[c].delete();
        got_done[c] = 0;
        @(negedge clk_proc);
        pf_symbol[32 * c +: 32] = 32'(symbol);
        pf_req[c] = 1'b1;
        @(negedge clk_proc);
        pf_req[c] = 1'b0;
        collect(c, symbol, timeout_cycles, outcome, cycles);
    endtask

    // Waits for the row after the request pulse and judges it
    task automatic collect(input int c, input longint symbol, input int timeout_cycles,
                           output int outcome, output int cycles);
        int key;
        key = row_key(c, symbol);
        cycles = 0;
        while (!got_done[c] && cycles < timeout_cycles) begin
            @(posedge clk_proc);
            cycles++;
        end
        if (!got_done[c]) outcome = -1;
        else if (!got_ok[c]) begin
            outcome = 0;
            prefetch_unusable++;
        end
        else begin
            int first;
            first = -1;
            if (got_words[c].size() != 420 || !expect_row.exists(key)) first = 999;
            else
                for (int i = 0; i < 420; i++)
                    if (first < 0 && got_words[c][i] != (expect_row[key][i] ^ ((broken && i == 7) ? 16'h1 : 16'h0)))
                        first = i;
            outcome = (first < 0) ? 1 : -2;
            if (first >= 0 && !broken)
                $display("     carrier %0d symbol %0d: %0d words, first wrong word %0d", c, symbol,
                         got_words[c].size(), first);
        end
        if (!broken && (outcome == -1 || (outcome == 0 && usable(c, symbol))))
            $display("     carrier %0d symbol %0d: outcome %0d, row stored %0d, valid %0d", c, symbol, outcome,
                     expect_row.exists(key), expect_row.exists(key) ? int'(expect_valid[key]) : -1);
    endtask

    // Expected pf_ok of a row, from what was stored
    function automatic bit usable(input int c, input longint symbol);
        int key;
        key = row_key(c, symbol);
        return expect_row.exists(key) && expect_symbol[key] == symbol && expect_valid[key] && written.exists(key);
    endfunction

    // ---- SDRAM contents --------------------------------------------------------
    function automatic int row_mismatches(input int c, input longint symbol);
        int key, bad;
        key = row_key(c, symbol);
        bad = 0;
        for (int i = 0; i < 424; i++)
            if (sdram.peek(c, int'(symbol % 8192), i) != (expect_row[key][i] ^ ((broken && i == 422) ? 16'h1 : 16'h0)))
                bad++;
        return bad;
    endfunction

    task automatic wait_mem(input int cycles);
        repeat (cycles) @(posedge clk_mem);
    endtask

    task automatic wait_period(input int periods);
        wait_mem(periods * PERIOD_MEM);
    endtask

    // ---- sequence ------------------------------------------------------------
    int     outcome [4];
    int     cycles [4];
    int     errors_before;
    longint t0;

    initial begin
        broken = $test$plusargs("break");
        for (int c = 0; c < 4; c++) last_symbol[c] = -1;

        // ---- power-up ------------------------------------------------------
        repeat (8) @(posedge clk_mem);
        rst_idx = 0;
        @(posedge clk_mem) rst_mem = 0;
        @(posedge clk_proc) rst_proc = 0;
        t0 = mem_cycle;
        while (!sdram_ready && mem_cycle - t0 < 30000) @(posedge clk_mem);
        ready_cycle = mem_cycle;
        check(sdram_ready && sdram.errors == 0 && sdram.init_step == 4 && mem_cycle - t0 >= (broken ? 30000 : 20000),
              $sformatf("power-up: ready after %0d mem cycles, %0d model errors", mem_cycle - t0, sdram.errors));

        // ---- rows read back from four carriers --------------------------------
        // Every period each carrier reads the row stamped two periods previous.
        wait_period(3);
        measure = 1;
        window_start = mem_cycle;
        begin
            int good, total, late, worst, unusable;
            good = 0; total = 0; late = 0; worst = 0; unusable = 0;
            for (int period = 0; period < 10; period++) begin
                for (int c = 0; c < 4; c++) begin
                    automatic int cc = c;
                    fork
                        begin
                            automatic int o, n;
                            automatic longint j;
                            #(1us * cc + 1.3us * (period % 3));
                            j = last_symbol[cc] - 2;
                            prefetch(cc, j, 9216, o, n);
                            total++;
                            if (o >= 0 && (o == 1) == usable(cc, j)) good++;
                            if (!usable(cc, j)) unusable++;
                            if (o == 1 && !usable(cc, j))
                                $display("     carrier %0d symbol %0d: pf_ok set, stored %0d, written %0d, words %0d, sdram col420 %0d, time %0d", cc, j,
                                         expect_row.exists(row_key(cc, j)), written.exists(row_key(cc, j)), got_words[cc].size(), sdram.peek(cc, int'(j), 420), mem_cycle);
                            if (n > worst) worst = n;
                        end
                    join_none
                end
                wait fork;
                wait_mem(PERIOD_MEM / 3);
            end
            check(good == total && total == 40,
                  $sformatf("rows read back: %0d of %0d as stored (%0d rows never written), worst %0d proc cycles",
                            good, total, unusable, worst));
        end

        // ---- SDRAM contents ----------------------------------------------------
        begin
            int bad_rows, seen;
            bad_rows = 0; seen = 0;
            for (int c = 0; c < 4; c++)
                for (longint j = last_symbol[c] - 8; j <= last_symbol[c] - 2; j++) begin
                    if (!written.exists(row_key(c, j))) continue;
                    seen++;
                    if (row_mismatches(c, j) != 0) begin
                        bad_rows++;
                        if (!broken) $display("     carrier %0d symbol %0d: %0d columns differ", c, j, row_mismatches(c, j));
                    end
                end
            check(bad_rows == 0, $sformatf("row layout in the SDRAM: %0d of %0d rows exact in all 424 columns",
                                           seen - bad_rows, seen));
        end

        // ---- unusable rows -----------------------------------------------------
        begin
            int o, n;
            longint j;
            j = last_symbol[1] - 2;
            prefetch(1, j + 8192, 9216, o, n);
            check(o == (broken ? 1 : 0), $sformatf("wrong symbol number (%0d for row of %0d): outcome %0d", j + 8192, j, o));

            source.inject(2, BAD_CHECKSUM);
            source.inject(3, BAD_PILOT);
            wait_period(3);
            for (int c = 2; c < 4; c++) begin
                longint bad;
                bad = -1;
                for (longint s = last_symbol[c] - 3; s <= last_symbol[c]; s++)
                    if (expect_row.exists(row_key(c, s)) && !expect_valid[row_key(c, s)]) bad = s;
                prefetch(c, bad, 9216, o, n);
                check(bad >= 0 && o == (broken ? 1 : 0),
                      $sformatf("%s record (carrier %0d symbol %0d): outcome %0d",
                                c == 2 ? "bad checksum" : "bad pilot", c, bad, o));
            end

            j = last_symbol[0] - 2;
            expect_valid[row_key(0, j)] = 0;
            sdram.poke(0, int'(j % 8192), 100, sdram.peek(0, int'(j % 8192), 100) ^ 16'h0400, 2'b00);
            prefetch(0, j, 9216, o, n);
            check(o == (broken ? 1 : 0), $sformatf("damaged index word (column 100): outcome %0d", o));
            j = last_symbol[0] - 3;
            expect_valid[row_key(0, j)] = 0;
            sdram.poke(0, int'(j % 8192), 421, sdram.peek(0, int'(j % 8192), 421) ^ 16'h0001, 2'b00);
            prefetch(0, j, 9216, o, n);
            check(o == (broken ? 1 : 0), $sformatf("damaged symbol number (column 421): outcome %0d", o));
            j = last_symbol[0] - 4;
            expect_valid[row_key(0, j)] = 0;
            sdram.poke(0, int'(j % 8192), 423, sdram.peek(0, int'(j % 8192), 423) ^ 16'h8000, 2'b00);
            prefetch(0, j, 9216, o, n);
            check(o == (broken ? 1 : 0), $sformatf("damaged check word (column 423): outcome %0d", o));
            wait_mem(20);
            check(misses == prefetch_unusable + (broken ? 1 : 0),
                  $sformatf("miss counter: %0d pulses for %0d unusable rows fetched", misses, prefetch_unusable));
        end

        // ---- same bank, write and read in one period ------------------------------
        // The read of the row being written has a free order: either it
        // comes back whole with pf_ok, or pf_ok is clear.
        begin
            int o_new, n_new, o_old, n_old, stamps_then;
            longint j;
            stamps_then = stamps;
            while (!(stamps > stamps_then && rec_carrier == 2'd1)) @(posedge idx_clk);
            j = rec_symbol;
            repeat (830) @(posedge idx_clk);
            fork
                prefetch(1, j, 9216, o_new, n_new);
                begin
                    #(200ns);
                    prefetch(2, last_symbol[2] - 1, 9216, o_old, n_old);
                end
            join
            check(o_new == 1 || (o_new == 0 && !broken),
                  $sformatf("read of the row being written (carrier 1 symbol %0d): outcome %0d after %0d cycles",
                            j, o_new, n_new));
            prefetch(1, j, 9216, o_new, n_new);
            check(o_new == (broken ? 0 : 1), $sformatf("same row read again one period later: outcome %0d", o_new));
            prefetch(1, j - 1, 9216, o_old, n_old);
            check(o_old == (broken ? 0 : 1), $sformatf("older row of the same bank: outcome %0d", o_old));
        end

        // ---- all eight requests together ------------------------------------------
        // All four carriers ask for a row in the cycle in which a record
        // completes, so a write and four reads are due at once and the other
        // three writes of the period follow on the bus schedule.
        begin
            int worst, good, done_at, written_then, lost_then;
            longint start;
            longint want [4];
            while (!(rec_stamp && rec_carrier == 2'd0)) @(posedge idx_clk);
            written_then = rows_written;
            repeat (842) @(posedge idx_clk);
            start = mem_cycle;
            for (int c = 0; c < 4; c++) want[c] = last_symbol[c] - 2;
            for (int c = 0; c < 4; c++) begin
                automatic int cc = c;
                fork
                    prefetch(cc, want[cc], 9216, outcome[cc], cycles[cc]);
                join_none
            end
            wait fork;
            worst = 0; good = 0;
            for (int c = 0; c < 4; c++) begin
                if (cycles[c] > worst) worst = cycles[c];
                if (outcome[c] == 1) good++;
            end
            while (rows_written < written_then + 4 && mem_cycle - start < 2 * PERIOD_MEM) @(posedge clk_mem);
            done_at = int'(mem_cycle - start);
            check(good == 4 && rows_written >= written_then + 4 && done_at < (broken ? 100 : PERIOD_MEM) &&
                  worst < 4608,
                  $sformatf("eight rows due together: %0d of 4 reads good in %0d proc cycles, %0d of 4 writes by %0d mem cycles",
                            good, worst, rows_written - written_then, done_at));
            wait_period(2);
        end

        // ---- refresh and bandwidth --------------------------------------------------
        measure = 0;
        begin
            longint mean100;
            mean100 = (refresh_last - refresh_first) * 100 / (refresh_count - 1);
            check(mean100 <= REFRESH_AVG - (broken ? 10000 : 0) && sdram.errors == 0,
                  $sformatf("refresh: %0d issued, mean interval %0d.%02d cycles, %0d model errors",
                            refresh_count, mean100 / 100, mean100 % 100, sdram.errors));
            check(refresh_max_gap <= (broken ? 700 : 8 * 781),
                  $sformatf("refresh: longest interval %0d cycles against 8 x 781", refresh_max_gap));
            check(refresh_after_burst > (broken ? refresh_count : 0),
                  $sformatf("refresh against a burst: %0d refreshes issued within 8 cycles of a burst end",
                            refresh_after_burst));
            check(windows >= 10 && window_worst <= (broken ? 100 : BUDGET),
                  $sformatf("bandwidth: worst period %0d of %0d cycles occupied (%0d.%01d %%) against %0d (61.6 %%), %0d periods",
                            window_worst, PERIOD_MEM, window_worst * 100 / PERIOD_MEM,
                            (window_worst * 1000 / PERIOD_MEM) % 10, BUDGET, windows));
            begin
                int lost, early;
                lost = 0; early = 0;
                foreach (stamp_time[key])
                    if (!written.exists(key) && mem_cycle - stamp_time[key] > PERIOD_MEM) begin
                        if (stamp_time[key] < ready_cycle + PERIOD_MEM) early++;
                        else begin
                            lost++;
                            $display("     carrier %0d symbol %0d stamped at mem cycle %0d never written",
                                     key / 8192, expect_symbol[key], stamp_time[key]);
                        end
                    end
                check(broken ? lost < 0 : lost == 0,
                      $sformatf("rows written: %0d for %0d records stamped, %0d stamped after power-up not written, %0d in the first period after power-up",
                                rows_written, stamps, lost, early));
            end
        end

        // ---- proc reset ------------------------------------------------------------
        // A request offered in reset must not reach the SDRAM. Stimulus here
        // changes on the falling edge.
        begin
            int reads_then, o, n;
            longint j;
            @(negedge clk_proc);
            rst_proc = 1'b1;
            repeat (3) @(negedge clk_proc);
            reads_then = reads_of_bank[3];
            pf_symbol[96 +: 32] = 32'(last_symbol[3] - 2);
            pf_req[3] = 1'b1;
            repeat (4) @(negedge clk_proc);
            pf_req[3] = 1'b0;
            repeat (4) @(negedge clk_proc);
            got_words[3].delete();
            got_done[3] = 0;
            rst_proc = 1'b0;
            wait_period(1);
            check(reads_of_bank[3] == reads_then + (broken ? 1 : 0) && got_words[3].size() == 0 && !got_done[3],
                  $sformatf("request in proc reset: %0d reads of bank 3, %0d words and %0d done after it",
                            reads_of_bank[3] - reads_then, got_words[3].size(), got_done[3]));

            @(negedge clk_proc);
            rst_proc = 1'b1;
            repeat (5) @(negedge clk_proc);
            j = last_symbol[2] - 2;
            got_words[2].delete();
            got_done[2] = 0;
            rst_proc = 1'b0;
            pf_symbol[64 +: 32] = 32'(j);
            pf_req[2] = 1'b1;
            @(negedge clk_proc);
            pf_req[2] = 1'b0;
            collect(2, j, 9216, o, n);
            check(o == (broken ? 0 : 1), $sformatf("request in the first proc cycle after reset: outcome %0d", o));
            @(negedge clk_proc);
            rst_proc = 1'b1;
            repeat (5) @(negedge clk_proc);
            rst_proc = 1'b0;
            repeat (32) @(negedge clk_proc);
            prefetch(2, j, 9216, o, n);
            check(o == (broken ? 0 : 1), $sformatf("request 32 proc cycles after reset: outcome %0d", o));
        end

        // ---- mem reset in mid-traffic --------------------------------------------------
        // The reset is applied 100 cycles into a write burst.
        begin
            int o, n, bad, o_during, n_during;
            longint previous, t_ready;
            errors_before = sdram.errors;
            previous = last_symbol[1];
            while (!(sdram_cs_n == 0 && sdram_ras_n == 1 && sdram_cas_n == 0 && sdram_we_n == 0)) @(posedge clk_mem);
            wait_mem(100);
            @(negedge clk_mem);
            rst_mem = 1'b1;
            wait_mem(4);
            fork
                prefetch(3, last_symbol[3] - 2, 4 * 9216, o_during, n_during);
            join_none
            wait_mem(12);
            @(negedge clk_mem);
            rst_mem = 1'b0;
            t0 = mem_cycle;
            fork
                prefetch(1, previous - 2, 3 * 9216, o, n);
            join_none
            while (!sdram_ready && mem_cycle - t0 < 30000) @(posedge clk_mem);
            t_ready = mem_cycle - t0;
            wait fork;
            check(o == (broken ? 0 : 1), $sformatf("request in the first cycle after a mem reset: outcome %0d after %0d proc cycles", o, n));
            check(o_during == (broken ? 2 : 1) || o_during == (broken ? 2 : 0),
                  $sformatf("request crossing during a mem reset is answered: outcome %0d after %0d proc cycles",
                            o_during, n_during));
            wait_period(3);
            check((sdram.errors == errors_before) != broken,
                  $sformatf("mem reset: ready again after %0d cycles, %0d model errors%s%s", t_ready,
                            sdram.errors - errors_before, sdram.errors != errors_before ? ", last: " : "",
                            sdram.errors != errors_before ? sdram.last_error : ""));
            bad = 0;
            for (int c = 0; c < 4; c++) begin
                prefetch(c, last_symbol[c] - 1, 9216, o, n);
                if (o != 1) bad++;
            end
            check(bad == (broken ? 1 : 0), $sformatf("rows stored after the mem reset: %0d of 4 read back good", 4 - bad));
            for (int e = errors_before; e < sdram.error_log.size(); e++)
                $display("     model: %s", sdram.error_log[e]);
        end

        $display("%0d mem cycles simulated", mem_cycle);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "tb_sdram_ctrl failed");
        $finish;
    end

    // ---- time-out ------------------------------------------------------------
    initial begin
        #(200ms);
        check(0, "time-out");
        $display("%0d passed, %0d failed", passed, failed);
        $fatal(1, "tb_sdram_ctrl timed out");
    end

endmodule
