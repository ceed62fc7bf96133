// ============================================================================
// tb_golden.sv : pin-level testbench of the golden image
// ============================================================================

`timescale 1ns / 1ps

module tb_golden #(
    parameter bit GOLDEN      = 1'b1,
    parameter int WINDOW_BITS = 10
);

    localparam real BIT_NS      = 1000.0 / 480.0;
    localparam real SAMPLE_NS   = 50.0;
    localparam int  MAX_SAMPLES = 1 << 16;
    localparam int  LEAD        = 5;

    // Pin-to-pin latency of the field image (runs/io-clocks, top-tb). The
    // tolerance is half a bit, so a slip of one bit, one word clock or one
    // sample fails.
    localparam real FIELD_LATENCY = 13.983;
    localparam real TOLERANCE     = 0.02;

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    int passed = 0, failed = 0;

    task automatic report(input string name, input bit ok, input string detail = "");
        if (ok) begin
            passed++;
            $display("PASS  %s  %s", name, detail);
        end else begin
            failed++;
            $display("FAIL  %s  %s", name, detail);
        end
    endtask

    int unsigned random_state;

    function automatic real uniform();
        random_state = random_state * 1664525 + 1013904223;
        return real'(random_state >> 8) / real'(1 << 23) - 1.0;
    endfunction

    // ------------------------------------------------------------------------
    // Pins and models
    // ------------------------------------------------------------------------

    logic        fe_clk_p, fe_frame_p;
    logic [3:0]  fe_data_p;
    logic        dm_clk_p, dm_frame_p;
    logic [3:0]  dm_data_p;
    logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    logic [1:0]  sdram_ba, sdram_dqm;
    logic [12:0] sdram_a;
    wire  [15:0] sdram_dq;
    logic        idx_clk = 1'b0, idx_valid = 1'b0, idx_sor = 1'b0;
    logic [7:0]  idx_data = '0;
    logic [1:0]  idx_carrier = '0;
    logic        spi_sck, spi_cs_n, spi_mosi;
    wire         spi_miso;
    logic        osc_25m = 1'b0;
    logic        irq_n;
    logic        rst_n = 1'b0;

    fe_source #(.MAX_SAMPLES(MAX_SAMPLES)) front_end (.fe_clk_p, .fe_frame_p, .fe_data_p);

    dm_sink demodulator (.dm_clk_p, .dm_frame_p, .dm_data_p);

    sdram_model memory (
        .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
        .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dq(sdram_dq),
        .dqm(sdram_dqm));

    spi_host host (.spi_sck, .spi_cs_n, .spi_mosi, .spi_miso);

    gy_top #(.WINDOW_BITS(WINDOW_BITS), .GOLDEN(GOLDEN)) dut (
        .fe_clk_p, .fe_frame_p, .fe_data_p, .dm_clk_p, .dm_frame_p, .dm_data_p,
        .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
        .sdram_ba, .sdram_a, .sdram_dq, .sdram_dqm,
        .idx_clk, .idx_data, .idx_valid, .idx_sor, .idx_carrier,
        .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .osc_25m, .irq_n, .rst_n);

    // ------------------------------------------------------------------------
    // Clocks and index-bus traffic
    // ------------------------------------------------------------------------
    // The oscillator and the index clock drift from the seed. The index bus
    // carries records of random bytes on the schedule of the interface, which
    // neither image may pass to the output.
    real osc_ppm = 0.0, idx_ppm = 0.0;

    always begin
        #(20.0 / (1.0 + osc_ppm * 1.0e-6));
        osc_25m = ~osc_25m;
    end

    always begin
        #(6.25 / (1.0 + idx_ppm * 1.0e-6));
        idx_clk = ~idx_clk;
    end

    int unsigned bus_state = 32'h1234_5678;
    int          bus_cycle = 0;

    always @(posedge idx_clk) begin
        bus_state = bus_state * 1664525 + 1013904223;
        idx_valid <= bus_cycle < 842;
        idx_sor   <= bus_cycle == 0;
        idx_data  <= bus_state[31:24];
        if (bus_cycle == 0)
            idx_carrier <= idx_carrier + 2'd1;
        bus_cycle = (bus_cycle == 1151) ? 0 : bus_cycle + 1;
    end

    // ------------------------------------------------------------------------
    // Samples as the processing domain takes them
    // ------------------------------------------------------------------------
    // Each slot is tied to the front-end sample that it carries. A received
    // sample is marked, so that the zeros after a relock can be counted
    // against the samples that really arrived.
    bit      received [MAX_SAMPLES];
    int      last_sent = -1;
    int      slots = 0, absent_slots = 0, unmatched = 0;

    function automatic int find_sent(input logic [95:0] word);
        int first;
        first = (last_sent < 0) ? 0 : last_sent + 1;
        for (int k = first; k < front_end.sent && k < first + 8192 && k < MAX_SAMPLES; k++)
            if (front_end.sent_word[k] == word)
                return k;
        return -1;
    endfunction

    always @(posedge dut.clk_proc)
        if (dut.sample_strobe && !dut.rst_proc) begin
            slots++;
            if (dut.sample_absent)
                absent_slots++;
            else begin
                int k;
                k = find_sent(dut.rx_word);
                if (k < 0) begin
                    unmatched++;
                    if (unmatched < 5)
                        $display("%0t: slot holds %h, never sent", $realtime, dut.rx_word);
                end else begin
                    received[k] = 1'b1;
                    last_sent = k;
                end
            end
        end

    // ------------------------------------------------------------------------
    // Output samples at the pins
    // ------------------------------------------------------------------------
    int      log_file = 0;
    int      outputs = 0, nonzero = 0, zeros = 0, zeros_in_holdover = 0, in_flight = 0;
    int      value_errors = 0, order_errors = 0, latency_errors = 0, zero_errors = 0;
    int      holdover_errors = 0;
    int      last_output = -1;
    real     latency_min = 1.0e9, latency_max = -1.0e9;
    int      restarts = 0, restart_errors = 0;
    int      cut_at_entry = 0, cut_this_outage = 0;
    int      garbled = 0, garbled_this_outage = 0;

    // An outage runs from the move to holdover until the first live output
    // after the move back. Samples already in the transmit store leave in
    // the first microsecond of holdover, on the switched clock.
    localparam real FLUSH_NS = 1000.0;

    typedef enum {LIVE, HOLDOVER, RETURNING} outage_t;

    outage_t outage_state = LIVE;
    realtime switch_at = -1.0e9;

    always @(dut.holdover)
        if (rst_n) begin
            switch_at = $realtime;
            if (dut.holdover)
                outage_state = HOLDOVER;
            else if (outage_state == HOLDOVER)
                outage_state = RETURNING;
        end

    always @(demodulator.done) begin : output_sample
        logic [95:0] word;
        int          k;
        bit          flushing;
        word = demodulator.word;
        flushing = outage_state == HOLDOVER && $realtime - switch_at < FLUSH_NS;
        outputs++;
        if (log_file != 0)
            $fdisplay(log_file, "out %0d %h", longint'(demodulator.frame_at * 1000.0), word);
        if (!demodulator.watch_clock) begin
        end else if (word == '0) begin
            zeros++;
            if (dut.holdover)
                zeros_in_holdover++;
            if (outage_state == LIVE) begin
                zero_errors++;
                if (zero_errors < 5)
                    $display("%0t: zero output outside an outage", $realtime);
            end
        end else if (outage_state == HOLDOVER && !flushing) begin
            holdover_errors++;
            if (holdover_errors < 5)
                $display("%0t: output %h during holdover", $realtime, word);
        end else begin
            k = -1;
            for (int i = (last_output < 0 ? 0 : last_output + 1); i < front_end.sent && i < MAX_SAMPLES; i++)
                if (front_end.sent_word[i] == word) begin
                    k = i;
                    break;
                end
            // A frame that the edge-clock stop cut on the wire is decoded from
            // the bits of two samples. One such frame is allowed per outage,
            // in the flush after the move (specification 12.2.2).
            if (k < 0 && flushing && garbled_this_outage == 0) begin
                garbled++;
                garbled_this_outage++;
            end else if (k < 0) begin
                value_errors++;
                if (value_errors < 5)
                    $display("%0t: output %h matches no sent sample", $realtime, word);
            end else begin
                real latency;
                latency = (demodulator.frame_at - front_end.sent_at[k]) / SAMPLE_NS;
                if (flushing)
                    in_flight++;
                else begin
                    if (latency < latency_min) latency_min = latency;
                    if (latency > latency_max) latency_max = latency;
                    if (latency > FIELD_LATENCY + TOLERANCE || latency < FIELD_LATENCY - TOLERANCE) begin
                        latency_errors++;
                        if (latency_errors < 5)
                            $display("%0t: sample %0d latency %0.3f samples", $realtime, k, latency);
                    end
                end

                // After an outage the first live output follows exactly LEAD
                // received samples that left as zero, as in the carriers.
                if (outage_state == RETURNING) begin
                    bit ok;
                    ok = k >= LEAD + 1 && !received[k - LEAD - 1];
                    for (int j = 1; j <= LEAD; j++)
                        ok = ok && received[k - j];
                    restarts++;
                    if (!ok) begin
                        restart_errors++;
                        $display("%0t: first live output after an outage is sample %0d, received before it:%s%s%s%s%s%s",
                                 $realtime, k, received[k - 6] ? " -6" : "", received[k - 5] ? " -5" : "",
                                 received[k - 4] ? " -4" : "", received[k - 3] ? " -3" : "",
                                 received[k - 2] ? " -2" : "", received[k - 1] ? " -1" : "");
                    end
                    $display("%0t: live again from sample %0d, latency %0.3f samples", $realtime, k, latency);
                    outage_state = LIVE;
                end else if (flushing && k > last_output + 1 && k - last_output - 1 <= 2 - cut_this_outage) begin
                    // The samples on the wire when the bridge moves are cut by
                    // the gear reset, two when PLL_F stopped under one of them
                    // (specification 12.2.2)
                    cut_this_outage += k - last_output - 1;
                    cut_at_entry += k - last_output - 1;
                end else if (last_output >= 0 && k != last_output + 1) begin
                    order_errors++;
                    if (order_errors < 5)
                        $display("%0t: sample %0d after %0d", $realtime, k, last_output);
                end
                last_output = k;
                nonzero++;
            end
        end
    end

    // Frames may be cut within a microsecond of a select move
    int spacing_errors = 0, spacing_seen = 0;

    always @(posedge dm_frame_p) begin
        #(BIT_NS);
        if (demodulator.bad_spacing != spacing_seen) begin
            spacing_seen = demodulator.bad_spacing;
            if ($realtime - switch_at > FLUSH_NS)
                spacing_errors++;
            $display("%0t: frame spacing off, %0.0f ns after a select move", $realtime, $realtime - switch_at);
        end
    end

    // ------------------------------------------------------------------------
    // SDRAM pins of the golden image
    // ------------------------------------------------------------------------
    int sdram_errors = 0, sdram_checks = 0;

    always @(posedge osc_25m)
        if (GOLDEN && rst_n) begin
            sdram_checks++;
            if (sdram_clk !== 1'b0 || sdram_cke !== 1'b0 || sdram_cs_n !== 1'b1 || sdram_ras_n !== 1'b1
                    || sdram_cas_n !== 1'b1 || sdram_we_n !== 1'b1 || sdram_dqm !== 2'b11
                    || sdram_ba !== 2'b00 || sdram_a !== 13'd0 || sdram_dq !== 16'hzzzz) begin
                sdram_errors++;
                if (sdram_errors < 5)
                    $display("%0t: SDRAM pins not idle", $realtime);
            end
        end

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------
    task automatic check_read(input string name, input logic [15:0] address, input logic [31:0] expected,
                              input logic [31:0] mask = 32'hFFFF_FFFF);
        logic [31:0] value;
        host.read(address, value);
        report({"register ", name}, (value & mask) == (expected & mask),
               $sformatf("0x%04h reads %08h, expected %08h under %08h", address, value, expected, mask));
    endtask

    task automatic register_checks();
        check_read("ID", 16'h0000, 32'h4759_4131);
        check_read("VERSION bit 31", 16'h0001, {GOLDEN, 31'd0}, 32'h8000_0000);

        host.write(16'h0006, 32'h5A5A_C3C3);
        check_read("SCRATCH written and read", 16'h0006, 32'h5A5A_C3C3);

        // Registers of the units that the golden image leaves out keep their
        // reset values. The field image takes the writes.
        host.write(16'h0101, 32'h0000_1234);
        host.write(16'h0406, 32'h1111_1111);
        host.write(16'h0008, 32'h0000_0080);
        host.write(16'h000C, 32'h0000_0001);
        check_read("CAR_DELAY of carrier 0", 16'h0101, GOLDEN ? 32'h0 : 32'h0000_1234);
        check_read("CAR_LOOP of carrier 3", 16'h0406, GOLDEN ? 32'hA942_F873 : 32'h1111_1111);
        check_read("IDX_LATE", 16'h0008, GOLDEN ? 32'h0000_0040 : 32'h0000_0080);
        check_read("REACQ_RATE", 16'h000C, GOLDEN ? 32'h0004_87A4 : 32'h0000_0001);
        for (int c = 0; c < 4; c++)
            check_read($sformatf("CAR_STATUS of carrier %0d", c), 16'(16'h0100 * (c + 1) + 16'h0009), 32'h0);
        // Both images make the same transfers, so that their outputs can be
        // compared sample for sample.
        check_read("STATUS index bus and SDRAM", 16'h0003, 32'h0, GOLDEN ? 32'h0000_0030 : 32'h0);
        check_read("IDX_RECORDS", 16'h0009, 32'h0, GOLDEN ? 32'hFFFF_FFFF : 32'h0);
    endtask

    // The loss flag and the interrupt work as in the field image, and with
    // no carrier enabled the flag clears once the clock is back.
    task automatic fault_checks();
        logic [31:0] value;
        host.read(16'h0004, value);
        report("front-end loss flagged", value[1] == 1'b1, $sformatf("FAULT %08h", value));
        host.write(16'h0005, 32'h0000_0002);
        #1000.0;
        report("interrupt asserted for the loss", irq_n == 1'b0);
        host.write(16'h0004, 32'h0000_0002);
        host.read(16'h0004, value);
        #1000.0;
        report("loss flag cleared after the relock", value[1] == 1'b0 && irq_n == 1'b1,
               $sformatf("FAULT %08h, irq_n %b", value, irq_n));
    endtask

    // ------------------------------------------------------------------------
    // Scenario
    // ------------------------------------------------------------------------
    int seed = 1;

    // The output clock may hold for MOVE_HOLD at each select move, and with
    // PLL_F stopped until DEAD_RESUME after the last front-end edge
    // (specification 12.2.2). Away from outages no half period may pass
    // 3.1 bits.
    localparam real MOVE_HOLD   = 80.0;
    localparam real DEAD_RESUME = 227.0;

    // clk_proc keeps running through every outage, from PLL_H within
    // DEAD_PROC of the last front-end edge when PLL_F stops
    localparam real DEAD_PROC = 308.0;

    bit      proc_watch = 1'b0;
    realtime proc_changed_at = 0.0;
    real     proc_longest = 0.0;

    always @(dut.clk_proc) begin
        if (proc_watch && $realtime - proc_changed_at > proc_longest)
            proc_longest = $realtime - proc_changed_at;
        proc_changed_at = $realtime;
    end

    int  outage_count = 0, short_total = 0;
    real live_longest = 0.0;

    task automatic outage(input string name, input real stop_ns, input bit pll_f_stops);
        int  zeros_before, forced_before;
        real limit;
        zeros_before = zeros_in_holdover;
        forced_before = forced;
        outage_count++;
        cut_this_outage = 0;
        garbled_this_outage = 0;
        short_total += demodulator.short_pulses;
        if (demodulator.longest > live_longest)
            live_longest = demodulator.longest;
        demodulator.clear_clock_record();
        spacing_seen = 0;
        dut.u_clocks.pll_f.loss_mode = pll_f_stops ? 1 : 0;
        proc_longest = 0.0;
        proc_watch = 1'b1;
        front_end.running = 1'b0;
        wait (dut.holdover);
        #(stop_ns);
        if ($realtime - proc_changed_at > proc_longest)
            proc_longest = $realtime - proc_changed_at;
        proc_watch = 1'b0;
        report({name, ": clk_proc running in holdover"}, proc_longest < DEAD_PROC,
               $sformatf("longest phase %0.1f ns against %0.1f ns", proc_longest, DEAD_PROC));
        front_end.running = 1'b1;
        wait (!dut.holdover);
        wait (dut.tx_on_f);
        wait (demodulator.live > 100);
        report({name, ": zero output in holdover"}, zeros_in_holdover > zeros_before,
               $sformatf("%0d zero samples", zeros_in_holdover - zeros_before));
        limit = pll_f_stops ? DEAD_RESUME : MOVE_HOLD;
        report({name, ": output clock held within its limit"}, demodulator.longest < limit
                   && (!pll_f_stops || forced > forced_before),
               $sformatf("longest %0.3f ns at %0.2f us against %0.1f ns, %0d forced select", demodulator.longest,
                         demodulator.longest_at / 1000.0, limit, forced - forced_before));
        short_total += demodulator.short_pulses;
        demodulator.clear_clock_record();
        spacing_seen = 0;
    endtask

    int forced = 0;

    always @(posedge dut.u_clocks.force_mux)
        if ($realtime > 1000.0)
            forced++;

    initial begin : scenario
        string log_path;
        void'($value$plusargs("seed=%d", seed));
        random_state = 32'(seed) * 32'h9E3779B9 + 32'd7;
        bus_state = random_state;
        if ($value$plusargs("log=%s", log_path))
            log_file = $fopen(log_path, "w");

        front_end.offset_ppm    = 40.0 * uniform();
        front_end.wander_ppm    = 10.0 * (uniform() + 1.0);
        front_end.wander_period = 2.3e5;
        front_end.wander_phase  = 3.14159 * uniform();
        osc_ppm = 40.0 * uniform();
        idx_ppm = 20.0 * uniform();
        $display("seed %0d: %s image, front end %0.1f ppm, oscillator %0.1f ppm", seed,
                 GOLDEN ? "golden" : "field", front_end.offset_ppm, osc_ppm);

        #200.0;
        rst_n = 1'b1;

        wait (demodulator.live > 200);
        demodulator.clear_clock_record();
        demodulator.watch_clock = 1'b1;
        $display("%0t: output live", $realtime);

        register_checks();
        #20000.0;

        outage("outage of 2 us", 2000.0, 1'b0);
        fault_checks();
        #10000.0;
        outage("outage of 25 us, PLL_F stopped", 25000.0, 1'b1);
        #20000.0;

        report("every slot matched a sent sample", unmatched == 0 && slots > 1000,
               $sformatf("%0d slots, %0d absent, %0d unmatched", slots, absent_slots, unmatched));
        report("all four carriers equal the input", value_errors == 0 && nonzero > 1000,
               $sformatf("%0d outputs, %0d live, %0d unmatched, %0d cut frames in a flush", outputs, nonzero,
                         value_errors, garbled));
        report("samples in order outside outages", order_errors == 0, $sformatf("%0d out of order", order_errors));
        report("latency of the field image on every sample", latency_errors == 0 && nonzero > 0,
               $sformatf("%0.3f to %0.3f samples against %0.3f, %0d in flight at a move, %0d cut", latency_min,
                         latency_max, FIELD_LATENCY, in_flight, cut_at_entry));
        report("latency within 64 samples", latency_max <= 64.0, $sformatf("%0.3f samples", latency_max));
        report("zero output only in outages", zero_errors == 0 && holdover_errors == 0,
               $sformatf("%0d zeros outside, %0d live in holdover", zero_errors, holdover_errors));
        report("five received samples zero after each relock", restarts == 2 && restart_errors == 0,
               $sformatf("%0d restarts, %0d wrong", restarts, restart_errors));
        short_total += demodulator.short_pulses;
        if (demodulator.longest > live_longest)
            live_longest = demodulator.longest;
        report("output clock without glitches", short_total == 0 && live_longest < 3.1 * BIT_NS,
               $sformatf("%0d short, longest %0.3f ns away from outages", short_total, live_longest));
        report("frame spacing 24 bits away from select moves", spacing_errors == 0,
               $sformatf("%0d off, %0d away from a move", demodulator.bad_spacing, spacing_errors));
        report("SDRAM model saw no protocol error", memory.errors == 0, $sformatf("%0d", memory.errors));
        if (GOLDEN)
            report("SDRAM pins idle", sdram_errors == 0 && sdram_checks > 1000,
                   $sformatf("%0d of %0d checks off", sdram_errors, sdram_checks));

        $display("latency %0.3f to %0.3f samples, %0d outputs", latency_min, latency_max, outputs);
        if (log_file != 0)
            $fclose(log_file);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #(5.0e6);
        $display("FAIL  time-out at 5 ms");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "tb_golden time-out");
    end

endmodule
