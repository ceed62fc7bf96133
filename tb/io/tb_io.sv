// ============================================================================
// tb_io.sv : pin-to-pin testbench of the LVDS sample path
// ============================================================================

`timescale 1ns / 1ps

module tb_io;

    localparam real BIT_NS        = 1000.0 / 480.0;
    localparam int  LANES         = 4;
    localparam int  MAX_SAMPLES   = 1 << 16;
    localparam int  VALUE_FACTOR  = 24'h9E3779;
    localparam int  VALUE_INVERSE = 24'hB382C9;

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    int passed = 0, failed = 0;

    task automatic report(input string name, input bit ok, input string detail = "");
        if (ok) begin
            passed++;
            $display("PASS  %s", name);
        end else begin
            failed++;
            $display("FAIL  %s  %s", name, detail);
        end
    endtask

    // ------------------------------------------------------------------------
    // Clocks: front end, local oscillator and index bus drift apart
    // ------------------------------------------------------------------------

    real fe_ppm = 0.0, osc_ppm = 0.0, idx_ppm = 0.0;
    bit  fe_run = 1'b1;
    real fe_resume_offset = 0.0;
    int  fe_skip_bits = 0;

    logic osc_25m = 1'b0, idx_clk = 1'b0;

    always begin
        #(20.0 / (1.0 + osc_ppm * 1.0e-6));
        osc_25m = ~osc_25m;
    end

    always begin
        #(6.25 / (1.0 + idx_ppm * 1.0e-6));
        idx_clk = ~idx_clk;
    end

    initial forever begin
        #500.0;
        fe_ppm  =  60.0 * $sin(2.0 * 3.14159265 * $realtime / 37000.0);
        osc_ppm = -40.0 + 25.0 * $sin(2.0 * 3.14159265 * $realtime / 23000.0);
        idx_ppm =  30.0 * $cos(2.0 * 3.14159265 * $realtime / 29000.0);
    end

    // ------------------------------------------------------------------------
    // Front-end stimulus: centre-aligned DDR, frame high for I
    // ------------------------------------------------------------------------

    logic       fe_clk = 1'b0, fe_frame = 1'b0;
    logic [3:0] fe_data = '0;
    realtime    sent_at [MAX_SAMPLES];
    int         next_sample = 1;

    function automatic logic [23:0] value_of(input int sample, input int lane);
        return 24'((sample * 4 + lane + 1) * VALUE_FACTOR);
    endfunction

    initial begin : front_end
        forever begin
            if (!fe_run) begin
                #1.0;
                if (fe_run) begin
                    #(fe_resume_offset);

                    // Idle bits move the sample boundary within the word
                    fe_frame = 1'b0;
                    fe_data  = '0;
                    for (int b = 0; b < fe_skip_bits; b++) begin
                        #(BIT_NS / 2.0);
                        fe_clk = ~fe_clk;
                        #(BIT_NS / 2.0);
                    end
                end
            end else begin
                for (int b = 0; b < 24 && fe_run; b++) begin
                    real period;
                    period = BIT_NS / (1.0 + fe_ppm * 1.0e-6);
                    fe_frame = b < 12;
                    for (int lane = 0; lane < LANES; lane++) begin
                        logic [23:0] value;
                        value = value_of(next_sample, lane);
                        fe_data[lane] = value[23 - b];
                    end
                    if (b == 0 && next_sample < MAX_SAMPLES)
                        sent_at[next_sample] = $realtime;
                    #(period / 2.0);
                    fe_clk = ~fe_clk;
                    #(period / 2.0);
                end
                next_sample++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Device: clocks, sample path and a two-sample carrier stand-in
    // ------------------------------------------------------------------------

    logic rst_n = 1'b0;
    logic fe_clock_good = 1'b0;
    logic hold_rx = 1'b0, hold_proc = 1'b0, hold_tx = 1'b0, hold_idx = 1'b0;

    logic clk_rx_edge, clk_rx, clk_proc, clk_tx_edge, clk_tx, clk_mem;
    logic rst_rx, rst_proc, rst_tx, rst_mem, rst_idx;
    logic [3:0] rst_mem_rows;
    logic tx_on_f, tx_gear_reset, pll_f_lock, pll_h_lock, pll_l_lock, fe_present, holdover;

    gy_clocks clocks (
        .fe_clk, .osc_25m, .clk_idx(idx_clk), .rst_n, .fe_clock_good,
        .hold_rx, .hold_proc, .hold_tx, .hold_idx,
        .clk_rx_edge, .clk_rx, .clk_proc, .clk_tx_edge, .clk_tx, .clk_mem,
        .rst_rx, .rst_proc, .rst_tx, .rst_mem, .rst_mem_rows, .rst_idx,
        .tx_on_f, .tx_gear_reset, .pll_f_lock, .pll_h_lock, .pll_l_lock, .fe_present, .holdover);

    logic        dm_clk, dm_frame;
    logic [3:0]  dm_data;
    logic        sample_strobe, strobe_ahead, sample_absent;
    logic [31:0] sample_index;
    logic [95:0] rx_word, tx_word;
    logic        rx_aligned, rx_overflow, proc_underflow, tx_missing, tx_realigned;
    logic [3:0]  rx_level;
    logic [31:0] tx_index;

    gy_io io (
        .clk_rx_edge, .clk_rx, .rst_rx, .clk_proc, .rst_proc, .clk_tx_edge, .clk_tx, .rst_tx,
        .tx_on_f, .tx_gear_reset, .fe_frame, .fe_data, .dm_clk, .dm_frame, .dm_data,
        .sample_strobe, .strobe_ahead, .sample_absent, .sample_index, .rx_word, .tx_word,
        .rx_aligned, .rx_overflow, .proc_underflow, .tx_missing, .tx_realigned,
        .rx_level, .tx_index);

    // Stand-in: output of sample n - 2, zero when that input is absent
    logic [95:0] delay_word [2];
    logic [31:0] delay_index [2];
    logic [1:0]  delay_valid;

    always_ff @(posedge clk_proc)
        if (rst_proc)
            delay_valid <= '0;
        else if (sample_strobe) begin
            delay_word[0]  <= rx_word;
            delay_index[0] <= sample_index;
            delay_word[1]  <= delay_word[0];
            delay_index[1] <= delay_index[0];
            delay_valid    <= {delay_valid[0], 1'b1};
        end

    assign tx_word = (delay_valid[1] && delay_index[1] == sample_index - 32'd2) ? delay_word[1] : '0;

    // ------------------------------------------------------------------------
    // Host stand-in: frequency monitor confirms the front-end clock
    // ------------------------------------------------------------------------

    initial forever begin
        wait (fe_run);
        #2000.0;
        if (fe_run)
            fe_clock_good = 1'b1;
        wait (!fe_run);
        fe_clock_good = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Event windows in which output zeros and framing steps are allowed
    // ------------------------------------------------------------------------

    realtime quiet_until = 0.0;
    bit      in_event = 1'b1;

    function automatic bit excused();
        return in_event || $realtime < quiet_until;
    endfunction

    // Select moves, timed from the holdover level that drives both selects
    realtime last_switch = -1.0e9;
    int      switches = 0, returns = 0;

    always @(holdover) begin
        last_switch = $realtime;
        switches++;
        if (holdover === 1'b0)
            returns++;
        $display("%0t: holdover %0d", $realtime, holdover);
    end

    always @(tx_on_f)
        $display("%0t: transmit on PLL_F %0d", $realtime, tx_on_f);

    // ------------------------------------------------------------------------
    // Output monitor
    // ------------------------------------------------------------------------

    // Every select move stops the transmit edge clock once for the bridge
    // move, six clk_hold cycles. Holds within MOVE_WINDOW of a move may add
    // up to MOVE_HOLD. When PLL_F's output stops or ends in a runt, the
    // output clock stops with it until the bridge has moved, and holds that
    // end within DEAD_RESUME of the last front-end edge are allowed: 16 word
    // clocks to detect the loss and 7.5 clk_hold cycles to move the bridge.
    // Any other hold is a pause.
    localparam real MOVE_WINDOW = 120.0;
    localparam real MOVE_HOLD   = 80.0;
    localparam real DEAD_RESUME = 16 * 8.334 + 7.5 * 12.5;

    // After PLL_F stops, clk_proc must run from PLL_H within DEAD_PROC of the
    // last front-end edge: 16 word clocks to detect the loss and FORCE_CYCLES
    // plus two clk_hold cycles to force the select.
    localparam real MIN_PHASE = 5.5;
    localparam real MIN_LOW   = 6.25 - 4.0;
    localparam real DEAD_PROC = 16 * 8.334 + (12 + 2) * 12.5;

    realtime last_edge = 0.0;
    int      glitches = 0, pauses = 0, runt_pulses = 0;
    int      hold_switch = -1;
    real     hold_sum = 0.0;
    real     longest_entry_half = 0.0, longest_return_half = 0.0;
    realtime dead_from = -1.0e9;
    real     longest_dead_hold = 0.0, dead_resumed_after = 0.0;
    int      value_errors = 0, latency_errors = 0, order_errors = 0, zero_errors = 0;
    int      frame_errors = 0;
    int      decoded = 0, zeros_in_holdover = 0, nonzero_in_holdover = 0;
    real     reference_bits = -1.0;
    real     latency_min = 1.0e9, latency_max = -1.0e9;
    int      last_decoded = -1;
    int      bit_count = 99, frame_spacing = 0;
    logic    frame_last = 1'b0;
    logic [23:0] lane_bits [LANES];
    realtime sample_start = 0.0;
    int      decoded_since_mark = 0;
    int      cut_samples = 0, switch_samples = 0;
    int      fill_min = 99, fill_max = -1;

    // Transmit crossing fill: entries written ahead of the one fetched
    always @(posedge clk_tx)
        if (io.tx.phase == 3'd5 && io.tx.present) begin
            int fill;
            fill = int'(io.proc.out_index - tx_index);
            if (fill < fill_min) fill_min = fill;
            if (fill > fill_max) fill_max = fill;
        end

    int rx_fill_min = 99, rx_fill_max = -1;
    bit reader_stalled = 1'b0;

    always @(posedge clk_proc)
        if (io.proc.take && !reader_stalled) begin
            if (int'(rx_level) < rx_fill_min) rx_fill_min = int'(rx_level);
            if (int'(rx_level) > rx_fill_max) rx_fill_max = int'(rx_level);
        end

    // Read pointer seen by the clk_rx synchronizer: one gray bit at a time
    int gray_steps = 0, gray_errors = 0;
    logic [3:0] read_gray_last = '0;

    // A change of more than one bit leaves a bit set after clearing the lowest
    always @(posedge clk_proc) begin
        logic [3:0] changed;
        changed = io.read_gray ^ read_gray_last;
        if (changed != 4'd0)
            gray_steps++;
        if ((changed & (changed - 4'd1)) != 4'd0)
            gray_errors++;
        read_gray_last = io.read_gray;
    end

    // Samples dropped at a full crossing against overflow pulses in clk_proc
    int rx_dropped = 0, overflow_pulses = 0;

    always @(posedge clk_rx)
        if (io.sample_valid && !io.rst_rx && !io.proc_in_reset_rx && !io.rx_accept)
            rx_dropped++;

    always @(posedge clk_proc)
        if (rx_overflow)
            overflow_pulses++;

    always @(dm_clk) begin : monitor
        realtime now, interval;
        logic frame_now;
        now = $realtime;
        interval = now - last_edge;
        if (last_edge == 0.0)
            interval = BIT_NS;
        last_edge = now;
        // Pulses of PLL_F's own reach the pins until the bridge leaves it
        if (interval < 0.8 * BIT_NS) begin
            if (clocks.bridge_select == 1'b0 && now - dead_from < DEAD_RESUME)
                runt_pulses++;
            else begin
                glitches++;
                $display("%0t: output clock pulse of %0.2f ns", now, interval);
            end
        end
        if (interval > 1.3 * BIT_NS) begin
            if (now - dead_from < 1000.0 && interval > longest_dead_hold) begin
                longest_dead_hold = interval;
                dead_resumed_after = now - dead_from;
            end
            if (now - dead_from < DEAD_RESUME) begin
            end else if (now - last_switch < MOVE_WINDOW) begin
                if (hold_switch != switches) begin
                    hold_switch = switches;
                    hold_sum = 0.0;
                end
                hold_sum += interval;
                if (holdover && hold_sum > longest_entry_half)
                    longest_entry_half = hold_sum;
                if (!holdover && hold_sum > longest_return_half)
                    longest_return_half = hold_sum;
                if (hold_sum > MOVE_HOLD) begin
                    pauses++;
                    $display("%0t: output clock held %0.2f ns in all at one select move", now, hold_sum);
                end
            end else begin
                pauses++;
                $display("%0t: output clock held %0.2f ns (%0.0f ns after a select move)",
                         now, interval, now - last_switch);
            end
        end

        #(0.35 * BIT_NS);
        frame_now = dm_frame;
        frame_spacing++;
        if (frame_now && !frame_last) begin
            if (frame_spacing != 24 && !excused() && now - last_switch > 500.0) begin
                frame_errors++;
                $display("%0t: frame spacing %0d", now, frame_spacing);
            end
            frame_spacing = 0;
            bit_count = 0;
            sample_start = now;
        end
        frame_last = frame_now;
        if (bit_count < 24) begin
            for (int lane = 0; lane < LANES; lane++)
                lane_bits[lane][23 - bit_count] = dm_data[lane];
            bit_count++;
            if (bit_count == 24)
                check_sample();
        end
    end

    task automatic check_sample();
        bit all_zero;
        int sample;
        all_zero = 1'b1;
        sample = -1;
        for (int lane = 0; lane < LANES; lane++)
            if (lane_bits[lane] != 0)
                all_zero = 1'b0;
        if (holdover && $realtime - last_switch > 1000.0) begin
            if (all_zero)
                zeros_in_holdover++;
            else begin
                nonzero_in_holdover++;
                $display("%0t: nonzero sample in holdover", $realtime);
            end
        end
        if (all_zero) begin
            if (!excused() && !holdover) begin
                zero_errors++;
                $display("%0t: zero sample outside an event", $realtime);
            end
            return;
        end
        for (int lane = 0; lane < LANES; lane++) begin
            logic [23:0] code;
            int this_sample;
            code = 24'(lane_bits[lane] * VALUE_INVERSE) - 24'(lane + 1);
            this_sample = int'(code) / 4;
            if (code[1:0] != 2'b00 || (lane > 0 && this_sample != sample))
                sample = -2;
            else if (lane == 0)
                sample = this_sample;
        end
        if (sample < 0 || sample >= next_sample || sample >= MAX_SAMPLES) begin
            if (excused()) begin
                cut_samples++;
                return;
            end
            value_errors++;
            $display("%0t: undecodable output %h %h %h %h", $realtime,
                     lane_bits[0], lane_bits[1], lane_bits[2], lane_bits[3]);
            return;
        end
        begin
            real bits;
            bits = (sample_start - sent_at[sample]) / BIT_NS;
            decoded++;
            decoded_since_mark++;
            if (reference_bits < 0.0 && $realtime > 12000.0)
                reference_bits = bits;
            if (reference_bits >= 0.0) begin
                if (bits < latency_min) latency_min = bits;
                if (bits > latency_max) latency_max = bits;
                if (holdover && ($realtime - last_switch < 200.0 || $realtime - dead_from < DEAD_PROC + 200.0)) begin
                    switch_samples++;
                end else if (bits > reference_bits + 0.3 || bits < reference_bits - 0.3) begin
                    latency_errors++;
                    $display("%0t: sample %0d latency %0.2f bits, reference %0.2f",
                             $realtime, sample, bits, reference_bits);
                end
            end
            if (last_decoded >= 0 && sample != last_decoded + 1 && !excused()) begin
                order_errors++;
                $display("%0t: sample %0d after %0d", $realtime, sample, last_decoded);
            end
            last_decoded = sample;
        end
    endtask

    // Phase record at every realignment of the framer
    realtime proc_edge = 0.0, rx_edge = 0.0, tx_edge = 0.0;

    always @(posedge clk_proc) proc_edge = $realtime;
    always @(posedge clk_rx) rx_edge = $realtime;
    always @(posedge clk_tx) tx_edge = $realtime;

    always @(posedge clk_tx)
        if (tx_realigned)
            $display("%0t: framer realigned, shift %0d, index %0d, tx-proc %0.3f ns, rx-proc %0.3f ns",
                     $realtime, io.tx.shift, tx_index, tx_edge - proc_edge, rx_edge - proc_edge);

    // ------------------------------------------------------------------------
    // Word clock phase: clk_tx half a word clock off clk_rx while on PLL_F
    // ------------------------------------------------------------------------

    int phase_checks = 0, phase_errors = 0, slips = 0, slips_at_return = 0;

    always @(posedge clocks.align_q) begin
        slips++;
        slips_at_return++;
    end

    always @(posedge tx_on_f) begin
        $display("%0t: clk_tx phase right after %0d slips", $realtime, slips_at_return);
        slips_at_return = 0;
    end

    always @(posedge clk_tx)
        if (tx_on_f && clocks.switched) begin
            realtime at;
            real offset;
            at = $realtime;
            #1.0;
            offset = at - rx_edge;
            if (offset < 8.4)
                phase_checks++;
            if (offset < 3.5 || (offset > 4.8 && offset < 8.4)) begin
                phase_errors++;
                if (phase_errors < 5)
                    $display("%0t: clk_tx %0.3f ns after clk_rx", at, offset);
            end
        end

    // ------------------------------------------------------------------------
    // Sample slots: one strobe every fourth clk_proc cycle through outages
    // ------------------------------------------------------------------------

    int      proc_cycle = 0, last_strobe_cycle = -1;
    int      cadence_errors = 0, absent_errors = 0, absent_in_holdover = 0, received_in_holdover = 0;
    realtime last_strobe_at = 0.0;
    real     slot_entry_min = 1.0e9, slot_entry_max = 0.0;
    real     slot_return_min = 1.0e9, slot_return_max = 0.0;
    logic [31:0] last_slot_index;
    bit      last_absent = 1'b0;

    always @(posedge clk_proc) begin
        proc_cycle++;
        if (rst_proc) begin
            last_strobe_cycle = -1;
        end else if (sample_strobe) begin
            if (last_strobe_cycle >= 0 && proc_cycle - last_strobe_cycle != 4) begin
                cadence_errors++;
                $display("%0t: strobe %0d cycles after the last", $realtime, proc_cycle - last_strobe_cycle);
            end
            if (last_strobe_cycle >= 0 && $realtime - last_switch < 100.0) begin
                real slot_ns;
                slot_ns = $realtime - last_strobe_at;
                if (holdover) begin
                    if (slot_ns < slot_entry_min) slot_entry_min = slot_ns;
                    if (slot_ns > slot_entry_max) slot_entry_max = slot_ns;
                end else begin
                    if (slot_ns < slot_return_min) slot_return_min = slot_ns;
                    if (slot_ns > slot_return_max) slot_return_max = slot_ns;
                end
            end
            if (sample_absent && (rx_word != '0 || (last_strobe_cycle >= 0 && sample_index != last_slot_index + 1))) begin
                absent_errors++;
                $display("%0t: absent slot with word %h, index %0d after %0d", $realtime, rx_word,
                         sample_index, last_slot_index);
            end
            if (sample_absent != last_absent)
                $display("%0t: %s", $realtime, sample_absent ? "first slot without a receive sample"
                                                             : "first slot with a receive sample");
            if (holdover && $realtime - last_switch > 500.0) begin
                if (sample_absent)
                    absent_in_holdover++;
                else
                    received_in_holdover++;
            end
            last_absent = sample_absent;
            last_slot_index = sample_index;
            last_strobe_cycle = proc_cycle;
            last_strobe_at = $realtime;
        end else if (last_strobe_cycle >= 0 && proc_cycle - last_strobe_cycle == 5) begin
            cadence_errors++;
            $display("%0t: no strobe for 5 cycles", $realtime);
        end
    end

    // ------------------------------------------------------------------------
    // Port rules: nothing moves while the logic behind it is in reset
    // ------------------------------------------------------------------------

    int port_errors = 0;

    always @(posedge clk_proc)
        if (rst_proc && sample_strobe)
            port_errors++;

    always @(posedge clk_rx)
        if (io.rx_accept && (rst_rx || io.proc_in_reset_rx))
            port_errors++;

    // ------------------------------------------------------------------------
    // Processing clock through every select move
    // ------------------------------------------------------------------------

    // While the DCSC still passes PLL_F, short phases are PLL_F's own. Once
    // it has let go, or runs in mux mode, no high phase may be shorter than
    // MIN_PHASE. A forced move from a PLL_F stopped high ends that high
    // phase when MODESEL arrives, so the low phase after it may be short by
    // the MODESEL path, at most 4 ns of its 6.25 ns.
    realtime proc_changed_at = 0.0;
    real     shortest_proc_high = 1.0e9, shortest_proc_low = 1.0e9, longest_proc_gap = 0.0;
    int      proc_short = 0, proc_own_short = 0;

    always @(clk_proc) begin
        real phase_ns;
        phase_ns = $realtime - proc_changed_at;
        proc_changed_at = $realtime;
        if ($realtime > 1000.0) begin
            if (clocks.proc_select.enable0 && !clocks.modesel_q) begin
                if (phase_ns < MIN_PHASE)
                    proc_own_short++;
            end else begin
                if (!clk_proc && phase_ns < shortest_proc_high)
                    shortest_proc_high = phase_ns;
                if (clk_proc && phase_ns < shortest_proc_low)
                    shortest_proc_low = phase_ns;
                if (clk_proc ? phase_ns < MIN_LOW : phase_ns < MIN_PHASE) begin
                    proc_short++;
                    $display("%0t: clk_proc %0s phase of %0.2f ns", $realtime, clk_proc ? "low" : "high", phase_ns);
                end
            end
            if ($realtime - dead_from < 2000.0 && phase_ns > longest_proc_gap)
                longest_proc_gap = phase_ns;
        end
    end

    // ------------------------------------------------------------------------
    // Select sequences
    // ------------------------------------------------------------------------

    // The bridge moves only with the edge clock stopped and the gears in
    // reset, the gears leave reset a cycle or more after the move, and the
    // edge clock restarts after them. MODESEL moves only while CLK1 is low.
    // An edge clock pulse under 1.5 ns with the gears out of reset is an
    // error unless the bridge still passes PLL_F in a loss.
    int      sequence_errors = 0, modesel_errors = 0, edge_runts = 0, forced = 0;
    realtime select_moved_at = -1.0e9, edge_changed_at = 0.0;

    always @(clocks.bridge_select) begin
        if ($realtime > 0.0 && !(clocks.bridge_stop && clocks.gear_reset_q)) begin
            sequence_errors++;
            $display("%0t: bridge moved with stop %0d, gear reset %0d", $realtime,
                     clocks.bridge_stop, clocks.gear_reset_q);
        end
        select_moved_at = $realtime;
    end

    always @(negedge clocks.gear_reset_q)
        if ($realtime - select_moved_at < 12.0) begin
            sequence_errors++;
            $display("%0t: gears released %0.2f ns after the bridge move", $realtime,
                     $realtime - select_moved_at);
        end

    always @(negedge clocks.bridge_stop)
        if (clocks.gear_reset_q || $realtime - select_moved_at < 24.0) begin
            sequence_errors++;
            $display("%0t: edge clock restarted %0.2f ns after the bridge move", $realtime,
                     $realtime - select_moved_at);
        end

    always @(clocks.modesel_q)
        if (clocks.pll_h_proc !== 1'b0 && $realtime > 0.0)
            modesel_errors++;

    always @(posedge clocks.force_mux)
        if ($realtime > 1000.0) begin
            forced++;
            $display("%0t: select forced onto PLL_H", $realtime);
        end

    always @(clk_tx_edge) begin
        if ($realtime > 0.0 && $realtime - edge_changed_at < 1.5 && !clocks.gear_reset_q
                && !(clocks.bridge_select == 1'b0 && $realtime - dead_from < DEAD_RESUME)) begin
            edge_runts++;
            $display("%0t: transmit edge clock phase of %0.2f ns", $realtime, $realtime - edge_changed_at);
        end
        edge_changed_at = $realtime;
    end

    // ------------------------------------------------------------------------
    // Scenario
    // ------------------------------------------------------------------------

    task automatic settle(input real ns);
        in_event = 1'b1;
        #(ns);
        quiet_until = $realtime + 1500.0;
        in_event = 1'b0;
    endtask

    task automatic expect_flow(input string name, input real ns);
        int count_at_start;
        count_at_start = decoded;
        #(ns);
        report(name, decoded - count_at_start > int'(ns / 50.0) - 4,
               $sformatf("%0d samples in %0.0f ns", decoded - count_at_start, ns));
    endtask

    // PLL_F loss behaviours of the model
    localparam int RUN_ON = 0, STOPS = 1, RETUNES = 2, RUNT = 3;

    task automatic outage(input string name, input real stop_ns, input real offset_ns,
                          input int skip_bits, input int loss = RUN_ON, input real ratio = 1.0,
                          input bit level = 1'b0);
        int holdover_zeros, forced_before;
        realtime t0;
        in_event = 1'b1;
        holdover_zeros = zeros_in_holdover;
        forced_before = forced;
        clocks.pll_f.loss_mode  = loss;
        clocks.pll_f.loss_ratio = ratio;
        clocks.pll_f.loss_level = level;
        fe_resume_offset = offset_ns;
        fe_skip_bits = skip_bits;
        fe_run = 1'b0;
        t0 = $realtime;
        if (loss != RUN_ON) begin
            dead_from = t0;
            longest_dead_hold = 0.0;
            dead_resumed_after = 0.0;
            longest_proc_gap = 0.0;
        end
        wait (holdover);
        report({name, ": holdover within 16 word clocks"}, $realtime - t0 < 16 * 8.34,
               $sformatf("%0.1f ns", $realtime - t0));
        #(stop_ns - ($realtime - t0));

        // A clock still stopped at this point counts as its open phase
        if (loss != RUN_ON) begin
            if ($realtime - proc_changed_at > longest_proc_gap)
                longest_proc_gap = $realtime - proc_changed_at;
            if ($realtime - last_edge > 1.3 * BIT_NS)
                dead_resumed_after = $realtime - t0;
            $display("loss figures, %0s: clk_proc phase %0.1f ns (%0s), output held %0.1f ns and running %0.1f ns after the last front-end edge",
                     name, longest_proc_gap, forced > forced_before ? "forced" : "glitch-free",
                     longest_dead_hold, dead_resumed_after);
            report({name, ": clk_proc on PLL_H in time"}, longest_proc_gap < DEAD_PROC,
                   $sformatf("longest phase %0.1f ns, %0s", longest_proc_gap,
                             forced > forced_before ? "forced" : "glitch-free"));
            report({name, ": output clock on PLL_H in time"}, dead_resumed_after > 0.0 && dead_resumed_after < DEAD_RESUME,
                   $sformatf("held %0.1f ns, running %0.1f ns after the last front-end edge",
                             longest_dead_hold, dead_resumed_after));
        end
        fe_run = 1'b1;
        wait (!holdover);
        wait (tx_on_f);
        #1000.0;
        settle(0.0);
        if (stop_ns > 2000.0)
            report({name, ": zero samples in holdover"}, zeros_in_holdover > holdover_zeros,
                   "no zero sample seen");
        expect_flow({name, ": traffic resumes"}, 3000.0);
    endtask

    task automatic domain_reset(input string name, input int domain);
        in_event = 1'b1;
        case (domain)
            0: hold_rx = 1'b1;
            1: hold_proc = 1'b1;
            default: hold_tx = 1'b1;
        endcase
        #800.0;
        {hold_rx, hold_proc, hold_tx} = '0;
        #1500.0;
        settle(0.0);
        expect_flow({name, ": traffic resumes"}, 3000.0);
    endtask

    initial begin
        int relocks;
        #200.0;
        rst_n = 1'b1;

        wait (tx_on_f);
        #2500.0;
        settle(0.0);
        report("startup: PLLs locked", pll_f_lock && pll_h_lock && pll_l_lock);
        expect_flow("startup: traffic", 4000.0);

        outage("outage 1 (3 us)", 3000.0, 0.31, 1);
        outage("outage 2 (400 ns)", 400.0, 1.07, 2);
        outage("outage 3 (5 us)", 5000.0, 0.66, 3);
        outage("outage 4 (1 us)", 1000.0, 1.73, 0);
        outage("outage 5 (PLL_F stops high, 3 us)", 3000.0, 0.52, 1, STOPS, 1.0, 1'b1);
        outage("outage 6 (PLL_F stops low, 2 us)", 2000.0, 1.31, 2, STOPS, 1.0, 1'b0);
        outage("outage 7 (PLL_F runt, 3 us)", 3000.0, 0.87, 3, RUNT);
        outage("outage 8 (PLL_F at 1.5 times, 2 us)", 2000.0, 0.18, 0, RETUNES, 1.5);
        outage("outage 9 (PLL_F at 0.3 times, 2 us)", 2000.0, 1.44, 1, RETUNES, 0.3);
        outage("outage 10 (PLL_F at 0.005 times, 3 us)", 3000.0, 0.95, 2, RETUNES, 0.005);
        clocks.pll_f.loss_mode = RUN_ON;

        domain_reset("rx reset alone", 0);
        domain_reset("proc reset alone", 1);
        domain_reset("tx reset alone", 2);
        hold_idx = 1'b1;
        #200.0;
        report("idx reset asserted on request", rst_idx);
        hold_idx = 1'b0;
        #400.0;
        report("idx reset released", !rst_idx);

        expect_flow("final traffic", 3000.0);

        report("every output sample value", value_errors == 0 && order_errors == 0,
               $sformatf("%0d undecodable, %0d out of order", value_errors, order_errors));
        report("no zero sample outside events", zero_errors == 0, $sformatf("%0d", zero_errors));
        report("latency constant, all carriers", latency_errors == 0 && reference_bits > 0.0,
               $sformatf("%0d samples off the reference", latency_errors));
        report("latency within 64 samples", reference_bits > 0.0 && reference_bits < 64.0 * 24.0,
               $sformatf("%0.2f bits", reference_bits));
        report("latency 14 samples", reference_bits > 14.0 * 24.0 - 1.0 && reference_bits < 14.0 * 24.0 + 1.0,
               $sformatf("%0.2f bits (%0.3f samples)", reference_bits, reference_bits / 24.0));
        report("output clock without glitches", glitches == 0,
               $sformatf("%0d short pulses, %0d of PLL_F's own before the bridge left it", glitches, runt_pulses));
        report("output clock never paused, returns included", pauses == 0 && returns >= 11,
               $sformatf("%0d pauses over %0d returns", pauses, returns));
        report("clk_proc phases after the select leaves PLL_F", proc_short == 0,
               $sformatf("%0d short, %0d of PLL_F's own", proc_short, proc_own_short));
        report("bridge moves inside edge clock stop and gear reset", sequence_errors == 0 && edge_runts == 0,
               $sformatf("%0d sequence errors, %0d short edge clock phases", sequence_errors, edge_runts));
        report("MODESEL moves while CLK1 is low", modesel_errors == 0, $sformatf("%0d", modesel_errors));
        report("select forced at each PLL_F stop", forced >= 3, $sformatf("%0d forced", forced));
        report("frame spacing 24 bits outside events", frame_errors == 0, $sformatf("%0d", frame_errors));
        report("holdover output zero", nonzero_in_holdover == 0, $sformatf("%0d nonzero", nonzero_in_holdover));
        report("clk_tx half a word clock after clk_rx on PLL_F", phase_errors == 0 && phase_checks > 1000,
               $sformatf("%0d of %0d edges off", phase_errors, phase_checks));
        report("strobe every fourth clk_proc cycle, outages included", cadence_errors == 0 && absent_in_holdover > 100,
               $sformatf("%0d cadence errors, %0d slots in holdover", cadence_errors, absent_in_holdover));
        report("holdover slots absent, zero and counted", absent_errors == 0 && received_in_holdover == 0,
               $sformatf("%0d bad absent slots, %0d received in holdover", absent_errors, received_in_holdover));
        report("no transfer into a port in reset", port_errors == 0, $sformatf("%0d", port_errors));
        report("read pointer moves one gray bit at a time", gray_errors == 0 && gray_steps > 1000,
               $sformatf("%0d of %0d changes", gray_errors, gray_steps));

        // Reader stalled last, because the samples it drops would fail the checks above
        report("no overflow in normal traffic", rx_dropped == 0 && overflow_pulses == 0,
               $sformatf("%0d dropped, %0d flagged", rx_dropped, overflow_pulses));
        reader_stalled = 1'b1;
        force io.proc.take = 1'b0;
        #1500.0;
        release io.proc.take;
        #500.0;
        report("every dropped sample flagged once in clk_proc", rx_dropped > 8 && overflow_pulses == rx_dropped,
               $sformatf("%0d dropped, %0d flagged", rx_dropped, overflow_pulses));

        $display("latency %0.3f bits = %0.3f samples (min %0.3f, max %0.3f), %0d samples decoded",
                 reference_bits, reference_bits / 24.0, latency_min, latency_max, decoded);
        $display("longest output clock hold at a select move: %0.2f ns at entry, %0.2f ns at return",
                 longest_entry_half, longest_return_half);
        $display("%0d samples cut by a reset, %0d samples on the switched clock at holdover entry",
                 cut_samples, switch_samples);
        $display("sample slots within 100 ns of a select move: %0.2f to %0.2f ns at entry, %0.2f to %0.2f ns at return",
                 slot_entry_min, slot_entry_max, slot_return_min, slot_return_max);
        $display("shortest clk_proc phase once off PLL_F: %0.2f ns high, %0.2f ns low",
                 shortest_proc_high, shortest_proc_low);
        $display("receive fill at read %0d to %0d, transmit fill at fetch %0d to %0d",
                 rx_fill_min, rx_fill_max, fill_min, fill_max);
        $display("reader stalled 1500 ns: %0d samples dropped, %0d overflow pulses in clk_proc",
                 rx_dropped, overflow_pulses);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "tb_io failed");
        $finish;
    end

    initial begin
        #700000.0;
        $display("FAIL  time-out");
        $display("hold %0d present %0d lock %0d good %0d force %0d modesel %0d step %0d sel %0d pll_f free %0d",
                 clocks.hold_state, fe_present, pll_f_lock, fe_clock_good, clocks.force_mux, clocks.modesel_q,
                 clocks.bridge_step, clocks.bridge_select, clocks.pll_f.free_running);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "tb_io time-out");
    end

endmodule
