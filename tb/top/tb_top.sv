// ============================================================================
// tb_top.sv : pin-level testbench of the whole canceller
// ============================================================================

`timescale 1ns / 1ps

module tb_top #(
    // The front-end monitor confirms the clock after two windows of
    // 2^WINDOW_BITS mem cycles. The device value of 17 takes 2.6 ms, longer
    // than a short run, so the default build counts over 10.24 us windows.
    parameter int WINDOW_BITS = 10,
    // Sizes of the stimulus and record stores, raised for the full-length run
    parameter int MAX_SAMPLES = 1 << 23,
    parameter int MAX_RECORDS = 24576
);

    import index_source_pkg::*;

    localparam real SAMPLE_NS   = 50.0;

    // The bus runs PRELUDE periods of records before model symbol 0, so that
    // the capture is locked when the records that matter arrive. Their
    // sequence numbers run up to 255, so model symbol j is design symbol
    // j + 256, and each has a pilot off the corner points, so that it is
    // stored invalid and no replica is built from it.
    localparam int PRELUDE = 3;
    localparam int SYMBOL_BASE = 256;

    // ------------------------------------------------------------------------
    // Run settings
    // ------------------------------------------------------------------------

    string  control_path, log_path, trace_path;
    int     stop_line = 0;
    int     seed = 1;
    int     samples = 60000;
    int     cut_at = -1;
    int     jitter = 0;
    int     calibration = 9;
    bit     log_taps = 1'b1;
    longint timeout_ns = 0;
    int     log_file;

    // Sample index of the run, which goes on across processing resets, so
    // every stamp of the design is logged as epoch + its own count.
    longint epoch = 0;

    int     passed = 0, failed = 0;

    task automatic report(input string name, input bit ok, input string detail = "");
        if (ok) begin
            passed++;
            $display("PASS  %s  %s", name, detail);
        end else begin
            failed++;
            $display("FAIL  %s  %s", name, detail);
        end
    endtask

    // Time in ps for the logs. The time is copied to a variable first,
    // because in Verilator 5.046 a product with $realtime itself takes
    // whole time units.
    function automatic longint now_ps();
        realtime now;
        now = $realtime;
        return longint'(now * 1000.0);
    endfunction

    // Seeded uniform value in [-1, 1)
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
    logic        idx_clk, idx_valid, idx_sor;
    logic [7:0]  idx_data;
    logic [1:0]  idx_carrier;
    logic        spi_sck, spi_cs_n, spi_mosi;
    wire         spi_miso;
    logic        osc_25m = 1'b0;
    // irq_n is watched by the four-state run, not here
    /* verilator lint_off UNUSEDSIGNAL */
    logic        irq_n;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        rst_n = 1'b0;

    fe_source #(.MAX_SAMPLES(MAX_SAMPLES)) front_end (.fe_clk_p, .fe_frame_p, .fe_data_p);

    dm_sink demodulator (.dm_clk_p, .dm_frame_p, .dm_data_p);

    index_source #(
        .PERIOD_NS(12.5), .DRIFT_PPM(0.0), .INDEX_FILE("records.hex"),
        .FILE_RECORDS(MAX_RECORDS)
    ) asic (.idx_clk, .idx_data, .idx_valid, .idx_sor, .idx_carrier);

    sdram_model memory (
        .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
        .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dq(sdram_dq),
        .dqm(sdram_dqm));

    spi_host host (.spi_sck, .spi_cs_n, .spi_mosi, .spi_miso);

    // The netlist keeps the window it was synthesized with
`ifdef GATE_LEVEL
    gy_top dut (
`else
    gy_top #(.WINDOW_BITS(WINDOW_BITS)) dut (
`endif
        .fe_clk_p, .fe_frame_p, .fe_data_p, .dm_clk_p, .dm_frame_p, .dm_data_p,
        .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
        .sdram_ba, .sdram_a, .sdram_dq, .sdram_dqm,
        .idx_clk, .idx_data, .idx_valid, .idx_sor, .idx_carrier,
        .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .osc_25m, .irq_n, .rst_n);

    // Local oscillator, offset and wander from the seed. Each edge is placed
    // at its ideal time, accumulated in whole and fractional picoseconds and
    // rounded once, because 1 ps of a 20 ns half period is already 50 ppm.
    localparam real OSC_WANDER_NS = 1.7e6;
    real    osc_offset_ppm = 0.0, osc_wander_ppm = 0.0, osc_wander_phase = 0.0;
    longint osc_edge_ps = 0;
    real    osc_edge_frac = 0.0;

    // The time is copied to a variable before any product, because a
    // product with $realtime itself takes whole time units in Verilator 5.046.
    always begin
        realtime now;
        real     ppm;
        longint  whole;
        now = $realtime;
        ppm = osc_offset_ppm + osc_wander_ppm * $sin(2.0 * 3.14159265358979 * now / OSC_WANDER_NS
                                                     + osc_wander_phase);
        osc_edge_frac += 20000.0 / (1.0 + ppm * 1.0e-6);
        whole = longint'($floor(osc_edge_frac));
        osc_edge_ps += whole;
        osc_edge_frac -= real'(whole);
        #((real'(osc_edge_ps) - now * 1000.0 + osc_edge_frac) / 1000.0);
        osc_25m = ~osc_25m;
    end

    // Mean frequency of every clock over the run against its set value.
    // +clock_fault=<ppm> moves every clock off the value its meter is given.
    clock_meter #(.TOGGLE_NS(20.0))            osc_meter   (.clock(osc_25m));
    clock_meter #(.TOGGLE_NS(1000.0 / 480.0)) fe_meter    (.clock(fe_clk_p));
    clock_meter #(.TOGGLE_NS(6.25))            index_meter (.clock(idx_clk));
    real clock_fault_ppm = 0.0;

    task automatic meter_clocks();
        osc_meter.offset_ppm      = osc_offset_ppm;
        osc_meter.wander_ppm      = osc_wander_ppm;
        osc_meter.wander_period   = OSC_WANDER_NS;
        osc_meter.wander_phase    = osc_wander_phase;
        fe_meter.offset_ppm       = front_end.offset_ppm;
        fe_meter.wander_ppm       = front_end.wander_ppm;
        fe_meter.wander_period    = front_end.wander_period;
        fe_meter.wander_phase     = front_end.wander_phase;
        index_meter.offset_ppm    = asic.offset_ppm;
        index_meter.wander_ppm    = asic.drift_ppm;
        index_meter.wander_period = asic.wander_period;
        index_meter.wander_phase  = asic.phase;
    endtask

    task automatic report_clocks();
        bit    ok;
        string detail;
        osc_meter.finish(ok, detail);
        report("local oscillator at its set mean frequency", ok, detail);
        fe_meter.finish(ok, detail);
        report("front-end clock at its set mean frequency", ok, detail);
        index_meter.finish(ok, detail);
        report("index bus clock at its set mean frequency", ok, detail);
    endtask

    // ------------------------------------------------------------------------
    // Probes of the processing domain
    // ------------------------------------------------------------------------

`ifndef GATE_LEVEL
`include "probes.svh"
`endif
`ifdef FULL_STATS
`include "full_stats.svh"
`endif

    // ------------------------------------------------------------------------
    // Receive samples as the processing domain takes them
    // ------------------------------------------------------------------------

    // Each sample index n is tied to the front-end sample k that carried it,
    // which checks the input path and gives the send time for the latency.
    int      sent_of [MAX_SAMPLES];
    int      last_sent = -1;
    int      input_errors = 0;
    int      samples_seen = 0;
    longint  last_index = -1;
    longint  sample_of_io [longint];
    int      index_gaps = 0;
    bit      reached [MAX_SAMPLES];

    // The receive side numbers its samples from zero again when it
    // realigns on the frame lane, and the framer takes the new numbers at
    // its own realignment that follows. The entries written before the
    // receive side realigned are cleared there. +map_fault keeps them and
    // gives the first 64 new ones a sample 1,000 earlier, as a stale entry
    // would, which must fail.
    realtime sample_of_io_at [longint];
    realtime rx_locked_at = -1.0;
    bit      map_stale = 1'b0;
    int      map_clears = 0;
    bit      map_fault = 1'b0;
    int      map_skip = 0;

    initial
        for (int i = 0; i < MAX_SAMPLES; i++)
            sent_of[i] = -1;

    function automatic int find_sent(input logic [95:0] word);
        int first;
        // The first sample taken can follow a long run of pattern words while
        // the monitor confirms the clock, so that search starts from the latest.
        if (last_sent >= 0)
            first = last_sent + 1;
        else
            first = (front_end.sent > 8192) ? front_end.sent - 8192 : 0;
        for (int k = first; k < front_end.sent && k < first + 8192 && k < MAX_SAMPLES; k++)
            if (front_end.sent_word[k] == word)
                return k;
        return -1;
    endfunction

`ifndef GATE_LEVEL
    always @(posedge `PROC_CLK)
        if (`SAMPLE_STROBE) begin
            longint n;
            int     k;
            n = epoch + longint'(`SAMPLE_INDEX);
            if (last_index >= 0 && n != last_index + 1) begin
                index_gaps++;
                $fdisplay(log_file, "gap %0d %0d", last_index, n);
            end
            last_index = n;
            samples_seen++;
            k = -1;
            if (last_sent >= 0 && last_sent + 1 < front_end.sent
                    && front_end.sent_word[last_sent + 1] == `SAMPLE_WORD)
                k = last_sent + 1;
            else
                k = find_sent(`SAMPLE_WORD);
            if (k < 0 && `SAMPLE_WORD != '0) begin
                input_errors++;
                if (input_errors < 5)
                    $display("%0t: sample %0d holds %h, never sent", $realtime, n, `SAMPLE_WORD);
            end
            if (k >= 0) begin
                last_sent = k;
                if (k < MAX_SAMPLES)
                    reached[k] = 1'b1;
            end
            if (k >= 0 && front_end.sent_line[k] == 0 && line0_sample < 0)
                line0_sample = n;
            if (n < longint'(MAX_SAMPLES))
                sent_of[int'(n)] = k;
            sample_of_io[longint'(`IO_INDEX)] = n;
            sample_of_io_at[longint'(`IO_INDEX)] = $realtime;
            if (map_skip > 0 && `SAMPLE_WORD != '0) begin
                sample_of_io[longint'(`IO_INDEX)] = n - 1000;
                map_skip--;
            end
            // Fetches trail the receive side by a few samples, so old entries
            // are dropped to keep a long run's map small.
            if (sample_of_io.exists(longint'(`IO_INDEX) - 65536))
                sample_of_io.delete(longint'(`IO_INDEX) - 65536);
            $fdisplay(log_file, "rx %0d %h %0d", n, `SAMPLE_WORD,
                      (k >= 0) ? front_end.sent_line[k] : -1);
        end

    always @(posedge `RX_LOCKED) begin
        rx_locked_at = $realtime;
        map_stale = sample_of_io.size() > 0;
    end

    always @(posedge `TX_CLK)
        if (dut.tx_realigned && map_stale) begin
            longint stale [$];
            map_stale = 1'b0;
            map_clears++;
            if (map_fault)
                map_skip = 64;
            else begin
                foreach (sample_of_io_at[io])
                    if (sample_of_io_at[io] < rx_locked_at)
                        stale.push_back(io);
                foreach (stale[i]) begin
                    sample_of_io.delete(stale[i]);
                    sample_of_io_at.delete(stale[i]);
                end
            end
        end
`endif

    // ------------------------------------------------------------------------
    // Samples lost in the receive gearing
    // ------------------------------------------------------------------------

    // At a front-end loss the samples still in the receive gearing and the
    // crossing never reach the processing domain. Every sample sent from the
    // first that arrives to the last is counted. The missing ones sent just
    // before a loss are held to rx_loss_limit, those after a front-end return
    // or around a receive or processing reset are dropped until the
    // processing domain takes samples again, and any other fails.
    int      rx_loss_limit = 4;
    int      loss_sent [$];
    realtime reset_from [$], reset_to [$];

`ifndef GATE_LEVEL
    always @(posedge dut.rst_proc)
        reset_from.push_back($realtime);

    always @(negedge dut.rst_proc)
        if (reset_to.size() < reset_from.size())
            reset_to.push_back($realtime);
`endif

    function automatic bit in_reset(input realtime from, input realtime to);
        foreach (reset_from[i])
            if (to >= reset_from[i] && (i >= reset_to.size() || from <= reset_to[i] + 64 * SAMPLE_NS))
                return 1'b1;
        return 1'b0;
    endfunction

    task automatic count_gearing_losses(output bit ok, output string detail);
        int first, last, lost, lost_most, dropped, unexplained;
        first = -1;
        last = -1;
        for (int k = 0; k < front_end.sent && k < MAX_SAMPLES; k++)
            if (reached[k]) begin
                if (first < 0) first = k;
                last = k;
            end
        lost_most = 0;
        dropped = 0;
        unexplained = 0;
        ok = first >= 0;
        for (int k = first; ok && k < last; k++)
            if (!reached[k]) begin
                int run_end, at_loss;
                run_end = k;
                while (run_end < last && !reached[run_end])
                    run_end++;
                at_loss = -1;
                foreach (loss_sent[i])
                    if (loss_sent[i] >= k && loss_sent[i] <= run_end)
                        at_loss = i;
                if (at_loss >= 0) begin
                    lost = loss_sent[at_loss] - k;
                    dropped += run_end - loss_sent[at_loss];
                    if (lost > lost_most) lost_most = lost;
                    if (lost > rx_loss_limit) begin
                        ok = 1'b0;
                        $display("FAIL  gearing: %0d samples sent before the loss at sample %0d never reached the processing domain",
                                 lost, loss_sent[at_loss]);
                    end
                end else if (in_reset(front_end.sent_at[k], front_end.sent_at[run_end]))
                    dropped += run_end - k;
                else begin
                    unexplained += run_end - k;
                    if (unexplained == run_end - k)
                        $display("%0t: samples %0d to %0d sent but never in the processing domain", $realtime, k,
                                 run_end - 1);
                end
                k = run_end;
            end
        ok = ok && unexplained == 0;
        detail = $sformatf("%0d front-end losses, at most %0d of %0d allowed lost in the gearing at one, %0d dropped until the processing domain took samples again after a loss or reset, %0d otherwise missing",
                           loss_sent.size(), lost_most, rx_loss_limit, dropped, unexplained);
    endtask

    // ------------------------------------------------------------------------
    // Output samples at the pins, tied to their sample index
    // ------------------------------------------------------------------------

    // The framer's fetch of each sample is stamped in time, and the frame
    // edge that carries it leaves a fixed number of word clocks later, plus
    // one bit for each step of the receive shift that the framer took at
    // its last realignment.
    localparam real BIT_NS = 1000.0 / 480.0;
    longint  fetch_index [$];
    realtime fetch_time [$];
    int      fetch_shift [$];
    real     pipe_ns = -1.0;
    int      pipe_errors = 0;
    int      untied = 0;
    int      entry_cuts = 0;
    int      outputs = 0;
    real     latency_first = -1.0, latency_min = 1.0e9, latency_max = -1.0e9;
    int      latency_errors = 0;
    longint  latency_from = 0;
    int      held_slots = 0;

    // The frames still in the transmit pipeline at the move into holdover
    // leave with their samples once the edge clock runs again. The clock is
    // stopped for five clk_hold cycles and up to one edge-clock period with
    // PLL_F running on, and for up to 227 ns in any other loss mode. Only
    // non-zero frames within ENTRY_WINDOW of the move are taken as such, and
    // every other frame in holdover carries zero.
    localparam real ENTRY_WINDOW = 16 * SAMPLE_NS;
    localparam real ENTRY_STOP   = 5 * 12.5 + 1000.0 / 240.0;
    real     entry_late_limit = ENTRY_STOP / SAMPLE_NS;
    realtime entry_at = -1.0e9;
    int      entry_late = 0;
    real     entry_late_most = 0.0;

    // A realignment that moves the framer's phase cuts the frame being sent,
    // so the next fetch comes before that frame's edge. Such a fetch is
    // dropped, at a realignment only.
    realtime realign_at = -1.0e9;
    int      realign_cuts = 0;

    // ------------------------------------------------------------------------
    // Trace for the netlist comparison
    // ------------------------------------------------------------------------

    // With +trace the output words, a running hash of the SDRAM pins, the
    // interrupt pin and every register write go to a file that the netlist
    // run writes as well, from the same seed.
    int          trace_file = 0;
    logic [31:0] sdram_hash = 32'h1;
    longint      sdram_edges = 0;

    always @(posedge sdram_clk)
        if (trace_file != 0) begin
            sdram_hash = {sdram_hash[30:0], sdram_hash[31] ^ sdram_hash[21] ^ sdram_hash[1] ^ sdram_hash[0]}
                         ^ {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a,
                            sdram_dqm, 10'd0} ^ {16'd0, sdram_dq};
            sdram_edges++;
            if (sdram_edges % 4096 == 0)
                $fdisplay(trace_file, "sdram %0d %h", sdram_edges, sdram_hash);
        end

    always @(irq_n)
        if (trace_file != 0)
            $fdisplay(trace_file, "irq %0d %b", now_ps(), irq_n);

    // CAR_DELAY and CAR_DELAY_FRAC as last written, and the CAR_DELAY writes
    // made after the set-up
    logic [31:0] delay_written [4] = '{0, 0, 0, 0};
    logic [31:0] frac_written [4] = '{0, 0, 0, 0};
    bit          setup_written = 1'b0;
    int          delay_rewrites = 0;

    task automatic register_write(input logic [15:0] address, input logic [31:0] value);
        int c;
        if (trace_file != 0)
            $fdisplay(trace_file, "write %h %h", address, value);
        c = int'(address[15:8]) - 1;
        if (c >= 0 && c < 4 && address[7:0] == 8'h01) begin
            delay_written[c] = value;
            if (setup_written)
                delay_rewrites++;
        end
        if (c >= 0 && c < 4 && address[7:0] == 8'h02)
            frac_written[c] = value;
        host.write(address, value);
    endtask

    always @(demodulator.done)
        if (trace_file != 0)
            $fdisplay(trace_file, "out %0d %h", longint'(demodulator.frame_at * 1000.0), demodulator.word);

`ifndef GATE_LEVEL

    // Front-end monitor, as the design counts it
    realtime monitor_good_at = -1.0;

    always @(posedge dut.fe_clock_good)
        if (monitor_good_at < 0.0)
            monitor_good_at = $realtime;

    always @(posedge `TX_CLK)
        if (`TX_LOAD) begin
            fetch_index.push_back(longint'(`TX_INDEX));
            fetch_time.push_back($realtime);
            fetch_shift.push_back(int'(`TX_SHIFT));
        end

    always @(posedge dut.u_clocks.use_holdover)
        entry_at = $realtime;

    always @(posedge `TX_CLK)
        if (dut.tx_realigned)
            realign_at = $realtime;

    // A frame in flight at a holdover entry leaves after the edge clock
    // stood, up to entry_late_limit samples after its fetch and later than
    // the reference, so the fetch is kept that much longer. A fetch before
    // the entry whose frame the gear reset cut is counted, and the replay
    // holds the cut samples to their limit.
    always @(demodulator.done) begin : output_sample
        realtime edge_at;
        longint  n;
        real     delta, stood;
        edge_at = demodulator.frame_at;
        n = -1;
        stood = (edge_at - entry_at < ENTRY_WINDOW) ? entry_late_limit * SAMPLE_NS : 0.0;
        while (fetch_time.size() > 0 && edge_at - fetch_time[0] > 30.0 + stood) begin
            void'(fetch_time.pop_front());
            void'(fetch_index.pop_front());
            void'(fetch_shift.pop_front());
        end
        while (fetch_time.size() > 1 && fetch_time[1] <= edge_at) begin
            if (realign_at > fetch_time[0] && realign_at <= fetch_time[1])
                realign_cuts++;
            else if (stood > 0.0 && fetch_time[0] < entry_at)
                entry_cuts++;
            else if (demodulator.watch_clock) begin
                pipe_errors++;
                if (pipe_errors < 5)
                    $display("%0t: fetch of index %0d at %0.2f ns has no frame edge of its own",
                             $realtime, fetch_index[0], fetch_time[0]);
            end
            void'(fetch_time.pop_front());
            void'(fetch_index.pop_front());
            void'(fetch_shift.pop_front());
        end
        if (fetch_time.size() > 0 && fetch_time[0] <= edge_at) begin
            delta = edge_at - fetch_time[0] - real'(fetch_shift[0]) * BIT_NS;
            if (pipe_ns < 0.0)
                pipe_ns = delta;
            else if ((delta > pipe_ns + stood + 2.0 || delta < pipe_ns - 2.0) && demodulator.watch_clock) begin
                pipe_errors++;
                if (pipe_errors < 5)
                    $display("%0t: frame edge %0.2f ns after its fetch less the receive shift, first %0.2f ns",
                             $realtime, delta, pipe_ns);
            end
            n = sample_of_io.exists(fetch_index[0]) ? sample_of_io[fetch_index[0]] : -1;
            void'(fetch_time.pop_front());
            void'(fetch_index.pop_front());
            void'(fetch_shift.pop_front());
        end
        outputs++;
        if (n < 0 && demodulator.word != '0)
            untied++;
        if (n >= 0 && n < longint'(MAX_SAMPLES) && sent_of[int'(n)] >= 0) begin
            real latency;
            latency = (edge_at - front_end.sent_at[sent_of[int'(n)]]) / SAMPLE_NS;
            // Slots that leave on the holdover clock carry zero, and their
            // timing is that of the local source, so they are not held to
            // the latency of live samples.
            if (dut.holdover && demodulator.word != '0 && edge_at - entry_at < ENTRY_WINDOW
                    && latency_first > 0.0) begin
                entry_late++;
                if (latency - latency_first > entry_late_most)
                    entry_late_most = latency - latency_first;
                if (latency > latency_first + entry_late_limit || latency < latency_first - 0.02) begin
                    latency_errors++;
                    if (latency_errors < 5)
                        $display("%0t: sample %0d in flight at the holdover entry, latency %0.3f samples, first %0.3f",
                                 $realtime, n, latency, latency_first);
                end
            end else if (dut.holdover)
                held_slots++;
            else if (n >= latency_from) begin
                if (latency_first < 0.0)
                    latency_first = latency;
                if (latency < latency_min) latency_min = latency;
                if (latency > latency_max) latency_max = latency;
                if (latency > latency_first + 0.02 || latency < latency_first - 0.02) begin
                    latency_errors++;
                    if (latency_errors < 5)
                        $display("%0t: sample %0d latency %0.3f samples, first %0.3f",
                                 $realtime, n, latency, latency_first);
                end
            end
            $fdisplay(log_file, "out %0d %h %0d %0.3f", n, demodulator.word,
                      longint'(edge_at * 1000.0), latency);
        end else
            $fdisplay(log_file, "out %0d %h %0d -", n, demodulator.word, longint'(edge_at * 1000.0));
    end
`endif

    // ------------------------------------------------------------------------
    // Records, register updates and fault stamps
    // ------------------------------------------------------------------------

    int records_logged = 0, records_unmatched = 0;
    // The last four records of each carrier, design symbol and stamp
    longint recent_symbol [4][4];
    longint recent_stamp [4][4] = '{default: '{default: -1}};

    // Every record logged is looked up in the SDRAM model at the end. A row
    // stored valid must hold its record's indices and number, which a shift
    // of the words in the mem side would break on every row after it. Rows
    // stored invalid, never written or written again for a later symbol are
    // left out.
    int     row_carrier [$], row_sent [$];
    longint row_symbol [$];
    int     rows_checked = 0, rows_bad = 0;

    task automatic check_rows();
        bit seen [int];
        for (int i = row_carrier.size() - 1; i >= 0; i--) begin
            int          c, row, differ, first;
            logic [15:0] flags;
            c = row_carrier[i];
            row = int'(row_symbol[i] % 8192);
            if (seen.exists(c * 8192 + row))
                continue;
            seen[c * 8192 + row] = 1'b1;
            flags = memory.peek(c, row, 422);
            if (flags !== 16'h003F)
                continue;
            differ = 0;
            first = -1;
            for (int w = 0; w < 420; w++)
                if (memory.peek(c, row, w) !== {asic.sent[row_sent[i]].bytes[2 * w + 2],
                                                asic.sent[row_sent[i]].bytes[2 * w + 1]}) begin
                    differ++;
                    if (first < 0) first = w;
                end
            if ({memory.peek(c, row, 421), memory.peek(c, row, 420)} !== 32'(row_symbol[i]))
                differ++;
            rows_checked++;
            if (differ > 0) begin
                if (rows_bad < 4)
                    $display("row of carrier %0d symbol %0d: %0d of 421 words differ from its record, first word %0d holds %h, record %h",
                             c, row_symbol[i], differ, first, memory.peek(c, row, first < 0 ? 420 : first),
                             first < 0 ? 16'(row_symbol[i])
                                       : {asic.sent[row_sent[i]].bytes[2 * first + 2], asic.sent[row_sent[i]].bytes[2 * first + 1]});
                rows_bad++;
            end
        end
    endtask

    // The capture fails the carrier check of every record that opens before
    // its schedule has locked (interface specification, section 3.4), so the
    // records of a relock are stored invalid. That check is taken from the
    // capture as each record is stamped, and the replay hands it to the
    // model with the record.
    bit opened_locked [longint];

`ifndef GATE_LEVEL
    always @(posedge idx_clk)
        if (dut.rec_stamp)
            opened_locked[longint'(dut.rec_symbol) * 4 + longint'(dut.rec_carrier)]
                = dut.g_memory.u_mem.capture.carrier_ok;
`endif

    function automatic bit locked_at_open(input int carrier, input longint symbol);
        longint key;
        key = symbol * 4 + longint'(carrier);
`ifdef GATE_LEVEL
        return 1'b1;
`else
        if (!opened_locked.exists(key)) begin
            records_unmatched++;
            $display("%0t: record of carrier %0d symbol %0d was never seen at the capture", $realtime, carrier, symbol);
            return 1'b0;
        end
`endif
        locked_at_open = opened_locked[key];
        opened_locked.delete(key);
    endfunction

    task automatic log_record(input int carrier, input longint symbol, input longint stamp, input bit stamped = 1'b1);
        int found;
        found = -1;
        // A record sent with a wrong sequence byte is found by that byte or
        // by the number it should carry.
        for (int i = asic.sent.size() - 1; i >= 0 && i >= asic.sent.size() - 16; i--)
            if (asic.sent[i].carrier == carrier && (longint'(asic.sent[i].serial) == (symbol & 255)
                                                    || (longint'(asic.sent[i].number) & 255) == (symbol & 255))) begin
                found = i;
                break;
            end
        if (found < 0) begin
            records_unmatched++;
            $display("%0t: record stamp of carrier %0d symbol %0d matches nothing sent",
                     $realtime, carrier, symbol);
            $fdisplay(log_file, "%s %0d %0d %0d 0 -", stamped ? "rec" : "row", carrier, symbol, stamp);
            return;
        end
        begin
            string bytes;
            int    length;
            // The capture closes a record at a gap in idx_valid
            length = asic.sent[found].gap ? 300 : asic.sent[found].length > 842 ? 842 : asic.sent[found].length;
            bytes = "";
            for (int b = 0; b < length; b++)
                bytes = {bytes, $sformatf("%02x", asic.sent[found].bytes[b])};
            $fdisplay(log_file, "%s %0d %0d %0d %0d %0d %s", stamped ? "rec" : "row", carrier, symbol, stamp,
                      asic.sent[found].carrier_field == carrier && locked_at_open(carrier, symbol), length, bytes);
        end
        row_carrier.push_back(carrier);
        row_symbol.push_back(symbol);
        row_sent.push_back(found);
        if (!stamped)
            return;
        records_logged++;
        recent_stamps[carrier].push_back(stamp);
        if (recent_stamps[carrier].size() > 16)
            void'(recent_stamps[carrier].pop_front());
        last_stamp[carrier] = stamp;
        last_symbol[carrier] = int'(symbol) - SYMBOL_BASE;
        for (int k = 3; k > 0; k--) begin
            recent_symbol[carrier][k] = recent_symbol[carrier][k - 1];
            recent_stamp[carrier][k]  = recent_stamp[carrier][k - 1];
        end
        recent_symbol[carrier][0] = symbol;
        recent_stamp[carrier][0]  = stamp;
    endtask

    task automatic log_event(input string name, input longint stamp);
        $fdisplay(log_file, "event %s %0d %0d", name, stamp, now_ps());
        $display("%0t: %s stamped at sample %0d", $realtime, name, stamp);
    endtask

    // ------------------------------------------------------------------------
    // Control file: setup writes, enables, stalls, corruption and outages
    // ------------------------------------------------------------------------

    typedef struct {
        int          stamp;
        logic [15:0] address;
        logic [31:0] value;
    } write_t;

    write_t  writes [$];
    int      lost_from [$], lost_to [$], lost_carrier [$];
    int      corrupt_carrier [$], corrupt_symbol [$];
    int      outage_from [$], outage_to [$];
    int      hold_carrier [$], hold_from [$], hold_to [$];
    int      record_base [4];
    int      lines = 0;
    int      model_stamp [4][1024];
    logic [31:0] delay_value [4];
    longint  last_stamp [4] = '{-1, -1, -1, -1};
    longint  recent_stamps [4][$];
    int      last_symbol [4];
    longint  line0_sample = -1;
    int      echo_carrier [$];
    longint  echo_line [$];
    real     echo_position [$];

    task automatic read_control();
        int    file, code;
        string key;
        file = $fopen(control_path, "r");
        if (file == 0) begin
            $display("FAIL  control file %s cannot be opened", control_path);
            $fatal(1, "no control file");
        end
        while (!$feof(file)) begin
            code = $fscanf(file, "%s", key);
            if (code != 1) break;
            case (key)
                "samples": code = $fscanf(file, "%d", samples);
                "lines":   code = $fscanf(file, "%d", lines);
                "write": begin
                    write_t w;
                    code = $fscanf(file, "%d %h %h", w.stamp, w.address, w.value);
                    writes.push_back(w);
                end
                "lost": begin
                    int c, a, b;
                    code = $fscanf(file, "%d %d %d", c, a, b);
                    lost_carrier.push_back(c);
                    lost_from.push_back(a);
                    lost_to.push_back(b);
                end
                "corrupt": begin
                    int c, j;
                    code = $fscanf(file, "%d %d", c, j);
                    corrupt_carrier.push_back(c);
                    corrupt_symbol.push_back(j);
                end
                "outage": begin
                    int a, b;
                    code = $fscanf(file, "%d %d", a, b);
                    outage_from.push_back(a);
                    outage_to.push_back(b);
                end
                "hold": begin
                    int c, a, b;
                    code = $fscanf(file, "%d %d %d", c, a, b);
                    hold_carrier.push_back(c);
                    hold_from.push_back(a);
                    hold_to.push_back(b);
                end
                "stamp": begin
                    int c, j, n;
                    code = $fscanf(file, "%d %d %d", c, j, n);
                    if (c >= 0 && c < 4 && j >= 0 && j < 1024) model_stamp[c][j] = n;
                end
                "first_record": begin
                    int c, s;
                    code = $fscanf(file, "%d %d", c, s);
                    if (c >= 0 && c < 4) record_base[c] = s;
                end
                "echo": begin
                    int     c;
                    longint line;
                    real    position;
                    code = $fscanf(file, "%d %d %f", c, line, position);
                    echo_carrier.push_back(c);
                    echo_line.push_back(line);
                    echo_position.push_back(position);
                end
                default: begin
                    $display("FAIL  control file: unknown key %s", key);
                    $fatal(1, "bad control file");
                end
            endcase
        end
        $fclose(file);
    endtask

    function automatic bit is_lost(input int carrier, input int symbol);
        for (int i = 0; i < lost_from.size(); i++)
            if (lost_carrier[i] == carrier && symbol >= lost_from[i] && symbol < lost_to[i])
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic bit is_corrupt(input int carrier, input int symbol);
        for (int i = 0; i < corrupt_carrier.size(); i++)
            if (corrupt_carrier[i] == carrier && corrupt_symbol[i] == symbol)
                return 1'b1;
        return 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Planted records and idx_clk holds
    // ------------------------------------------------------------------------

    // +sequence_byte=C:J:V sends the record of carrier C for model symbol J
    // with sequence byte V and a checksum that matches it. +valid_gap=C:J
    // drops idx_valid for one cycle at byte 300 of such a record.
    // +clock_hold=C:LINE:CYCLES holds idx_clk low for CYCLES cycles, from
    // +hold_after cycles (40 unless given) after the end of carrier C's first
    // record that starts after stimulus line LINE. Each plusarg takes a list
    // separated by commas.
    localparam int MAX_HOLDS  = 4;
    int hold_after = 40;

    typedef struct {
        int carrier;
        int symbol;
        int value;
    } plant_t;

    plant_t  sequence_plants [$], gap_plants [$];
    int      hold_count = 0;
    int      hold_record_carrier [MAX_HOLDS], hold_line [MAX_HOLDS], hold_cycles [MAX_HOLDS];

    // Hold being armed or run, and its first missing rising edge in ASIC cycles
    int      hold_next = 0, hold_phase = 0;
    int      hold_edge = -1, hold_length = 0;

    task automatic read_list(input string name, input string text, input int fields, ref int values [$]);
        int from;
        from = 0;
        for (int i = 0; i <= text.len(); i++)
            if (i == text.len() || text.getc(i) == ",") begin
                int a, b, v, got;
                v = 0;
                if (fields == 3)
                    got = $sscanf(text.substr(from, i - 1), "%d:%d:%d", a, b, v);
                else
                    got = $sscanf(text.substr(from, i - 1), "%d:%d", a, b);
                if (got != fields || a < 0 || a > 3) begin
                    $display("FAIL  +%s=%s: item %0d needs %0d fields separated by colons, carrier first",
                             name, text, values.size() / fields, fields);
                    $display("0 passed, 1 failed");
                    $fatal(1, "bad plusarg");
                end
                values.push_back(a);
                values.push_back(b);
                if (fields == 3)
                    values.push_back(v);
                from = i + 1;
            end
    endtask

    task automatic read_plants();
        string text;
        int    values [$];
        if ($value$plusargs("sequence_byte=%s", text)) begin
            read_list("sequence_byte", text, 3, values);
            for (int i = 0; i < values.size(); i += 3)
                sequence_plants.push_back(plant_t'{values[i], values[i + 1], values[i + 2] & 255});
        end
        values.delete();
        if ($value$plusargs("valid_gap=%s", text)) begin
            read_list("valid_gap", text, 2, values);
            for (int i = 0; i < values.size(); i += 2)
                gap_plants.push_back(plant_t'{values[i], values[i + 1], 0});
        end
        values.delete();
        if ($value$plusargs("clock_hold=%s", text)) begin
            read_list("clock_hold", text, 3, values);
            for (int i = 0; i < values.size() && hold_count < MAX_HOLDS; i += 3) begin
                hold_record_carrier[hold_count] = values[i];
                hold_line[hold_count]    = values[i + 1];
                hold_cycles[hold_count]  = values[i + 2];
                hold_count++;
            end
        end
    endtask

    function automatic int sequence_planted(input int carrier, input int symbol);
        foreach (sequence_plants[i])
            if (sequence_plants[i].carrier == carrier && sequence_plants[i].symbol == symbol)
                return sequence_plants[i].value;
        return -1;
    endfunction

    function automatic bit gap_planted(input int carrier, input int symbol);
        foreach (gap_plants[i])
            if (gap_plants[i].carrier == carrier && gap_plants[i].symbol == symbol)
                return 1'b1;
        return 1'b0;
    endfunction

    // The ASIC's schedule runs on in time while idx_clk is held, so a
    // record due in the hold is not sent.
    function automatic bit held_out(input logic [1:0] carrier);
        int due;
        due = asic.due[carrier] + asic.stall[carrier];
        return hold_edge >= 0 && due >= hold_edge && due < hold_edge + hold_length;
    endfunction

    // ------------------------------------------------------------------------
    // Index bus faults, set before each record is built
    // ------------------------------------------------------------------------

    bit      cut_done = 1'b0;
    realtime cut_time = 0.0;
    int      cut_symbol = -1;
    int      jitter_count = 0;


    // The faults follow the ASIC's own schedule, which runs on while the
    // testbench holds idx_clk stopped.
    always @(negedge asic.tick) begin
        for (int c = 0; c < 4; c++) begin
            int serial, j;
            serial = asic.serial[c];
            j = serial - SYMBOL_BASE;
            if (j < 0)
                asic.fault[c] = BAD_PILOT;
            else if (cut_symbol >= 0 && (serial > cut_symbol || (serial == cut_symbol && c > 0)))
                asic.fault[c] = LOST;
            else if (cut_symbol >= 0 && serial == cut_symbol && c == 0) begin
                asic.fault[c] = SHORT;
                asic.short_length = 1;
            end else if (is_lost(c, j))
                asic.fault[c] = LOST;
            else if (is_corrupt(c, j))
                asic.fault[c] = BAD_CHECKSUM;
            else if (held_out(2'(c)))
                asic.fault[c] = LOST;
            else if (sequence_planted(c, j) >= 0) begin
                asic.fault[c] = BAD_SEQUENCE;
                asic.sequence_byte[c] = sequence_planted(c, j);
            end else if (gap_planted(c, j))
                asic.fault[c] = GAP;
        end
    end

    // Stalls within the late threshold move single records later, once the
    // capture has locked
    always @(negedge asic.tick)
        if (jitter > 0 && asic.position < 0)
            for (int c = 0; c < 4; c++)
                if (asic.stall[c] == 0 && asic.cycle == asic.due[c] - 200 && asic.serial[c] > SYMBOL_BASE + 2
                        && (asic.serial[c] % 3) == (c % 3)) begin
                    asic.stall[c] = 1 + int'((uniform() + 1.0) * 0.5 * real'(jitter - 1));
                    jitter_count++;
                end

    always @(posedge idx_clk)
        if (cut_symbol >= 0 && !cut_done && asic.sent.size() > 0
                && asic.sent[asic.sent.size() - 1].length == 1) begin
            cut_done = 1'b1;
            cut_time = $realtime;
            $fdisplay(log_file, "cut %0d", longint'(cut_time * 1000.0));
            $display("%0t: index bus cut after the first byte of carrier 0 symbol %0d",
                     $realtime, cut_symbol);
        end

    // ---- idx_clk stopped through a stall ----
    // With +clock_stop the clock itself stops once the next record of every
    // carrier falls in a stall, between records, and runs again
    // +clock_start_lead idx cycles (half a record spacing unless given) before
    // the first record after the stall is due. The stop is logged as a cut,
    // so the replay times the move to pass-through from it. +clock_plant holds
    // the mem side's index-clock monitor at good and its loss low, so the stop
    // goes unseen and the pass-through check must fail.
    int      clock_start_lead = 576;
    bit      clock_stop = 1'b0, clock_plant = 1'b0;
    int      clock_stops = 0, clock_starts = 0;
    realtime clock_stopped_at = -1.0;

    always @(posedge asic.tick)
        if (clock_stop && front_end.stimulus_start >= 0) begin
            bit all_lost;
            int next_due;
            all_lost = 1'b1;
            next_due = -1;
            for (int c = 0; c < 4; c++) begin
                int due;
                due = asic.due[c] + asic.stall[c];
                if (!is_lost(c, asic.serial[c] - SYMBOL_BASE)) begin
                    all_lost = 1'b0;
                    if (next_due < 0 || due < next_due)
                        next_due = due;
                end
            end
            if (asic.clock_on && all_lost && asic.position < 0 && lost_from.size() > 0) begin
                asic.clock_on = 1'b0;
                clock_stops++;
                clock_stopped_at = $realtime;
                $fdisplay(log_file, "cut %0d", now_ps());
                $display("%0t: idx_clk stopped at ASIC cycle %0d", $realtime, asic.cycle);
`ifndef GATE_LEVEL
                if (clock_plant) begin
                    force dut.u_host.monitor.idx_clock_good = 1'b1;
                    force dut.u_host.monitor.idx_clock_lost = 1'b0;
                end
`endif
            end else if (!asic.clock_on && next_due >= 0 && asic.cycle >= next_due - clock_start_lead) begin
                asic.clock_on = 1'b1;
                clock_starts++;
                $display("%0t: idx_clk started at ASIC cycle %0d, %0.1f us after its stop, next record due at %0d",
                         $realtime, asic.cycle, ($realtime - clock_stopped_at) / 1000.0, next_due);
`ifndef GATE_LEVEL
                if (clock_plant) begin
                    release dut.u_host.monitor.idx_clock_good;
                    release dut.u_host.monitor.idx_clock_lost;
                end
`endif
            end
        end

    // ---- idx_clk held low between records ----
    // The clock stops after a falling edge and starts again after a falling
    // edge, so exactly hold_cycles rising edges are missing. The stop is
    // logged as a cut, so the replay times the move to pass-through from it.
    realtime hold_stopped_at [MAX_HOLDS], hold_started_at [MAX_HOLDS];
    realtime hold_lost_at [MAX_HOLDS] = '{default: -1.0};
    realtime hold_returned_at [MAX_HOLDS] = '{default: -1.0};
    int      hold_first_record [MAX_HOLDS], hold_last_record [MAX_HOLDS];
    int      hold_stopped = 0;
    bit      hold_running [MAX_HOLDS][4], hold_left [MAX_HOLDS][4];
    longint  hold_cancel [MAX_HOLDS][4] = '{default: '{default: -1}};
    longint  hold_return_sample [MAX_HOLDS] = '{default: -1};

    always @(negedge asic.tick)
        if (hold_next < hold_count)
            case (hold_phase)
                0: if (front_end.stimulus_start >= 0 && front_end.stimulus_next >= hold_line[hold_next]
                           && asic.position == 1 && asic.current.carrier == hold_record_carrier[hold_next]) begin
                       hold_edge   = asic.cycle - 1 + 842 + hold_after;
                       hold_length = hold_cycles[hold_next];
                       hold_phase  = 1;
                   end
                1: if (asic.cycle >= hold_edge) begin
                       asic.clock_on = 1'b0;
                       hold_stopped_at[hold_next] = $realtime;
                       if (hold_next > 0)
                           hold_last_record[hold_next - 1] = asic.sent.size();
`ifndef GATE_LEVEL
                       for (int c = 0; c < 4; c++)
                           hold_running[hold_next][c] = carrier_running(c);
`endif
                       hold_stopped = hold_next + 1;
                       hold_phase = 2;
                       $fdisplay(log_file, "cut %0d", now_ps());
                       $display("%0t: idx_clk held low at ASIC cycle %0d, %0d cycles after carrier %0d's record began",
                                $realtime, asic.cycle, 842 + hold_after, hold_record_carrier[hold_next]);
                   end
                default: if (asic.cycle >= hold_edge + hold_length) begin
                       asic.clock_on = 1'b1;
                       hold_started_at[hold_next]   = $realtime;
                       hold_first_record[hold_next] = asic.sent.size();
                       hold_last_record[hold_next]  = -1;
                       $display("%0t: idx_clk started again at ASIC cycle %0d after %0d cycles", $realtime, asic.cycle,
                                hold_length);
                       hold_next++;
                       hold_phase = 0;
                   end
            endcase

`ifndef GATE_LEVEL
    // Index-bus loss and return after each hold, and each carrier that ran
    // at the hold in cancel mode again after the return
    always @(dut.fault_pass)
        if (hold_stopped > 0) begin
            logic [1:0] h;
            h = 2'(hold_stopped - 1);
            if (dut.fault_pass && hold_lost_at[h] < 0.0)
                hold_lost_at[h] = $realtime;
            else if (!dut.fault_pass && hold_lost_at[h] >= 0.0 && hold_returned_at[h] < 0.0) begin
                hold_returned_at[h]   = $realtime;
                hold_return_sample[h] = epoch + longint'(`SAMPLE_INDEX);
            end
        end

    always @(posedge `PROC_CLK)
        if (hold_stopped > 0 && `SAMPLE_STROBE && !dut.rst_proc) begin
            logic [1:0] h;
            h = 2'(hold_stopped - 1);
            for (int c = 0; c < 4; c++)
                if (hold_running[h][c]) begin
                    if (carrier_mode(c) != 2'd3)
                        hold_left[h][c] = 1'b1;
                    else if (hold_left[h][c] && hold_returned_at[h] >= 0.0 && hold_cancel[h][c] < 0)
                        hold_cancel[h][c] = epoch + longint'(`SAMPLE_INDEX);
                end
        end
`endif

    // ---- rows as written after the holds ----
    // With +hold_rows each row is copied from the SDRAM model as its write
    // burst ends, because the row of a symbol 8,192 later overwrites it.
    // A write burst or write job in hand while the record FIFO flushes, or
    // up to 8 mem cycles after, has lost its record's words to the flush.
    // The margin covers a job taken from a level judged before the flush.
    typedef struct {
        int          bank;
        int          row;
        logic [15:0] words [424];
    } written_row_t;

    localparam int FLUSH_MARGIN = 8;

    bit           hold_rows = 1'b0;
    written_row_t written_rows [$];
    bit           flush_met [int];
    int           flushes_seen = 0, flush_tail = 0;
    bit           write_open = 1'b0;
    int           write_bank, write_row, write_column;

`ifndef GATE_LEVEL
    always @(negedge memory.clk_d)
        if (hold_rows) begin
            if (write_open && (!memory.writing || memory.burst_bank != write_bank
                               || memory.open_row[write_bank] != write_row
                               || memory.burst_column != (write_column + 1) % 512)) begin
                if (hold_stopped > 0) begin
                    written_row_t entry;
                    entry.bank  = write_bank;
                    entry.row   = write_row;
                    for (int w = 0; w < 424; w++)
                        entry.words[w] = memory.peek(write_bank, write_row, w);
                    written_rows.push_back(entry);
                end
                write_open = 1'b0;
            end
            if (memory.writing && !write_open) begin
                write_open = 1'b1;
                write_bank = memory.burst_bank;
                write_row  = memory.open_row[memory.burst_bank];
            end
            write_column = memory.burst_column;
        end

    always @(posedge dut.clk_mem)
        if (hold_rows && hold_stopped > 0) begin
            if (dut.g_memory.u_mem.record_flushing) begin
                if (flush_tail == 0)
                    flushes_seen++;
                flush_tail = FLUSH_MARGIN + 1;
            end
            if (flush_tail > 0) begin
                flush_tail--;
                if (dut.g_memory.u_mem.control.burst_on && dut.g_memory.u_mem.control.burst_write)
                    flush_met[int'(dut.g_memory.u_mem.control.burst_bank) * 8192
                              + int'(dut.g_memory.u_mem.control.burst_symbol[12:0])] = 1'b1;
                if (dut.g_memory.u_mem.control.next_valid && dut.g_memory.u_mem.control.next_write)
                    flush_met[int'(dut.g_memory.u_mem.control.next_bank) * 8192
                              + int'(dut.g_memory.u_mem.control.next_row)] = 1'b1;
            end
        end
`endif

    // ---- carriers and PREFETCH_MISS around the planted records ----
    // A symbol without a replica takes a cancelling carrier back to converge
    // mode (specification 8), so each exit from cancel mode is timed. The
    // watch ends with the stimulus, after which the receive samples are zero.
    realtime plant_first_at = -1.0;
    bit      plant_cancel [4] = '{0, 0, 0, 0};
    longint  plant_left [4] = '{-1, -1, -1, -1};
    longint  plant_out_most [4] = '{0, 0, 0, 0};
    int      plant_exits [4] = '{0, 0, 0, 0};
    logic [31:0] miss_before = '0, miss_after = '0;
    bit      miss_before_read = 1'b0;

`ifndef GATE_LEVEL
    always @(asic.sent_count)
        if (plant_first_at < 0.0 && asic.sent.size() > 0
                && asic.sent[asic.sent.size() - 1].fault inside {BAD_SEQUENCE, GAP}) begin
            plant_first_at = $realtime;
            for (int c = 0; c < 4; c++)
                plant_cancel[c] = carrier_running(c) && carrier_mode(c) == 2'd3;
            fork
                begin
                    host.read(16'h000B, miss_before);
                    miss_before_read = 1'b1;
                end
            join_none
        end

    always @(posedge `PROC_CLK)
        if (plant_first_at >= 0.0 && `SAMPLE_STROBE && !dut.rst_proc && front_end.stimulus_next < samples - 1)
            for (int c = 0; c < 4; c++)
                if (plant_cancel[c]) begin
                    longint n;
                    n = epoch + longint'(`SAMPLE_INDEX);
                    if (plant_left[c] < 0 && carrier_mode(c) != 2'd3) begin
                        plant_left[c] = n;
                        plant_exits[c]++;
                    end else if (plant_left[c] >= 0 && carrier_mode(c) == 2'd3)
                        plant_left[c] = -1;
                    if (plant_left[c] >= 0 && n - plant_left[c] > plant_out_most[c])
                        plant_out_most[c] = n - plant_left[c];
                end
`endif

    // ------------------------------------------------------------------------
    // Host writes at their model stamps
    // ------------------------------------------------------------------------

    task automatic wait_line(input int line);
        while (front_end.stimulus_next < line)
            #(SAMPLE_NS);
    endtask

    int written = 0;

    // CAR_DELAY is written again just before each enable, less the error of
    // the last record stamp against the model's, as ranging would measure it.
    int delay_correction [4];
    // +keep_delay leaves CAR_DELAY at its set-up value, so that a start
    // long after the set-up finds it stale
    bit keep_delay = 1'b0;

`ifdef GATE_LEVEL
    // The netlist run repeats the register writes of the RTL run, which
    // include the CAR_DELAY corrections measured there.
    logic [15:0] replay_address [$];
    logic [31:0] replay_value [$];

    task automatic read_replay();
        int    file, code;
        string path, key;
        logic [15:0] address;
        logic [31:0] value;
        file = 0;
        if ($value$plusargs("replay=%s", path))
            file = $fopen(path, "r");
        if (file == 0) begin
            $display("FAIL  netlist run needs +replay=<trace of the RTL run>");
            $display("0 passed, 1 failed");
            $fatal(1, "no replay");
        end
        while (!$feof(file)) begin
            code = $fscanf(file, "%s", key);
            if (code != 1) break;
            if (key == "write") begin
                code = $fscanf(file, "%h %h", address, value);
                replay_address.push_back(address);
                replay_value.push_back(value);
            end else
                code = $fgets(path, file);
        end
        $fclose(file);
    endtask

    task automatic host_writes(input bit setup);
        foreach (writes[i])
            if ((writes[i].stamp == 0) == setup) begin
                logic [15:0] address;
                if (!setup)
                    wait_line(writes[i].stamp);
                do begin
                    if (replay_address.size() == 0) begin
                        $display("FAIL  register writes of the RTL run ran out");
                        $display("%0d passed, %0d failed", passed, failed + 1);
                        $fatal(1, "replay");
                    end
                    address = replay_address.pop_front();
                    register_write(address, replay_value.pop_front());
                end while (address != writes[i].address);
                written++;
            end
    endtask
`else
    // An enable of the near-start carrier is aimed three samples after the
    // stamp of a record that no stall moves, 1,152 samples a record on from
    // the last one. The carrier is stopped, so its CAR_DELAY write, made
    // just before, lands as soon as it crosses and gives the latency.
    task automatic aim_near_start(input int c, input bit enable);
        longint stamp, issue_at;
        int     serial;
        fork
            wait (near_latency >= 0);
            #(400 * SAMPLE_NS);
        join_any
        disable fork;
        if (!enable || near_latency < 0 || last_stamp[c] < 0)
            return;
        stamp  = last_stamp[c];
        serial = last_symbol[c] + SYMBOL_BASE;
        while (stamp + 3 - near_latency <= epoch + longint'(`SAMPLE_INDEX) || (jitter > 0 && serial % 3 == c % 3)) begin
            stamp += 1152;
            serial++;
        end
        issue_at = stamp + 3 - near_latency;
        $display("%0t: enable of carrier %0d aimed at the record stamp %0d, write latency %0d samples", $realtime, c,
                 stamp, near_latency);
        while (epoch + longint'(`SAMPLE_INDEX) < issue_at)
            @(posedge `PROC_CLK);
    endtask

    task automatic host_writes(input bit setup);
        foreach (writes[i])
            if ((writes[i].stamp == 0) == setup) begin
                int c;
                c = int'(writes[i].address[15:8]) - 1;
                if (setup && c >= 0 && c < 4 && writes[i].address[7:0] == 8'h01)
                    delay_value[c] = writes[i].value;
                if (!setup) begin
                    wait_line(writes[i].stamp);
                    if (c >= 0 && c < 4 && writes[i].address[7:0] == 8'h00 && last_stamp[c] >= 0 && !keep_delay
                            && line0_sample >= 0 && last_symbol[c] >= 0 && last_symbol[c] < 1024) begin
                        delay_correction[c] = int'(last_stamp[c] - line0_sample) - model_stamp[c][last_symbol[c]];
                        $display("%0t: carrier %0d record %0d stamped %0d samples from the model, CAR_DELAY %0d",
                                 $realtime, c, last_symbol[c], delay_correction[c],
                                 int'(delay_value[c]) - delay_correction[c]);
                        if (c == near_start) begin
                            near_issue   = epoch + longint'(`SAMPLE_INDEX);
                            near_value   = 32'(int'(delay_value[c]) - delay_correction[c]);
                            near_latency = -1;
                        end
                        register_write(16'(writes[i].address + 1), 32'(int'(delay_value[c]) - delay_correction[c]));
                        if (c == near_start)
                            aim_near_start(c, writes[i].value[0]);
                    end
                end
                register_write(writes[i].address, writes[i].value);
                written++;
            end
    endtask
`endif

    // ------------------------------------------------------------------------
    // Reset of one domain alone, requested at its generator
    // ------------------------------------------------------------------------

    // The processing and index domains are reset through CONTROL by the
    // case's own register writes. The mem, rx and tx requests have no
    // register, so they are forced here.
    string reset_domain = "";
    int    reset_line = -1;
    real   reset_ns = 1000.0;
    longint reset_start_ps = 0;

    // +reset_plant makes the receive side emit through its reset and holds
    // spi_miso high through the first access after each reset, which the
    // checks of +first_access must catch
    bit reset_plant = 1'b0;

    task automatic domain_reset();
        if (reset_domain == "" || reset_line < 0)
            return;
`ifdef GATE_LEVEL
        $display("FAIL  +reset=%s: the netlist keeps no reset request to force", reset_domain);
        failed++;
`else
        wait_line(reset_line);
        $display("%0t: %s reset requested at stimulus line %0d for %0.0f ns", $realtime, reset_domain,
                 reset_line, reset_ns);
        reset_start_ps = now_ps();
        case (reset_domain)
            "mem": force dut.u_clocks.reset_mem.request = 1'b1;
            "rx": begin
                force dut.u_clocks.reset_rx.request = 1'b1;
                if (reset_plant)
                    force dut.u_io.rx.emit = 1'b1;
            end
            "tx":  force dut.u_clocks.reset_tx.request = 1'b1;
            default: begin
                $display("FAIL  +reset=%s names no forced domain (mem, rx, tx)", reset_domain);
                failed++;
                return;
            end
        endcase
        #(reset_ns);
        if (reset_domain == "mem" && first_transfer)
            release_mem_on_record();
        case (reset_domain)
            "mem": release dut.u_clocks.reset_mem.request;
            "rx": begin
                release dut.u_clocks.reset_rx.request;
                release dut.u_io.rx.emit;
            end
            default: release dut.u_clocks.reset_tx.request;
        endcase
        if (reset_domain == "rx") begin
            reset_from.push_back(real'(reset_start_ps) / 1000.0);
            reset_to.push_back($realtime);
        end
        $fdisplay(log_file, "reset %s %0d %0d", reset_domain, reset_start_ps, now_ps());
`endif
    endtask

    // ------------------------------------------------------------------------
    // Boundaries of one carrier stopped
    // ------------------------------------------------------------------------

    // With +stuck=C the position increment of carrier C is forced to zero
    // from stimulus line +stuck_line, so that its position and boundaries
    // stop altogether while the carrier still counts as running. The force
    // is released once the carrier stops for the watchdog restart, because
    // the start at the next sample loads a new position.
    int     stuck_carrier = -1;
    int     stuck_line = -1;
    longint stuck_from = -1, stuck_stop = -1, stuck_start = -1, stuck_set = -1, stuck_cancel = -1;
    int     stuck_restarts = 0;
    logic [31:0] stuck_status = '1;

`ifndef GATE_LEVEL
    function automatic bit carrier_running(input int c);
        case (c)
            0: return dut.g_carrier[0].u_carrier.running;
            1: return dut.g_carrier[1].u_carrier.running;
            2: return dut.g_carrier[2].u_carrier.running;
            default: return dut.g_carrier[3].u_carrier.running;
        endcase
    endfunction

    function automatic logic [1:0] carrier_mode(input int c);
        case (c)
            0: return dut.g_carrier[0].u_carrier.mode;
            1: return dut.g_carrier[1].u_carrier.mode;
            2: return dut.g_carrier[2].u_carrier.mode;
            default: return dut.g_carrier[3].u_carrier.mode;
        endcase
    endfunction

    function automatic longint carrier_lead(input int c);
        case (c)
            0: return epoch + longint'(dut.g_carrier[0].u_carrier.bnd_sample);
            1: return epoch + longint'(dut.g_carrier[1].u_carrier.bnd_sample);
            2: return epoch + longint'(dut.g_carrier[2].u_carrier.bnd_sample);
            default: return epoch + longint'(dut.g_carrier[3].u_carrier.bnd_sample);
        endcase
    endfunction

    for (genvar c = 0; c < 4; c++) begin : g_stuck_restart
        always @(posedge `PROC_CLK)
            if (c == stuck_carrier && stuck_from >= 0 && dut.g_carrier[c].u_carrier.watchdog_restart) begin
                stuck_restarts++;
                stuck_set = restart_from[c];
            end
    end
`endif

    // ---- carriers enabled during an index-bus loss ----
    // Such a carrier must start at the first record stamped at or after the
    // return, and load P from it (specification 10.2 and 10.3). The recent
    // stamps of every carrier are kept, because a record can reach the log a
    // few cycles before the return that it follows. +enable_plant=C holds
    // carrier C's own copy of the fault level low through every loss, so it
    // starts from a record of before the loss and the check must fail.
    int     enable_plant = -1;
    longint return_stamp = -1;
    bit     enabled_in_loss [4] = '{0, 0, 0, 0};
    bit     running_in_loss [4] = '{0, 0, 0, 0};
    int     loss_starts = 0, loss_starts_bad = 0;
    string  loss_start_log [$];

`ifndef GATE_LEVEL
    bit fault_level_last = 1'b0;

    always @(posedge `PROC_CLK)
        if (`SAMPLE_STROBE && !dut.rst_proc) begin
            if (!dut.fault_pass && fault_level_last)
                return_stamp = epoch + longint'(`SAMPLE_INDEX) + longint'(LEAD);
            fault_level_last = dut.fault_pass;
        end

    for (genvar c = 0; c < 4; c++) begin : g_loss_start
        always @(posedge `PROC_CLK) begin
            if (dut.g_carrier[c].u_carrier.cfg_applied && dut.g_carrier[c].u_carrier.applied.control[0]
                    && !carrier_running(c) && dut.fault_pass)
                enabled_in_loss[c] = 1'b1;
            if (carrier_running(c) && !running_in_loss[c] && enabled_in_loss[c]) begin
                longint start, first;
                enabled_in_loss[c] = 1'b0;
                start = carrier_lead(c);
                first = -1;
                foreach (recent_stamps[c][i])
                    if (first < 0 && return_stamp >= 0 && recent_stamps[c][i] >= return_stamp)
                        first = recent_stamps[c][i];
                loss_starts++;
                if (first < 0 || start != first)
                    loss_starts_bad++;
                loss_start_log.push_back($sformatf("carrier %0d enabled during an index-bus loss started at sample %0d, return stamped at %0d, first record after it stamped at %0d",
                                                   c, start, return_stamp, first));
            end
            running_in_loss[c] = carrier_running(c);
        end
    end

    always @(posedge `PROC_CLK)
        if (enable_plant >= 0 && enable_plant < 4) begin
            if (dut.fault_pass)
                case (enable_plant)
                    0: force dut.g_carrier[0].fault_carrier = 1'b0;
                    1: force dut.g_carrier[1].fault_carrier = 1'b0;
                    2: force dut.g_carrier[2].fault_carrier = 1'b0;
                    default: force dut.g_carrier[3].fault_carrier = 1'b0;
                endcase
            else
                case (enable_plant)
                    0: release dut.g_carrier[0].fault_carrier;
                    1: release dut.g_carrier[1].fault_carrier;
                    2: release dut.g_carrier[2].fault_carrier;
                    default: release dut.g_carrier[3].fault_carrier;
                endcase
        end
`endif

    task automatic stick_boundaries();
        if (stuck_carrier < 0 || stuck_line < 0)
            return;
`ifdef GATE_LEVEL
        $display("FAIL  +stuck=%0d: the netlist keeps no position increment to force", stuck_carrier);
        failed++;
`else
        wait_line(stuck_line);
        @(posedge `PROC_CLK);
        case (stuck_carrier)
            0: force dut.g_carrier[0].u_carrier.replica.position.increment = '0;
            1: force dut.g_carrier[1].u_carrier.replica.position.increment = '0;
            2: force dut.g_carrier[2].u_carrier.replica.position.increment = '0;
            default: force dut.g_carrier[3].u_carrier.replica.position.increment = '0;
        endcase
        stuck_from = carrier_lead(stuck_carrier);
        $fdisplay(log_file, "stuck %0d %0d", stuck_carrier, stuck_from);
        $display("%0t: boundaries of carrier %0d stopped from sample %0d", $realtime, stuck_carrier, stuck_from);

        // The index clock drifts against the samples, so by now the record
        // stamps have moved against the model's (23 samples in
        // watchdog-stuck-s19). CAR_DELAY is written again from the latest
        // stamp, as ranging would, and the restart takes it with the set.
        if (last_stamp[stuck_carrier] >= 0 && line0_sample >= 0 && last_symbol[stuck_carrier] >= 0
                && last_symbol[stuck_carrier] < 1024) begin
            int error;
            error = int'(last_stamp[stuck_carrier] - line0_sample)
                    - model_stamp[stuck_carrier][last_symbol[stuck_carrier]];
            $display("%0t: carrier %0d record %0d stamped %0d samples from the model, CAR_DELAY %0d", $realtime,
                     stuck_carrier, last_symbol[stuck_carrier], error, int'(delay_value[stuck_carrier]) - error);
            register_write(16'(16'h0100 * (stuck_carrier + 1) + 16'h01), 32'(int'(delay_value[stuck_carrier]) - error));
        end

        // In the first cycle that shows the carrier stopped, its lead sample
        // still names the sample it stopped at.
        do @(posedge `PROC_CLK);
        while (carrier_running(stuck_carrier) && front_end.stimulus_next < samples - 1);
        if (!carrier_running(stuck_carrier)) begin
            stuck_stop = carrier_lead(stuck_carrier);
            case (stuck_carrier)
                0: release dut.g_carrier[0].u_carrier.replica.position.increment;
                1: release dut.g_carrier[1].u_carrier.replica.position.increment;
                2: release dut.g_carrier[2].u_carrier.replica.position.increment;
                default: release dut.g_carrier[3].u_carrier.replica.position.increment;
            endcase
            do @(posedge `PROC_CLK);
            while (!carrier_running(stuck_carrier) && carrier_lead(stuck_carrier) < stuck_stop + 8);
            if (carrier_running(stuck_carrier))
                stuck_start = carrier_lead(stuck_carrier);
        end
        $fdisplay(log_file, "unstuck %0d %0d %0d", stuck_carrier, stuck_stop, stuck_start);
        $display("%0t: carrier %0d stopped at sample %0d and started at %0d", $realtime, stuck_carrier, stuck_stop,
                 stuck_start);
        if (stuck_start >= 0) begin
            do @(posedge `PROC_CLK);
            while (carrier_mode(stuck_carrier) != 2'd3 && front_end.stimulus_next < samples - 1);
            if (carrier_mode(stuck_carrier) == 2'd3) begin
                stuck_cancel = carrier_lead(stuck_carrier);
                $display("%0t: carrier %0d in cancel mode again from sample %0d", $realtime, stuck_carrier,
                         stuck_cancel);
            end
        end
`endif
    endtask

    // ------------------------------------------------------------------------
    // Read position against the channel
    // ------------------------------------------------------------------------

    // Every start and every entry into acquire or converge mode is kept with
    // its lead sample, P and the last record stamped at or before that
    // sample. At the end of the run P is compared with the echo's transmit
    // position at the same sample, interpolated from the case's points at
    // the stimulus line that the sample carried. Design symbol j + 256
    // holds model symbol j, so the design's P is the model's plus 256 x 1,152.
    localparam int ENTRY_START    = 0;
    localparam int ENTRY_ACQUIRE  = 1;
    localparam int ENTRY_CONVERGE = 2;

    real    anchor_tolerance = -1.0;
    int     entry_carrier [$], entry_kind [$];
    bit     entry_relock [$];
    longint entry_sample [$], entry_symbol [$], entry_stamp [$];
    real    entry_position [$], entry_written [$];
    bit     relock_open [4] = '{0, 0, 0, 0};
    bit     fe_lost_last = 1'b0;

`ifndef GATE_LEVEL
    always @(posedge `PROC_CLK)
        if (`SAMPLE_STROBE && !dut.rst_proc) begin
            if (fe_lost_last && !dut.fe_lost_proc)
                relock_open = '{1, 1, 1, 1};
            fe_lost_last = dut.fe_lost_proc;
        end

    task automatic add_entry(input int c, input int kind, input longint sample, input logic [31:0] symbol,
                             input logic [10:0] offset, input logic [39:0] frac);
        int k;
        k = -1;
        for (int i = 0; i < 4; i++)
            if (k < 0 && recent_stamp[c][i] >= 0 && recent_stamp[c][i] <= sample)
                k = i;
        entry_carrier.push_back(c);
        entry_kind.push_back(kind);
        entry_relock.push_back(kind == ENTRY_ACQUIRE && relock_open[c]);
        if (kind == ENTRY_ACQUIRE)
            relock_open[c] = 1'b0;
        entry_sample.push_back(sample);
        entry_position.push_back(real'(symbol) * 1152.0 + real'(offset) + real'(frac) / 1099511627776.0);
        entry_symbol.push_back(k >= 0 ? recent_symbol[c][k] : -1);
        entry_stamp.push_back(k >= 0 ? recent_stamp[c][k] : -1);
        entry_written.push_back(real'(delay_written[c]) - real'(frac_written[c]) / 65536.0);
    endtask

    for (genvar c = 0; c < 4; c++) begin : g_entries
        logic [1:0] mode_last    = 2'd0;
        logic       running_last = 1'b0;

        always @(posedge `PROC_CLK) begin
            logic [1:0] mode_now;
            logic       running_now;
            mode_now    = dut.g_carrier[c].u_carrier.replica.position.mode;
            running_now = dut.g_carrier[c].u_carrier.replica.position.running;
            if (!dut.rst_proc) begin
                if (running_now && !running_last)
                    add_entry(c, ENTRY_START, carrier_lead(c), dut.g_carrier[c].u_carrier.replica.position.symbol,
                              dut.g_carrier[c].u_carrier.replica.position.offset,
                              dut.g_carrier[c].u_carrier.replica.position.frac);
                else if (running_now && mode_now != mode_last && (mode_now == 2'd1 || mode_now == 2'd2))
                    add_entry(c, mode_now == 2'd1 ? ENTRY_ACQUIRE : ENTRY_CONVERGE, carrier_lead(c),
                              dut.g_carrier[c].u_carrier.replica.position.symbol,
                              dut.g_carrier[c].u_carrier.replica.position.offset,
                              dut.g_carrier[c].u_carrier.replica.position.frac);
            end
            mode_last    = mode_now;
            running_last = running_now;
        end
    end
`endif

    // Stimulus line carried by sample n, from the nearest sample after it
    // that carried one, because a few samples after a relock never arrive
    function automatic bit line_of(input longint n, output longint line);
        for (longint d = 0; d < 64; d++)
            if (n + d >= 0 && n + d < longint'(MAX_SAMPLES) && sent_of[int'(n + d)] >= 0
                    && front_end.sent_line[sent_of[int'(n + d)]] >= 0) begin
                line = longint'(front_end.sent_line[sent_of[int'(n + d)]]) - d;
                return 1'b1;
            end
        return 1'b0;
    endfunction

    function automatic bit channel_position(input int c, input longint line, output real position);
        int below, above;
        below = -1;
        above = -1;
        foreach (echo_line[i])
            if (echo_carrier[i] == c) begin
                if (echo_line[i] <= line && (below < 0 || echo_line[i] >= echo_line[below]))
                    below = i;
                if (echo_line[i] >= line && (above < 0 || echo_line[i] <= echo_line[above]))
                    above = i;
            end
        if (below < 0 || above < 0)
            return 1'b0;
        position = echo_position[below];
        if (echo_line[above] != echo_line[below])
            position += (echo_position[above] - echo_position[below]) * real'(line - echo_line[below])
                        / real'(echo_line[above] - echo_line[below]);
        position += real'(SYMBOL_BASE) * 1152.0;
        return 1'b1;
    endfunction

    // The delay of each entry is T_j + n - n_j - P against its last record.
    // At a start it must equal CAR_DELAY less CAR_DELAY_FRAC exactly, which
    // confirms the sample and record taken for every entry.
    task automatic report_positions();
        int  reentries, reentries_within, starts, starts_exact, untold;
        real worst, start_worst;
        reentries = 0;
        reentries_within = 0;
        starts = 0;
        starts_exact = 0;
        untold = 0;
        worst = 0.0;
        start_worst = 0.0;
        foreach (entry_sample[i]) begin
            longint line;
            real    channel, delay, channel_delay, error;
            string  kind;
            kind = entry_kind[i] == ENTRY_START ? "start" : entry_kind[i] == ENTRY_ACQUIRE
                   ? (entry_relock[i] ? "re-entry into acquire after a front-end relock" : "acquire entry")
                   : "converge entry";
            delay = real'(entry_symbol[i] * 1152 + entry_sample[i] - entry_stamp[i]) - entry_position[i];
            if (!line_of(entry_sample[i], line) || !channel_position(entry_carrier[i], line, channel)
                    || entry_stamp[i] < 0) begin
                if (entry_kind[i] == ENTRY_START || entry_relock[i])
                    untold++;
                $display("carrier %0d %s at sample %0d: P %0.3f, no stimulus line or record to compare with",
                         entry_carrier[i], kind, entry_sample[i], entry_position[i]);
                continue;
            end
            channel_delay = real'(entry_symbol[i] * 1152 + entry_sample[i] - entry_stamp[i]) - channel;
            error = entry_position[i] - channel;
            $display("carrier %0d %s at sample %0d (line %0d): P %0.3f, channel %0.3f, difference %0.3f samples; delay %0.3f, channel %0.3f, record %0d stamped %0d",
                     entry_carrier[i], kind, entry_sample[i], line, entry_position[i], channel, error, delay,
                     channel_delay, entry_symbol[i], entry_stamp[i]);
            if (entry_kind[i] == ENTRY_START) begin
                starts++;
                if (delay - entry_written[i] < 1.0e-6 && entry_written[i] - delay < 1.0e-6)
                    starts_exact++;
                if (error > start_worst || -error > start_worst)
                    start_worst = error < 0.0 ? -error : error;
            end
            if (entry_relock[i]) begin
                reentries++;
                if (error <= anchor_tolerance && -error <= anchor_tolerance)
                    reentries_within++;
                if (error > worst || -error > worst)
                    worst = error < 0.0 ? -error : error;
            end
        end
        report("delay at every start equals CAR_DELAY, from the probed P, lead sample and record",
               starts > 0 && starts_exact == starts && untold == 0,
               $sformatf("%0d of %0d starts, %0d entries without a line or record, P at most %0.3f samples from the channel at a start",
                         starts_exact, starts, untold, start_worst));
        if (anchor_tolerance >= 0.0)
            report($sformatf("predicted position at every re-entry after a front-end relock within %0.1f samples of the channel",
                             anchor_tolerance),
                   reentries > 0 && reentries_within == reentries,
                   $sformatf("%0d of %0d re-entries within, largest difference %0.3f samples", reentries_within,
                             reentries, worst));
    endtask

    // ------------------------------------------------------------------------
    // Transfers at the end of each domain reset
    // ------------------------------------------------------------------------

    // With +first_access every port is watched while its domain is in reset,
    // and at the end of every reset after the stimulus has started the host
    // reads SCRATCH, writes it and reads it back, the select falling in the
    // first mem cycle after the end. The first sample that the receive side
    // emits after the end is timed as well.
    bit     first_access = 1'b0;
    int     reset_cycles [string];
    int     taken_in_reset [string];
    string  access_log [$];
    int     access_bad = 0, access_ends = 0;
    int     sample_late = 0, sample_ends = 0;
    logic [31:0] scratch_value = '0;
    int     scratch_count = 0;

`ifndef GATE_LEVEL
    function automatic void count_reset(input bit taken_now, input string port);
        if (taken_now)
            taken_in_reset[port] = taken_in_reset.exists(port) ? taken_in_reset[port] + 1 : 1;
    endfunction

    // ---- ports while their domain is in reset ----
    bit mem_reset_last = 1'b0;

    always @(posedge dut.clk_mem)
        mem_reset_last <= dut.rst_mem;

    always @(posedge dut.clk_mem)
        if (first_access && dut.rst_mem) begin
            reset_cycles["mem"] = reset_cycles.exists("mem") ? reset_cycles["mem"] + 1 : 1;
            count_reset(`HOST.spi.write_valid || `HOST.spi.read_valid || `HOST.spi.spi_miso_enable, "SPI");
            // A mem reset ends a burst, precharges and keeps refreshing
            // (interface 4.2), so only an activate, read, write or mode
            // write decided in reset counts.
            count_reset(mem_reset_last && !dut.sdram_cs_n
                               && {dut.sdram_ras_n, dut.sdram_cas_n, dut.sdram_we_n} inside {3'b011, 3'b101, 3'b100, 3'b000},
                        "SDRAM access");
            count_reset(dut.g_memory.u_mem.skid_push, "record word from the index FIFO");
            count_reset(|dut.g_memory.u_mem.prefetch_push, "prefetch word");
        end

    // A word or stamp that the capture registered in the cycle before the
    // reset meets the FIFO already in reset, so only those registered in
    // reset count.
    bit idx_reset_last = 1'b0;

    always @(posedge idx_clk) begin
        if (first_access && dut.rst_idx) begin
            reset_cycles["idx"] = reset_cycles.exists("idx") ? reset_cycles["idx"] + 1 : 1;
            count_reset(idx_reset_last && (dut.g_memory.u_mem.word_valid || dut.g_memory.u_mem.rec_stamp),
                        "index-bus record");
        end
        idx_reset_last = dut.rst_idx;
    end

    always @(posedge dut.clk_rx)
        if (first_access && dut.rst_rx) begin
            reset_cycles["rx"] = reset_cycles.exists("rx") ? reset_cycles["rx"] + 1 : 1;
            count_reset(dut.u_io.rx.emit, "LVDS sample");
        end

    // A transfer at the LVDS output is a rising edge of the frame pair, which
    // starts a sample (interface specification, section 2). The framer decides
    // each frame at a word clock edge, and its edge leaves pipe_ns later, plus
    // the receive shift. An edge later than every frame decided before the
    // reset and earlier than the first decided after it was started in reset.
    localparam real TX_WORD_NS = 1000.0 / 120.0;

    realtime tx_reset_at = -1.0, tx_end_at = -1.0;
    real     tx_drain_ns = 0.0;
    bit      tx_reset_last = 1'b0;

    always @(posedge dut.clk_tx) begin
        if (first_access && dut.rst_tx) begin
            reset_cycles["tx"] = reset_cycles.exists("tx") ? reset_cycles["tx"] + 1 : 1;
            if (!tx_reset_last) begin
                tx_reset_at = $realtime;
                tx_end_at = -1.0;
                tx_drain_ns = real'(dut.u_io.tx.shift) * BIT_NS;
            end
        end
        if (tx_reset_last && !dut.rst_tx)
            tx_end_at = $realtime;
        tx_reset_last = dut.rst_tx;
    end

    always @(demodulator.started)
        if (first_access && tx_reset_at >= 0.0 && pipe_ns >= 0.0) begin
            realtime at;
            at = demodulator.edge_at;
            if (at > tx_reset_at - TX_WORD_NS + pipe_ns + tx_drain_ns + 2.0
                    && (tx_end_at < 0.0 || at < tx_end_at + pipe_ns - 2.0))
                count_reset(1'b1, "LVDS frame");
        end

    always @(posedge dut.clk_proc)
        if (first_access && dut.rst_proc) begin
            reset_cycles["proc"] = reset_cycles.exists("proc") ? reset_cycles["proc"] + 1 : 1;
            count_reset(dut.sample_strobe || dut.rec_proc_valid || |dut.pf_req, "sample, record stamp or prefetch request");
            count_reset(dut.g_carrier[0].u_carrier.cfg_applied || dut.g_carrier[1].u_carrier.cfg_applied
                                || dut.g_carrier[2].u_carrier.cfg_applied || dut.g_carrier[3].u_carrier.cfg_applied,
                        "configuration set");
        end

    // ---- index record and SDRAM request at the end of a reset ----
    // With +first_transfer as well, an idx reset is held past the host's
    // release until the next record is due, so that the record's start byte
    // is on the pins in the first idx cycle after the reset. Its request
    // leaves the reset generator RELEASE_EDGES edges before the reset ends
    // (two flops and 16 held cycles). Each held request is forced low at its
    // release and let go later, because Verilator 5.046 returns a released
    // port to its driver only after the next clock edge, which made one
    // release a cycle late.
    //
    // A mem reset gets a prefetch request of an idle carrier, placed at the
    // mem side of its crossing in the first mem cycle after the reset. A
    // carrier sends a request only while the controller serves, so none of
    // its own can arrive that early, and the testbench drives the crossing.
    // +first_plant moves every access of this section one cycle earlier,
    // where the design must drop it and every check below must fail.
    localparam int RELEASE_EDGES = 18;
    localparam int ROW_WORDS     = 424;

    bit     first_transfer = 1'b0;
    bit     first_plant = 1'b0;
    longint idx_edges = 0, mem_edges = 0;

    // index side
    longint sor_edge = -10, sor_symbol = -1;
    int     sor_carrier = -1;
    int     record_ends = 0, record_done = 0, record_early = 0, record_bad = 0, relock_bad = 0;
    int     record_carrier = -1;
    longint record_symbol = -1;
    bit     record_watch = 1'b0, record_first = 1'b0;
    int     record_stamps = 0, record_deliveries = 0, stamps_since_end = 0, stamps_to_lock = -1;
    bit     locked_last = 1'b0;

    // mem side
    int     request_ends = 0, request_done = 0, request_early = 0, request_bad = 0;
    int     request_carrier = -1, request_row = -1;
    longint request_symbol = -1, request_edge = -1, accept_edge = -1;
    int     request_words = 0, request_word_errors = 0, request_markers = 0, request_guard = 0;
    bit     request_row_ok = 1'b0;
    longint stored_symbol [4] = '{-1, -1, -1, -1};

    // Rows written whole and valid, the requests' targets
    always @(posedge dut.clk_mem)
        if (!dut.rst_mem && dut.g_memory.u_mem.control.at_last && dut.g_memory.u_mem.control.burst_write
                && dut.g_memory.u_mem.control.burst_flags[0] && !dut.g_memory.u_mem.control.burst_short)
            stored_symbol[dut.g_memory.u_mem.control.burst_bank] = longint'(dut.g_memory.u_mem.control.burst_symbol);

    // Stamps, deliveries and the relock after an idx reset
    always @(posedge idx_clk)
        if (record_watch) begin
            if (dut.rec_stamp) begin
                stamps_since_end++;
                if (int'(dut.rec_carrier) == record_carrier && longint'(dut.rec_symbol) == record_symbol) begin
                    record_stamps++;
                    if (stamps_since_end == 1)
                        record_first = 1'b1;
                end
            end
            if (dut.idx_locked && !locked_last && stamps_to_lock < 0)
                stamps_to_lock = stamps_since_end;
            locked_last = dut.idx_locked;
        end

    always @(posedge `PROC_CLK)
        if (record_watch && dut.rec_proc_valid && int'(dut.rec_proc_data[33:32]) == record_carrier
                && longint'(dut.rec_proc_data[31:0]) == record_symbol)
            record_deliveries++;

    // Requests of the carrier whose crossing the testbench drives, and the
    // row that comes back for it
    always @(posedge `PROC_CLK)
        if (request_carrier >= 0 && (dut.pf_req[request_carrier] || dut.pf_done[request_carrier]))
            request_guard++;

    always @(posedge dut.clk_mem)
        if (request_carrier >= 0 && dut.g_memory.u_mem.prefetch_push[request_carrier]) begin
            if (dut.g_memory.u_mem.prefetch_word[17]) begin
                request_markers++;
                request_row_ok = dut.g_memory.u_mem.prefetch_word[16];
            end else begin
                if (dut.g_memory.u_mem.prefetch_word[15:0] !== memory.peek(request_carrier, request_row, request_words))
                    request_word_errors++;
                request_words++;
            end
        end

    function automatic logic [5:0] crossing_state(input int c);
        case (c)
            0: return {dut.g_memory.u_mem.carrier[0].held, dut.g_memory.u_mem.carrier[0].sent,
                       dut.g_memory.u_mem.carrier[0].request, dut.g_memory.u_mem.carrier[0].acknowledge,
                       dut.g_memory.u_mem.carrier[0].answer_sync[1], dut.g_memory.u_mem.carrier[0].request_sync[1]};
            1: return {dut.g_memory.u_mem.carrier[1].held, dut.g_memory.u_mem.carrier[1].sent,
                       dut.g_memory.u_mem.carrier[1].request, dut.g_memory.u_mem.carrier[1].acknowledge,
                       dut.g_memory.u_mem.carrier[1].answer_sync[1], dut.g_memory.u_mem.carrier[1].request_sync[1]};
            2: return {dut.g_memory.u_mem.carrier[2].held, dut.g_memory.u_mem.carrier[2].sent,
                       dut.g_memory.u_mem.carrier[2].request, dut.g_memory.u_mem.carrier[2].acknowledge,
                       dut.g_memory.u_mem.carrier[2].answer_sync[1], dut.g_memory.u_mem.carrier[2].request_sync[1]};
            default: return {dut.g_memory.u_mem.carrier[3].held, dut.g_memory.u_mem.carrier[3].sent,
                             dut.g_memory.u_mem.carrier[3].request, dut.g_memory.u_mem.carrier[3].acknowledge,
                             dut.g_memory.u_mem.carrier[3].answer_sync[1], dut.g_memory.u_mem.carrier[3].request_sync[1]};
        endcase
    endfunction

    function automatic bit crossing_arrived(input int c);
        return (crossing_state(c) & 6'b000001) != '0;
    endfunction

    function automatic bit fetch_busy(input int c);
        case (c)
            0: return dut.g_carrier[0].u_carrier.tracker.fetch_busy;
            1: return dut.g_carrier[1].u_carrier.tracker.fetch_busy;
            2: return dut.g_carrier[2].u_carrier.tracker.fetch_busy;
            default: return dut.g_carrier[3].u_carrier.tracker.fetch_busy;
        endcase
    endfunction

    task automatic drive_crossing(input int c, input bit on, input logic [31:0] symbol);
        if (on)
            case (c)
                0: begin force dut.g_memory.u_mem.carrier[0].held_symbol = symbol;
                         force dut.g_memory.u_mem.carrier[0].request = 1'b1; end
                1: begin force dut.g_memory.u_mem.carrier[1].held_symbol = symbol;
                         force dut.g_memory.u_mem.carrier[1].request = 1'b1; end
                2: begin force dut.g_memory.u_mem.carrier[2].held_symbol = symbol;
                         force dut.g_memory.u_mem.carrier[2].request = 1'b1; end
                default: begin force dut.g_memory.u_mem.carrier[3].held_symbol = symbol;
                               force dut.g_memory.u_mem.carrier[3].request = 1'b1; end
            endcase
        else
            case (c)
                0: begin release dut.g_memory.u_mem.carrier[0].held_symbol;
                         release dut.g_memory.u_mem.carrier[0].request; end
                1: begin release dut.g_memory.u_mem.carrier[1].held_symbol;
                         release dut.g_memory.u_mem.carrier[1].request; end
                2: begin release dut.g_memory.u_mem.carrier[2].held_symbol;
                         release dut.g_memory.u_mem.carrier[2].request; end
                default: begin release dut.g_memory.u_mem.carrier[3].held_symbol;
                               release dut.g_memory.u_mem.carrier[3].request; end
            endcase
    endtask

    // ---- idx reset held to the next record ----
    always @(posedge dut.rst_idx)
        if (first_transfer && front_end.stimulus_start >= 0)
            fork hold_index_reset(); join_none

    task automatic hold_index_reset();
        int released, due, target;
        force dut.u_clocks.reset_idx.request = 1'b1;
        wait (!dut.hold_idx_reset);
        @(negedge idx_clk);
        released = asic.cycle;

        // next record start at least RELEASE_EDGES edges away
        due = -1;
        for (int c = 0; c < 4; c++) begin
            int at;
            at = asic.due[c] + asic.stall[c];
            while (at < released + RELEASE_EDGES)
                at += asic.PERIOD;
            if (due < 0 || at < due)
                due = at;
        end
        target = due - (RELEASE_EDGES - 1) + (first_plant ? 1 : 0);
        while (asic.cycle < target)
            @(negedge idx_clk);
        force dut.u_clocks.reset_idx.request = 1'b0;
        #(100.0);
        release dut.u_clocks.reset_idx.request;
        access_log.push_back($sformatf("idx: reset held %0d idx cycles past the host's release, to the record due at ASIC cycle %0d",
                                       target - released, due));
    endtask

    // ---- record in the first idx cycle ----
    // The record must be stamped once, reach the processing domain once and
    // be written once, stored invalid because the capture has not locked
    // (interface 3.4), and it must count as the first of the eight records
    // of the relock.
    task automatic first_record(input longint end_edge);
        int          position, writes_of_row, found;
        realtime     ended;
        logic [15:0] expected [ROW_WORDS];
        logic [15:0] parity;
        int          differ;
        string       detail, order;

        ended = $realtime;
        record_ends++;
        stamps_since_end = 0;
        record_stamps = 0;
        record_deliveries = 0;
        record_first = 1'b0;
        stamps_to_lock = -1;
        locked_last = 1'b0;
        record_carrier = -1;
        record_symbol = -1;
        record_watch = 1'b1;

        // first start byte on the pins from the last reset cycle on
        while (sor_edge < end_edge - 1 && idx_edges < end_edge + 2 * asic.SPACING)
            @(negedge idx_clk);
        if (sor_edge < end_edge - 1) begin
            record_bad++;
            relock_bad++;
            record_done++;
            access_log.push_back("idx: no record start within two record spacings of the end");
            return;
        end
        position = int'(sor_edge - end_edge + 1);
        record_carrier = sor_carrier;
        record_symbol = sor_symbol;
        if (position != 1)
            record_early++;
        access_log.push_back($sformatf("idx: start byte of carrier %0d symbol %0d on the pins in idx cycle %0d after the end (0 is the last reset cycle)",
                                       record_carrier, record_symbol, position));

        // relock, then the row
        while (stamps_to_lock < 0 && idx_edges < end_edge + 4 * asic.PERIOD)
            @(negedge idx_clk);
        #(1000.0);
        record_watch = 1'b0;

        writes_of_row = 0;
        foreach (memory.trace[i])
            if (memory.trace[i].at > ended && memory.trace[i].command == "WRITE"
                    && memory.trace[i].bank == record_carrier && memory.trace[i].row == int'(record_symbol % 8192))
                writes_of_row++;

        found = -1;
        for (int i = asic.sent.size() - 1; i >= 0; i--)
            if (asic.sent[i].carrier == record_carrier && asic.sent[i].serial == int'(record_symbol & 255)
                    && asic.sent[i].start > ended - 100.0) begin
                found = i;
                break;
            end
        differ = 0;
        if (found >= 0) begin
            for (int w = 0; w < 420; w++)
                expected[w] = {asic.sent[found].bytes[2 * w + 2], asic.sent[found].bytes[2 * w + 1]};
            expected[420] = 16'(record_symbol);
            expected[421] = 16'(record_symbol >> 16);
            // length, carrier (failed before the lock), sequence, checksum, pilots, valid clear
            expected[422] = {10'd0, asic.sent[found].pilots_good ? 1'b1 : 1'b0,
                             asic.sent[found].checksum_good ? 1'b1 : 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
            parity = '0;
            for (int w = 0; w < 423; w++)
                parity ^= expected[w];
            expected[423] = parity;
            for (int w = 0; w < ROW_WORDS; w++)
                if (memory.peek(record_carrier, int'(record_symbol % 8192), w) !== expected[w])
                    differ++;
        end

        order = "not first";
        if (record_first)
            order = "first";
        detail = $sformatf("idx: carrier %0d symbol %0d stamped %0d times, delivered %0d times, row %0d written %0d times, %0d of %0d words differ from the record stored invalid (flags %h), relock at stamp %0d after the end, the first-cycle record %s",
                           record_carrier, record_symbol, record_stamps, record_deliveries, record_symbol % 8192,
                           writes_of_row, found < 0 ? ROW_WORDS : differ, ROW_WORDS,
                           memory.peek(record_carrier, int'(record_symbol % 8192), 422), stamps_to_lock,
                           order);
        access_log.push_back(detail);
        if (record_stamps != 1 || record_deliveries != 1 || writes_of_row != 1 || found < 0 || differ != 0)
            record_bad++;
        if (!record_first || stamps_to_lock != 8)
            relock_bad++;
        record_done++;
    endtask

    // ---- SDRAM request in the first mem cycle ----
    always @(posedge dut.rst_mem)
        if (first_transfer && front_end.stimulus_start >= 0)
            fork drive_first_request(); join_none

    // The generator ends the reset at the edge after its count reaches 15,
    // and the crossing's two flops take the request two edges after it is
    // raised, so it is raised in the cycle of count 14.
    task automatic drive_first_request();
        int carrier;
        do @(negedge dut.clk_mem);
        while (!(dut.u_clocks.reset_mem.held && !dut.u_clocks.reset_mem.second
                 && dut.u_clocks.reset_mem.count == 5'(first_plant ? 13 : 14)));
        carrier = -1;
        for (int c = 3; c >= 0; c--)
            if (crossing_state(c) == '0 && !fetch_busy(c) && stored_symbol[c] >= 0)
                carrier = c;
        if (carrier < 0) begin
            access_log.push_back("mem: no idle carrier with a stored row for the request");
            return;
        end
        request_symbol = stored_symbol[carrier];
        request_row = int'(request_symbol % 8192);
        request_edge = -1;
        accept_edge = -1;
        request_words = 0;
        request_word_errors = 0;
        request_markers = 0;
        request_guard = 0;
        request_carrier = carrier;
        drive_crossing(carrier, 1'b1, 32'(request_symbol));

        // held until the answer is back in the processing domain
        for (int cycle = 0; cycle < 200 && (crossing_state(carrier) & 6'b000010) == '0; cycle++)
            @(negedge dut.clk_proc);
        drive_crossing(carrier, 1'b0, '0);
    endtask

    task automatic first_request(input longint end_edge);
        realtime ended;
        int      position, activates, reads;
        string   row;
        ended = $realtime;
        request_ends++;
        @(negedge dut.clk_mem);
        if (request_carrier < 0) begin
            request_bad++;
            request_early++;
            request_done++;
            return;
        end
        while (request_edge < 0 && mem_edges < end_edge + 8)
            @(negedge dut.clk_mem);
        position = request_edge < 0 ? -1 : int'(request_edge - end_edge + 1);
        if (position != 1)
            request_early++;

        // row back whole, then the trace
        while (request_markers == 0 && mem_edges < end_edge + 20000)
            @(negedge dut.clk_mem);
        #(1000.0);
        activates = 0;
        reads = 0;
        foreach (memory.trace[i])
            if (memory.trace[i].at > ended && memory.trace[i].bank == request_carrier
                    && memory.trace[i].row == request_row) begin
                if (memory.trace[i].command == "ACTIVE")
                    activates++;
                if (memory.trace[i].command == "READ")
                    reads++;
            end
        row = "failed";
        if (request_row_ok)
            row = "good";
        access_log.push_back($sformatf("mem: prefetch request of carrier %0d for symbol %0d at the mem side in mem cycle %0d after the end, pending in the controller from cycle %0d, row %0d activated %0d and read %0d times, %0d words returned (%0d differ from the part), %0d end marks, row %s, %0d requests or answers of the carrier meanwhile",
                                       request_carrier, request_symbol, position,
                                       accept_edge < 0 ? -1 : accept_edge - end_edge + 1, request_row, activates, reads,
                                       request_words, request_word_errors, request_markers,
                                       row, request_guard));
        if (accept_edge < 0 || accept_edge - end_edge + 1 > 3 || activates != 1 || reads != 1 || request_words != 420
                || request_word_errors != 0 || request_markers != 1 || !request_row_ok || request_guard != 0)
            request_bad++;
        request_carrier = -1;
        request_done++;
    endtask

    // ---- records at the ends of the FIFO flushes ----
    // A proc reset flushes the stamp FIFO and a mem reset the record and
    // descriptor FIFOs. Their write sides in the idx domain take again at the
    // second idx edge after the read side leaves its flush, one edge after
    // the reset ends. The reset is held until a release that brings that
    // edge onto the next record: its stamp then falls in the first cycle in
    // which the stamp FIFO takes, or its start in the first cycle in which
    // the record FIFO has room. The edges are predicted from each clock's
    // mean period, and a release that brings an idx edge within 20 ps of the
    // read side's edge is passed over, because the order of the two is not
    // defined there.
    localparam logic [1:0] IDX_CLOCK = 2'd0, MEM_CLOCK = 2'd1, PROC_CLOCK = 2'd2;

    realtime edge_at [3], old_at [3], new_at [3];
    longint  edge_number [3], old_edge [3], new_edge [3];

    function automatic void edge_time(input logic [1:0] clock, input longint count);
        edge_at[clock] = $realtime;
        edge_number[clock] = count;
        if (count - new_edge[clock] >= 4096) begin
            old_edge[clock] = new_edge[clock];
            old_at[clock]   = new_at[clock];
            new_edge[clock] = count;
            new_at[clock]   = $realtime;
        end
    endfunction

    function automatic real mean_period(input logic [1:0] clock);
        return (edge_at[clock] - old_at[clock]) / real'(edge_number[clock] - old_edge[clock]);
    endfunction

    // Number of the first idx edge after time t, or -1 when one is too near
    function automatic longint idx_edge_after(input realtime t);
        real     period;
        longint  steps;
        realtime at;
        period = mean_period(IDX_CLOCK);
        steps = longint'($floor((t - edge_at[IDX_CLOCK]) / period)) + 1;
        if (steps < 1)
            steps = 1;
        at = edge_at[IDX_CLOCK] + real'(steps) * period;
        if (at - t < 0.020 || t - (at - period) < 0.020)
            return -1;
        return edge_number[IDX_CLOCK] + steps;
    endfunction

    // idx edge at which the ASIC starts the next record at or after edge
    // `from`, in the testbench's numbering
    function automatic longint next_record_edge(input longint from);
        longint best, offset;
        offset = longint'(asic.cycle) - 1 - idx_edges;
        best = -1;
        for (int c = 0; c < 4; c++) begin
            longint at;
            at = longint'(asic.due[c]) + longint'(asic.stall[c]);
            while (at - offset < from)
                at += longint'(asic.PERIOD);
            if (best < 0 || at - offset < best)
                best = at - offset;
        end
        return best;
    endfunction

    // Release at a negedge of `clock`, from which the read side leaves its
    // flush `edges` edges later: RELEASE_EDGES to the generator's output, one
    // for the registered copy of the proc reset and one for the read side.
    // `lead` is the number of idx cycles from the record's start edge to the
    // first cycle of the write side, 2 for a stamp and 1 for a start.
    task automatic release_on_record(input logic [1:0] clock, input int edges, input int lead, output longint ready,
                                     output int waited);
        longint first, launch;
        waited = 0;
        forever begin
            case (clock)
                MEM_CLOCK: @(negedge dut.clk_mem);
                default:   @(negedge dut.clk_proc);
            endcase
            first = idx_edge_after(edge_at[clock] + real'(edges) * mean_period(clock));
            if (first >= 0) begin
                ready = first + 1;
                launch = ready - longint'(lead) - (first_plant ? 1 : 0);
                if (next_record_edge(idx_edges + 1) == launch)
                    return;
            end
            waited++;
        end
    endtask

    // ---- flush ends, as the idx domain sees them ----
    typedef struct {
        longint at_edge;
        int     carrier;
        longint symbol;
    } stamp_t;

    bit     flush_watch = 1'b0;
    string  flush_domain = "";
    longint flush_ready_edge = -1, flush_predicted = -1;
    bit     flush_ready_last = 1'b1;
    stamp_t flush_stamps [$];
    int     flush_ends = 0, flush_done = 0, flush_early = 0, flush_bad = 0;
    int     flush_deliveries = 0, flush_carrier = -1;
    longint flush_symbol = -1;

    function automatic bit write_side_ready();
        if (flush_domain == "proc")
            return dut.u_record_stamps.wr_ready;
        return dut.g_memory.u_mem.fifo_ready;
    endfunction

    always @(posedge `PROC_CLK)
        if (flush_watch && dut.rec_proc_valid && int'(dut.rec_proc_data[33:32]) == flush_carrier
                && longint'(dut.rec_proc_data[31:0]) == flush_symbol)
            flush_deliveries++;

    always @(posedge dut.clk_proc)
        edge_time(PROC_CLOCK, edge_number[PROC_CLOCK] + 1);

    always @(posedge dut.rst_proc)
        if (first_transfer && front_end.stimulus_start >= 0)
            fork hold_proc_reset(); join_none

    task automatic hold_proc_reset();
        longint ready;
        int     waited;
        flush_watch = 1'b0;
        flush_domain = "proc";
        flush_ready_edge = -1;
        flush_ready_last = 1'b1;
        flush_stamps.delete();
        flush_watch = 1'b1;
        force dut.u_clocks.reset_proc.request = 1'b1;
        wait (!dut.hold_proc_reset);
        release_on_record(PROC_CLOCK, RELEASE_EDGES + 2, 2, ready, waited);
        force dut.u_clocks.reset_proc.request = 1'b0;
        flush_predicted = ready;
        access_log.push_back($sformatf("proc: reset held %0d proc cycles past the host's release, to the record whose stamp is due at idx edge %0d",
                                       waited, ready - (first_plant ? 1 : 0)));
        #(100.0);
        release dut.u_clocks.reset_proc.request;
    endtask

    // The mem reset is forced, so its release is moved here
    task automatic release_mem_on_record();
        longint ready;
        int     waited;
        flush_watch = 1'b0;
        flush_domain = "mem";
        flush_ready_edge = -1;
        flush_ready_last = 1'b1;
        flush_stamps.delete();
        flush_watch = 1'b1;
        release_on_record(MEM_CLOCK, RELEASE_EDGES + 1, 1, ready, waited);
        force dut.u_clocks.reset_mem.request = 1'b0;
        flush_predicted = ready;
        access_log.push_back($sformatf("mem: reset held %0d mem cycles past its set length, to the record that starts at idx edge %0d",
                                       waited, ready - (first_plant ? 1 : 0)));
    endtask

    // ---- record at the end of a flush ----
    // After a proc reset the record's stamp must be taken into the FIFO and
    // reach the processing domain once. After a mem reset the record must be
    // kept, stamped once and be the first row written after the reset, once
    // and valid, because the capture stays locked.
    task automatic first_flush_record(input string domain);
        int          position, writes_of_row, first_write, found, differ;
        realtime     ended;
        stamp_t      taken;
        logic [15:0] expected [ROW_WORDS];
        logic [15:0] parity;
        string       detail, order;

        ended = $realtime;
        flush_ends++;
        flush_deliveries = 0;
        flush_carrier = -1;
        flush_symbol = -1;
        while (flush_ready_edge < 0 && $realtime < ended + 2000.0)
            @(negedge idx_clk);
        if (flush_ready_edge < 0) begin
            flush_bad++;
            flush_early++;
            flush_done++;
            access_log.push_back($sformatf("%s: the write side never took again", domain));
            return;
        end

        // first record stamped from the cycle before the write side took
        while (idx_edges < flush_ready_edge + 2 * asic.SPACING
               && (flush_stamps.size() == 0 || flush_stamps[flush_stamps.size() - 1].at_edge < flush_ready_edge - 1 + (domain == "mem" ? 1 : 0)))
            @(negedge idx_clk);
        taken.at_edge = -1;
        foreach (flush_stamps[i])
            if (taken.at_edge < 0 && flush_stamps[i].at_edge >= flush_ready_edge - 1 + (domain == "mem" ? 1 : 0))
                taken = flush_stamps[i];
        if (taken.at_edge < 0) begin
            flush_bad++;
            flush_early++;
            flush_done++;
            access_log.push_back($sformatf("%s: no record within two record spacings of the flush end", domain));
            return;
        end
        flush_carrier = taken.carrier;
        flush_symbol = taken.symbol;

        // a stamp seen at edge n lies in cycle n - 1, and a start one cycle before it
        position = int'(taken.at_edge - flush_ready_edge) + (domain == "proc" ? 1 : 0);
        if (position != 1)
            flush_early++;
        access_log.push_back($sformatf("%s: %s of carrier %0d symbol %0d in idx cycle %0d of the write side after the flush (predicted from idx edge %0d, taken at %0d)",
                                       domain, domain == "proc" ? "stamp" : "start", flush_carrier, flush_symbol,
                                       position, flush_predicted, flush_ready_edge));

        #(30000.0);
        flush_watch = 1'b0;

        writes_of_row = 0;
        first_write = 0;
        foreach (memory.trace[i])
            if (memory.trace[i].at > ended && memory.trace[i].command == "WRITE") begin
                if (memory.trace[i].bank == flush_carrier && memory.trace[i].row == int'(flush_symbol % 8192)) begin
                    writes_of_row++;
                    if (first_write == 0)
                        first_write = 1;
                end else if (first_write == 0)
                    first_write = -1;
            end

        if (domain == "proc") begin
            detail = $sformatf("proc: carrier %0d symbol %0d delivered to the processing domain %0d times",
                               flush_carrier, flush_symbol, flush_deliveries);
            if (flush_deliveries != 1)
                flush_bad++;
        end else begin
            found = -1;
            for (int i = asic.sent.size() - 1; i >= 0; i--)
                if (asic.sent[i].carrier == flush_carrier && asic.sent[i].serial == int'(flush_symbol & 255)
                        && asic.sent[i].start > ended - 1000.0) begin
                    found = i;
                    break;
                end
            differ = ROW_WORDS;
            if (found >= 0) begin
                differ = 0;
                for (int w = 0; w < 420; w++)
                    expected[w] = {asic.sent[found].bytes[2 * w + 2], asic.sent[found].bytes[2 * w + 1]};
                expected[420] = 16'(flush_symbol);
                expected[421] = 16'(flush_symbol >> 16);
                expected[422] = 16'h003F;
                parity = '0;
                for (int w = 0; w < 423; w++)
                    parity ^= expected[w];
                expected[423] = parity;
                for (int w = 0; w < ROW_WORDS; w++)
                    if (memory.peek(flush_carrier, int'(flush_symbol % 8192), w) !== expected[w])
                        differ++;
            end
            order = "not as";
            if (first_write == 1)
                order = "as";
            detail = $sformatf("mem: carrier %0d symbol %0d delivered %0d times, row %0d written %0d times, %s the first write after the reset, %0d of %0d words differ from the record stored valid (flags %h)",
                               flush_carrier, flush_symbol, flush_deliveries, flush_symbol % 8192, writes_of_row,
                               order,
                               differ, ROW_WORDS, memory.peek(flush_carrier, int'(flush_symbol % 8192), 422));
            if (flush_deliveries != 1 || writes_of_row != 1 || first_write != 1 || differ != 0)
                flush_bad++;
        end
        access_log.push_back(detail);
        flush_done++;
    endtask

    // ---- ends of the resets ----
    bit mem_was = 1'b0, idx_was = 1'b0, rx_was = 1'b0, proc_was = 1'b0, tx_was = 1'b0;

    // Each edge is numbered, and a level read at an edge is the one held in
    // the cycle before it, so an end seen at edge k is the end of cycle k - 1.
    always @(posedge dut.clk_mem) begin
        mem_edges++;
        edge_time(MEM_CLOCK, mem_edges);
        if (request_carrier >= 0 && request_edge < 0 && crossing_arrived(request_carrier))
            request_edge = mem_edges;
        if (request_carrier >= 0 && accept_edge < 0 && dut.g_memory.u_mem.control.pending[request_carrier])
            accept_edge = mem_edges;
        if (first_access && mem_was && !dut.rst_mem && front_end.stimulus_start >= 0) begin
            fork reset_end_access("mem"); join_none
            fork first_sample("mem"); join_none
            if (first_transfer) begin
                fork first_request(mem_edges); join_none
                fork first_flush_record("mem"); join_none
            end
        end
        mem_was = dut.rst_mem;
    end

    always @(posedge idx_clk) begin
        idx_edges++;
        edge_time(IDX_CLOCK, idx_edges);
        if (flush_watch) begin
            bit ready;
            ready = write_side_ready();
            if (ready && !flush_ready_last && flush_ready_edge < 0)
                flush_ready_edge = idx_edges;
            flush_ready_last = ready;
            if (dut.rec_stamp) begin
                stamp_t stamp;
                stamp.at_edge    = idx_edges;
                stamp.carrier = int'(dut.rec_carrier);
                stamp.symbol  = longint'(dut.rec_symbol);
                flush_stamps.push_back(stamp);
            end
        end
        if (idx_valid === 1'b1 && idx_sor === 1'b1) begin
            sor_edge    = idx_edges;
            sor_carrier = int'(idx_carrier);
            sor_symbol  = longint'(asic.serial[int'(idx_carrier)]) - 1;
        end
        if (first_access && idx_was && !dut.rst_idx && front_end.stimulus_start >= 0) begin
            fork reset_end_access("idx"); join_none
            fork first_sample("idx"); join_none
            if (first_transfer)
                fork first_record(idx_edges); join_none
        end
        idx_was = dut.rst_idx;
    end

    always @(posedge dut.clk_rx) begin
        if (first_access && rx_was && !dut.rst_rx && front_end.stimulus_start >= 0) begin
            fork reset_end_access("rx"); join_none
            fork first_sample("rx"); join_none
        end
        rx_was = dut.rst_rx;
    end

    always @(posedge dut.clk_proc) begin
        if (first_access && proc_was && !dut.rst_proc && front_end.stimulus_start >= 0) begin
            if (first_transfer)
                fork first_flush_record("proc"); join_none
            fork reset_end_access("proc"); join_none
            fork first_sample("proc"); join_none
        end
        proc_was = dut.rst_proc;
    end

    always @(posedge dut.clk_tx) begin
        if (first_access && tx_was && !dut.rst_tx && front_end.stimulus_start >= 0) begin
            fork reset_end_access("tx"); join_none
            fork first_sample("tx"); join_none
            fork first_frame(); join_none
        end
        tx_was = dut.rst_tx;
    end

    // The receive side emits a sample every six word clocks, so after a
    // reset of another domain the first emit must come within six. After a
    // receive reset the side realigns first (specification 12.5), and only
    // the time to the first emit is logged.
    task automatic first_sample(input string domain);
        int cycles;
        cycles = 0;
        do begin
            @(posedge dut.clk_rx);
            cycles++;
        end while (!dut.u_io.rx.emit && cycles < 100000);
        sample_ends++;
        if (domain != "rx" && cycles > 6)
            sample_late++;
        access_log.push_back($sformatf("%s: first LVDS sample after %0d word clocks", domain, cycles));
    endtask

    // The framer restarts at phase 0, so the first frame after a transmit
    // reset is decided in the first word clock after the end and must leave
    // pipe_ns later, with zero data, because no sample is fetched before the
    // realignment. Its length is only logged. Phase 0 lies one word into a
    // frame, and the realignment that follows moves the phase again.
    int frame_ends = 0, frame_bad = 0;

    task automatic first_frame();
        realtime ended, at, next_at, bit_at;
        int      ones, bits;
        logic    frame_level, frame_before;
        ended = $realtime;
        frame_ends++;
        at = -1.0;
        next_at = -1.0;
        ones = 0;
        bits = 0;
        frame_before = 1'b1;

        // bits sampled where the sink takes them, from the first frame edge
        // after the end to the next one
        while (next_at < 0.0 && $realtime < ended + 2000.0) begin
            @(dm_clk_p);
            bit_at = $realtime;
            #(0.35 * BIT_NS);
            frame_level = dm_frame_p;
            if (frame_level && !frame_before && bit_at >= ended + pipe_ns - 2.0) begin
                if (at < 0.0)
                    at = bit_at;
                else
                    next_at = bit_at;
            end
            frame_before = frame_level;
            if (at >= 0.0 && next_at < 0.0) begin
                ones += $countones(dm_data_p);
                bits++;
            end
        end
        if (at < 0.0 || pipe_ns < 0.0 || at - ended > pipe_ns + 2.0 || at - ended < pipe_ns - 2.0 || ones != 0)
            frame_bad++;
        access_log.push_back($sformatf("tx: first frame edge %0.2f ns after the end, the framer's first cycle plus %0.2f ns of pipeline expected, %0d bits to the next edge, %0d data bits set",
                                       at >= 0.0 ? at - ended : -1.0, pipe_ns, next_at > 0.0 ? bits : -1, ones));
    endtask

    // The select falls at once if the port is free. When a transfer of the
    // run holds the port, it falls half an SPI period after that select
    // rises, the least high time of the host model, and is timed from there.
    task automatic reset_end_access(input string domain);
        realtime     ended, started, free;
        logic [31:0] first_read, read_back, expected, value;
        ended = $realtime;
        access_ends++;
        if (domain == "mem")
            scratch_value = '0;
        expected = scratch_value;
        if (reset_plant)
            force spi_miso = 1'b1;
        host.read(16'h0006, first_read);
        if (reset_plant)
            release spi_miso;
        started = host.started_at;
        free = host.waited_for < 0.0 ? ended : host.waited_for + host.half_period;
        value = 32'h5CA7_0000 | 32'(++scratch_count);
        host.write(16'h0006, value);
        scratch_value = value;
        host.read(16'h0006, read_back);
        if (first_read !== expected || read_back !== value || started - free > 10.0)
            access_bad++;
        access_log.push_back($sformatf("%s: SPI select %0.2f ns after the end and %0.2f ns after the port was free, SCRATCH read %h (expected %h), wrote %h, read back %h",
                                       domain, started - ended, started - free, first_read, expected, value, read_back));
    endtask
`endif

`ifndef GATE_LEVEL
    // ------------------------------------------------------------------------
    // Status reads against the status copies
    // ------------------------------------------------------------------------

`include "status_reads.svh"
`endif

    // ------------------------------------------------------------------------
    // Scenario
    // ------------------------------------------------------------------------

    int stimulus_first = -1;

    int pll_f_loss = 0;
    int selects_forced = 0;
    real lo_ppm = 0.0, asic_ppm = 0.0;
    bit  outage_fe_time = 1'b0;

    int acq_plant_from = -1;

`ifndef GATE_LEVEL
    initial
        if ($value$plusargs("late_acq_plant=%d", acq_plant_from)) begin
            wait (front_end.stimulus_next >= acq_plant_from);
            force dut.corr_result_peak = 13'd1;
        end
`endif

`ifndef GATE_LEVEL
    always @(posedge dut.u_clocks.force_mux)
        if ($realtime > 1000.0)
            selects_forced++;
`endif

    initial begin : scenario
        logic [31:0] id;
        int          start_cycle;
        real         fe_ppm;

        if (!$value$plusargs("control=%s", control_path)) control_path = "control.txt";
        if (!$value$plusargs("log=%s", log_path)) log_path = "top.log";
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cut=%d", cut_at));
        void'($value$plusargs("jitter=%d", jitter));
        void'($value$plusargs("calibration=%d", calibration));
        void'($value$plusargs("reset=%s", reset_domain));
`ifndef GATE_LEVEL
        void'($value$plusargs("near_start=%d", near_start));
`endif
        void'($value$plusargs("reset_line=%d", reset_line));
        void'($value$plusargs("reset_ns=%f", reset_ns));
        void'($value$plusargs("stuck=%d", stuck_carrier));
        first_access = $test$plusargs("first_access");
        clock_stop   = $test$plusargs("clock_stop");
        clock_plant  = $test$plusargs("clock_plant");
        void'($value$plusargs("clock_start_lead=%d", clock_start_lead));
        void'($value$plusargs("hold_after=%d", hold_after));
        hold_rows    = $test$plusargs("hold_rows");
        void'($value$plusargs("enable_plant=%d", enable_plant));
        reset_plant  = $test$plusargs("reset_plant");
`ifndef GATE_LEVEL
        first_plant  = $test$plusargs("first_plant");
        first_transfer = first_access && $test$plusargs("first_transfer");
        memory.trace_on = first_transfer;
`endif
        void'($value$plusargs("stuck_line=%d", stuck_line));
        read_plants();
        keep_delay = $test$plusargs("keep_delay");
`ifndef GATE_LEVEL
        void'($value$plusargs("anchor=%f", anchor_tolerance));
`endif
        void'($value$plusargs("rx_loss_limit=%d", rx_loss_limit));
`ifndef GATE_LEVEL
        map_fault = $test$plusargs("map_fault");
`endif
        random_state = 32'(seed) * 32'h9E3779B9 + 32'd7;
        if ($test$plusargs("slow_monitor") && WINDOW_BITS != 17) begin
            $display("FAIL  +slow_monitor needs the simulator built with WINDOW_BITS 17, this one has %0d",
                     WINDOW_BITS);
            $display("0 passed, 1 failed");
            $fatal(1, "monitor window");
        end
        log_file = $fopen(log_path, "w");
        if ($value$plusargs("trace=%s", trace_path))
            trace_file = $fopen(trace_path, "w");
        void'($value$plusargs("stop_line=%d", stop_line));
`ifndef GATE_LEVEL
        // PLL_F's behaviour once its reference stops (EHXPLLL model)
        if ($value$plusargs("pll_f_loss=%d", pll_f_loss))
            dut.u_clocks.pll_f.loss_mode = pll_f_loss;
        if (pll_f_loss != 0)
            entry_late_limit = 227.0 / SAMPLE_NS;
        $fdisplay(log_file, "pll_f_loss %0d", pll_f_loss);
        if ($test$plusargs("pll_f_high"))
            dut.u_clocks.pll_f.loss_level = 1'b1;
        // A wrong M(i*) for every correlator result and a wrong CORR_OWNER,
        // which the replay must catch. +late_acq_plant=<line> forces M(i*)
        // only from that stimulus line on.
        if ($test$plusargs("acq_plant")) begin
            force dut.corr_result_peak = 13'd1;
            force dut.u_host.owner_mem = 3'd6;
        end
`endif
        read_control();
`ifdef GATE_LEVEL
        read_replay();
`endif
        $readmemh("stimulus.hex", front_end.stimulus);
        front_end.stimulus_length = lines;

        // Clocks drift against each other from the seed. The index bus stays
        // within 20 ppm of the front end and the oscillator within 50 ppm of
        // nominal, wander included.
        fe_ppm = 40.0 * uniform();
        front_end.offset_ppm    = fe_ppm;
        front_end.wander_ppm    = 2.5 * (uniform() + 1.0);
        front_end.wander_period = 2.3e6;
        front_end.wander_phase  = 3.14159 * uniform();
        osc_offset_ppm   = 40.0 * uniform();
        osc_wander_ppm   = 5.0 * (uniform() + 1.0);
        osc_wander_phase = 3.14159 * uniform();
        asic.offset_ppm  = fe_ppm + 10.0 * uniform();
        asic.drift_ppm   = 5.0;
        asic.phase       = 3.14159 * (uniform() + 1.0);
        // +lo_ppm and +asic_ppm set the mean rate of the oscillator and of
        // the index bus against the front end, and keep the seed's wander.
        // With +lo_ppm an outage lasts its lines in front-end periods, so
        // that the stimulus resumes where the front end's own clock would be
        // and the slots alone run at the oscillator's rate.
        if ($value$plusargs("lo_ppm=%f", lo_ppm)) begin
            osc_offset_ppm = (1.0 + lo_ppm * 1.0e-6) * (1.0 + fe_ppm * 1.0e-6) * 1.0e6 - 1.0e6;
            outage_fe_time = 1'b1;
        end
        if ($value$plusargs("asic_ppm=%f", asic_ppm))
            asic.offset_ppm = (1.0 + asic_ppm * 1.0e-6) * (1.0 + fe_ppm * 1.0e-6) * 1.0e6 - 1.0e6;
        meter_clocks();
        if ($value$plusargs("clock_fault=%f", clock_fault_ppm)) begin
            $display("clock fault: every clock %0.3f ppm off the value its meter is given", clock_fault_ppm);
            front_end.offset_ppm += clock_fault_ppm;
            osc_offset_ppm       += clock_fault_ppm;
            asic.offset_ppm      += clock_fault_ppm;
        end
        $display("seed %0d: front end %0.1f ppm (wander %0.1f), oscillator %0.1f ppm (wander %0.1f), index bus %0.1f ppm (wander %0.1f)",
                 seed, fe_ppm, front_end.wander_ppm, osc_offset_ppm, osc_wander_ppm, asic.offset_ppm, asic.drift_ppm);
        $fdisplay(log_file, "seed %0d %0.3f %0.3f %0.3f", seed, fe_ppm, osc_offset_ppm, asic.offset_ppm);

        // Index bus idle until the set-up is written
        #1.0;
        for (int c = 0; c < 4; c++) begin
            asic.due[c] = 32'h3FFF_FFFF;
            asic.serial[c] = SYMBOL_BASE - PRELUDE;
        end

        #200.0;
        rst_n = 1'b1;

        // Up: the output carries the input pattern
        wait (demodulator.live > 200);
        demodulator.clear_clock_record();
        demodulator.watch_clock = 1'b1;
        host.read(16'h0000, id);
        report("host port reads the design identifier", id == 32'h4759_4131, $sformatf("%h", id));

        host_writes(1'b1);
        setup_written = 1'b1;
`ifndef GATE_LEVEL
        // SCRATCH holds a value before any reset, so that the first read after
        // a mem reset must show its reset value and any other its value
        if (first_access) begin
            scratch_value = 32'h5CA7_FFFF;
            host.write(16'h0006, scratch_value);
        end
`endif
        #2000.0;

        // Index bus from here on, and stimulus line 0 placed so that the
        // record of model symbol 0 arrives where the model has it
        start_cycle = asic.cycle + 200;
        for (int c = 0; c < 4; c++)
            asic.due[c] = start_cycle + 1152 * c;
        begin
            realtime first_at;
            first_at = $realtime + real'(start_cycle + PRELUDE * 4608 - asic.cycle) * 12.5;
            #(first_at - real'(record_base[0] + calibration) * SAMPLE_NS - SAMPLE_NS - $realtime);
        end
        front_end.start_stimulus(0);
        wait (front_end.stimulus_start >= 0);
        stimulus_first = front_end.stimulus_start;
        $fdisplay(log_file, "stimulus %0d", stimulus_first);

        fork
            host_writes(1'b0);
            begin
                foreach (outage_from[i]) begin
                    wait_line(outage_from[i]);
                    front_end.running = 1'b0;
                    loss_sent.push_back(front_end.sent);
                    front_end.stimulus_next = outage_to[i];
                    if (outage_fe_time) begin
                        realtime resume_at;
                        int      last_line;
                        #(SAMPLE_NS);
                        last_line = front_end.sent_line[front_end.sent - 1];
                        resume_at = front_end.sent_at[front_end.sent - 1] + real'(outage_to[i] - last_line)
                                    * SAMPLE_NS / (1.0 + front_end.offset_ppm * 1.0e-6);
                        $display("%0t: front end stopped after line %0d, resumes at line %0d at %0.3f us",
                                 $realtime, last_line, outage_to[i], resume_at / 1000.0);
                        #(resume_at - $realtime);
                    end else
                        #(real'(outage_to[i] - outage_from[i]) * SAMPLE_NS);
                    front_end.running = 1'b1;
                end
            end
            begin
                if (cut_at >= 0) begin
                    wait_line(cut_at);
                    cut_symbol = asic.serial[0] + 1;
                end
            end
            domain_reset();
            stick_boundaries();
`ifndef GATE_LEVEL
            begin
                foreach (hold_from[i]) begin
                    wait_line(hold_from[i]);
                    hold_heartbeat(hold_carrier[i], 1'b1);
                    wait_line(hold_to[i]);
                    hold_heartbeat(hold_carrier[i], 1'b0);
                end
            end
`endif
        join

        if (stop_line > 0) begin
            wait_line(stop_line);
            dump_registers();
            log_restarts();
        end else begin
            wait_line(samples - 1);
            log_restarts();
        end
        #(40 * SAMPLE_NS);
        finish_run();
    end

`ifndef GATE_LEVEL
    // A carrier's status strobe is held off, so that its heartbeat stops at
    // the host while the carrier itself runs on.
    task automatic hold_heartbeat(input int carrier, input bit on);
        $fdisplay(log_file, "hold %0d %0d %0d", carrier, on, longint'(`SAMPLE_INDEX));
        $display("%0t: status strobe of carrier %0d %s at sample %0d", $realtime, carrier,
                 on ? "held" : "released", `SAMPLE_INDEX);
        case (carrier)
            0: if (on) force dut.g_carrier[0].u_carrier.status_update = 1'b0;
               else release dut.g_carrier[0].u_carrier.status_update;
            1: if (on) force dut.g_carrier[1].u_carrier.status_update = 1'b0;
               else release dut.g_carrier[1].u_carrier.status_update;
            2: if (on) force dut.g_carrier[2].u_carrier.status_update = 1'b0;
               else release dut.g_carrier[2].u_carrier.status_update;
            default: if (on) force dut.g_carrier[3].u_carrier.status_update = 1'b0;
                     else release dut.g_carrier[3].u_carrier.status_update;
        endcase
    endtask
`endif

`ifndef GATE_LEVEL
    // ---- initial gains at each converge entry ---------------------------------
    // The tracker tells an entry only from its build sequence, so the first
    // build it takes after its carrier enters converge mode is checked here.
    // From idle, a build goes to SQ_INIT (0) for an entry and to
    // SQ_BUILD_LOAD (2) otherwise.
    int entry_builds = 0, entry_misses = 0;

    for (genvar c = 0; c < 4; c++) begin : g_entry_gains
        logic       entry_open    = 1'b0;
        logic [3:0] sequence_last = '0;

        always @(posedge `PROC_CLK) begin
            logic [3:0] sequence_now;
            sequence_now = 4'(dut.g_carrier[c].u_carrier.tracker.seq);
            if (dut.g_carrier[c].u_carrier.rst) begin
                entry_open = 1'b0;
            end else begin
                if (entry_open && sequence_last == 4'd1 && (sequence_now == 4'd0 || sequence_now == 4'd2)) begin
                    entry_open = 1'b0;
                    if (sequence_now == 4'd0) begin
                        entry_builds++;
                    end else begin
                        entry_misses++;
                        $display("%0t: carrier %0d took its first build after a converge entry at sample %0d without the initial gains",
                                 $realtime, c, `SAMPLE_INDEX);
                    end
                end
                if (dut.g_carrier[c].u_carrier.converge_entry)
                    entry_open = 1'b1;
            end
            sequence_last = sequence_now;
        end
    end
`endif

`ifndef GATE_LEVEL
    // ---- rows of sent records at the end of the run ----
    // Row of a sent record in its own carrier's bank: 2 when it holds the
    // record's number, indices and every flag set, 1 when it holds the
    // number with the valid flag clear, 0 otherwise
    function automatic int row_state(input int index);
        int          c, row;
        logic [15:0] flags;
        logic [31:0] number;
        c = asic.sent[index].carrier;
        row = asic.sent[index].number % 8192;
        flags = memory.peek(c, row, 422);
        number = {memory.peek(c, row, 421), memory.peek(c, row, 420)};
        if (number != 32'(asic.sent[index].number))
            return 0;
        if (!flags[0])
            return 1;
        if (flags != 16'h003F)
            return 0;
        for (int w = 0; w < 420; w++)
            if (memory.peek(c, row, w) !== {asic.sent[index].bytes[2 * w + 2], asic.sent[index].bytes[2 * w + 1]})
                return 0;
        return 2;
    endfunction

    // Any row of the record's carrier that holds its indices with the valid
    // flag set, or -1
    function automatic int valid_copy(input int index);
        int c;
        c = asic.sent[index].carrier;
        for (int row = 0; row < 8192; row++)
            if (memory.peek(c, row, 422) == 16'h003F) begin
                bit same;
                same = 1'b1;
                for (int w = 0; w < 420 && same; w++)
                    same = memory.peek(c, row, w) === {asic.sent[index].bytes[2 * w + 2], asic.sent[index].bytes[2 * w + 1]};
                if (same)
                    return row;
            end
        return -1;
    endfunction

    function automatic int sent_index(input int carrier, input int number);
        for (int i = asic.sent.size() - 1; i >= 0; i--)
            if (asic.sent[i].carrier == carrier && asic.sent[i].number == number)
                return i;
        return -1;
    endfunction

    // A record sent this close to the end may not have reached the SDRAM
    localparam real ROW_SETTLE_NS = 60000.0;

    // Sent record whose indices a row holds, -1 for none and -2 for more
    // than one, as the records of a carrier without a channel are all zero
    function automatic int row_owner(input int carrier, input int row);
        int owner;
        owner = -1;
        for (int i = asic.sent.size() - 1; i >= 0; i--) begin
            bit same;
            same = 1'b1;
            for (int w = 0; w < 420 && same; w++)
                same = memory.peek(carrier, row, w) === {asic.sent[i].bytes[2 * w + 2], asic.sent[i].bytes[2 * w + 1]};
            if (same && owner >= 0)
                return -2;
            if (same)
                owner = i;
        end
        return owner;
    endfunction

    // Bank and row that hold a sent record's indices, or -1. A row numbered
    // with the record's sequence byte is preferred, because the records of a
    // carrier without a channel all hold zero.
    function automatic int find_row(input int index, output int bank);
        int found;
        found = -1;
        bank = -1;
        for (int b = 0; b < 4; b++)
            for (int row = 0; row < 8192; row++) begin
                bit          same;
                logic [15:0] low;
                same = 1'b1;
                for (int w = 0; w < 420 && same; w++)
                    same = memory.peek(b, row, w) === {asic.sent[index].bytes[2 * w + 2], asic.sent[index].bytes[2 * w + 1]};
                low = memory.peek(b, row, 420);
                if (same && (low & 16'h00FF) == 16'(asic.sent[index].serial & 255)) begin
                    bank = b;
                    return row;
                end
                if (same && found < 0) begin
                    found = row;
                    bank = b;
                end
            end
        return found;
    endfunction

    function automatic string row_text(input int index);
        logic [15:0] flags;
        logic [31:0] number;
        int          owner, bank, row;
        string       text;
        flags = memory.peek(asic.sent[index].carrier, asic.sent[index].number % 8192, 422);
        number = {memory.peek(asic.sent[index].carrier, asic.sent[index].number % 8192, 421),
                  memory.peek(asic.sent[index].carrier, asic.sent[index].number % 8192, 420)};
        owner = row_owner(asic.sent[index].carrier, asic.sent[index].number % 8192);
        text = $sformatf("carrier %0d symbol %0d: its row holds number %0d, flags 0x%02h and %s",
                         asic.sent[index].carrier, asic.sent[index].number, number, flags,
                         owner == index ? "its indices"
                         : owner == -1 ? "no sent record's indices"
                         : owner == -2 ? "indices that several sent records carry"
                         : $sformatf("the indices of carrier %0d symbol %0d", asic.sent[owner].carrier,
                                     asic.sent[owner].number));
        if (owner == index)
            return text;
        row = find_row(index, bank);
        if (row < 0)
            return {text, ", and no row holds its indices"};
        return {text, $sformatf(", and bank %0d row %0d holds them as number %0d, flags 0x%02h", bank, row,
                                {memory.peek(bank, row, 421), memory.peek(bank, row, 420)},
                                memory.peek(bank, row, 422))};
    endfunction

    // ---- checks of the idx_clk holds ----
    // The capture relocks on the records after each hold, which are stored
    // invalid up to the lock, at most ten records or two and a half periods
    // on. Every later record is stored valid in its own carrier's row, and
    // every carrier that ran at the hold is back in cancel mode.
    localparam int  RELOCK_RECORDS = 10;
    localparam real RELOCK_NS      = 2.5 * 4608.0 * 12.5;

    task automatic report_holds();
        string  timing, rows, wrong, cancel;
        bit     timing_ok, rows_ok, cancel_ok;
        int     running;
        timing = "";
        rows = "";
        wrong = "";
        cancel = "";
        timing_ok = hold_next == hold_count;
        rows_ok = hold_next == hold_count;
        cancel_ok = hold_next == hold_count;
        running = 0;
        for (int h = 0; h < hold_next; h++) begin
            int     first, last, relock, valid, bad;
            realtime first_at;
            first = hold_first_record[h];
            last = hold_last_record[h] >= 0 ? hold_last_record[h] : asic.sent.size();
            first_at = first < asic.sent.size() ? asic.sent[first].start : -1.0;
            if (hold_lost_at[h] < 0.0 || hold_returned_at[h] < 0.0 || first_at < 0.0 || hold_returned_at[h] <= first_at
                    || hold_returned_at[h] - hold_started_at[h] > RELOCK_NS)
                timing_ok = 1'b0;
            timing = {timing, $sformatf("; hold %0d of %0d cycles: lost %0.2f us after the stop, ", h, hold_cycles[h],
                                        hold_lost_at[h] < 0.0 ? -1.0 : (hold_lost_at[h] - hold_stopped_at[h]) / 1000.0),
                      hold_returned_at[h] < 0.0 ? "never up again"
                          : $sformatf("up again %0.2f us after the clock start, first record %0.2f us after it",
                                      (hold_returned_at[h] - hold_started_at[h]) / 1000.0,
                                      (first_at - hold_started_at[h]) / 1000.0)};

            // Rows
            relock = -1;
            valid = 0;
            bad = 0;
            for (int i = first; i < last; i++)
                if (asic.sent[i].start <= $realtime - ROW_SETTLE_NS) begin
                    if (row_state(i) == 2) begin
                        if (relock < 0)
                            relock = i - first;
                        valid++;
                    end else if (relock >= 0) begin
                        bad++;
                        if (wrong == "")
                            wrong = {", first wrong ", row_text(i)};
                    end
                end
            if (relock < 0 || relock > RELOCK_RECORDS || bad > 0 || valid < 8)
                rows_ok = 1'b0;
            // A carrier without a channel sends zero indices, so the example
            // is taken from a running carrier where there is one
            if (relock < 0 && wrong == "" && first < last) begin
                int example;
                example = -1;
                for (int i = last - 1; i >= first; i--)
                    if (hold_running[h][asic.sent[i].carrier])
                        example = i;
                wrong = {", first wrong ", row_text(example < 0 ? first : example)};
            end
            rows = {rows, $sformatf("; hold %0d: %0d records before the first stored valid in its own row (at most %0d), %0d valid after it, %0d not",
                                    h, relock < 0 ? last - first : relock, RELOCK_RECORDS, valid, bad)};

            // Cancel mode again
            for (int c = 0; c < 4; c++)
                if (hold_running[h][c]) begin
                    running++;
                    if (hold_cancel[h][c] < 0)
                        cancel_ok = 1'b0;
                    cancel = {cancel, hold_cancel[h][c] < 0
                                  ? $sformatf("; hold %0d carrier %0d never", h, c)
                                  : $sformatf("; hold %0d carrier %0d %0d samples after the return", h, c,
                                              hold_cancel[h][c] - hold_return_sample[h])};
                end
        end
        report("idx_clk held low and started again at every hold", hold_next == hold_count && hold_count > 0,
               $sformatf("%0d of %0d holds", hold_next, hold_count));
        report("index bus lost at each idx_clk hold and up again at a relock on the records after it, within 2.5 periods of the clock start",
               timing_ok && hold_next > 0, timing.substr(2, timing.len() - 1));
        report("every record from the relock after each idx_clk hold stored valid in its own carrier's row with its own number",
               rows_ok && hold_next > 0, {rows.substr(2, rows.len() - 1), wrong});
        report("every carrier running at each idx_clk hold back in cancel mode without the host",
               cancel_ok && running > 0,
               running == 0 ? "no carrier running at a hold" : cancel.substr(2, cancel.len() - 1));
    endtask

    // ---- checks of the rows written after the holds ----
    // The row whose write burst meets the flush of the record FIFO is stored
    // invalid, with the words it took before the flush and zeros after them,
    // which is how the controller fills a burst whose record ran out. Every
    // other row written after the hold holds exactly its own record's words
    // and number. The records after the return are stored invalid up to the
    // eighth, which completes the relock, and valid from the ninth.
    function automatic logic [15:0] record_word(input int index, input int w);
        return {asic.sent[index].bytes[2 * w + 2], asic.sent[index].bytes[2 * w + 1]};
    endfunction

    function automatic int row_record(input int entry);
        longint number;
        number = longint'({written_rows[entry].words[421], written_rows[entry].words[420]});
        if (number % 8192 != longint'(written_rows[entry].row))
            return -1;
        for (int i = asic.sent.size() - 1; i >= 0; i--)
            if (asic.sent[i].carrier == written_rows[entry].bank && longint'(asic.sent[i].number) == number)
                return i;
        return -1;
    endfunction

    // Where a row's words come from when they are not its record's own
    function automatic string row_words_text(input int entry, input int index);
        int first, differ;
        string text;
        first = -1;
        differ = 0;
        for (int w = 0; w < 420; w++)
            if (written_rows[entry].words[w] !== record_word(index, w)) begin
                differ++;
                if (first < 0) first = w;
            end
        text = $sformatf("carrier %0d symbol %0d, flags 0x%02h: %0d of 420 index words differ, the first in column %0d",
                         written_rows[entry].bank, asic.sent[index].number, written_rows[entry].words[422], differ,
                         first);
        for (int shift = 1; shift < 420; shift++) begin
            bit same;
            same = 1'b1;
            for (int w = 0; w + shift < 420 && same; w++)
                same = written_rows[entry].words[w] === record_word(index, w + shift);
            if (same) begin
                text = {text, $sformatf(", columns 0 to %0d hold its words %0d to 419", 419 - shift, shift)};
                for (int next = index + 1; next < asic.sent.size(); next++) begin
                    same = 1'b1;
                    for (int w = 0; w < shift && same; w++)
                        same = written_rows[entry].words[420 - shift + w] === record_word(next, w);
                    if (same) begin
                        text = {text, $sformatf(" and columns %0d to 419 the first %0d of carrier %0d symbol %0d",
                                                420 - shift, shift, asic.sent[next].carrier,
                                                asic.sent[next].number)};
                        break;
                    end
                end
                break;
            end
        end
        return text;
    endfunction

    task automatic report_hold_rows();
        string cut_text, row_wrong, records_wrong;
        int    cut_rows, cut_bad, rows, row_errors, records, records_bad;
        cut_text = "";
        row_wrong = "";
        records_wrong = "";
        cut_rows = 0;
        cut_bad = 0;
        rows = 0;
        row_errors = 0;
        records = 0;
        records_bad = 0;

        // Rows as written
        foreach (written_rows[entry]) begin
            int index, own;
            index = row_record(entry);
            if (flush_met.exists(written_rows[entry].bank * 8192 + written_rows[entry].row)) begin
                cut_rows++;
                own = 0;
                if (index >= 0)
                    while (own < 420 && written_rows[entry].words[own] === record_word(index, own))
                        own++;
                if (index < 0) begin
                    cut_bad++;
                    cut_text = {cut_text, $sformatf("; bank %0d row %0d holds number %0d of no record sent",
                                                    written_rows[entry].bank, written_rows[entry].row,
                                                    {written_rows[entry].words[421], written_rows[entry].words[420]})};
                end else begin
                    int nonzero;
                    nonzero = 0;
                    for (int w = own; w < 420; w++)
                        if (written_rows[entry].words[w] !== 16'h0000)
                            nonzero++;
                    if (nonzero > 0 || written_rows[entry].words[422][0] !== 1'b0)
                        cut_bad++;
                    cut_text = {cut_text, $sformatf("; carrier %0d symbol %0d, flags 0x%02h: its first %0d words, then %0d of %0d columns not zero",
                                                    written_rows[entry].bank, asic.sent[index].number,
                                                    written_rows[entry].words[422], own, nonzero, 420 - own)};
                end
                continue;
            end
            rows++;
            if (index < 0) begin
                row_errors++;
                if (row_wrong == "")
                    row_wrong = $sformatf(", first wrong bank %0d row %0d, which holds number %0d of no record sent",
                                           written_rows[entry].bank, written_rows[entry].row,
                                           {written_rows[entry].words[421], written_rows[entry].words[420]});
            end else begin
                bit same;
                same = 1'b1;
                for (int w = 0; w < 420 && same; w++)
                    same = written_rows[entry].words[w] === record_word(index, w);
                if (!same) begin
                    row_errors++;
                    if (row_wrong == "")
                        row_wrong = {", first wrong ", row_words_text(entry, index)};
                end
            end
        end

        // Records after each return
        for (int h = 0; h < hold_next; h++) begin
            int first, last;
            first = hold_first_record[h];
            last = hold_last_record[h] >= 0 ? hold_last_record[h] : asic.sent.size();
            for (int i = first; i < last; i++)
                if (asic.sent[i].start <= $realtime - ROW_SETTLE_NS) begin
                    int          copies, entry;
                    logic [15:0] flags;
                    bit          valid_due;
                    records++;
                    copies = 0;
                    entry = -1;
                    foreach (written_rows[e])
                        if (written_rows[e].bank == asic.sent[i].carrier
                                && longint'({written_rows[e].words[421], written_rows[e].words[420]})
                                   == longint'(asic.sent[i].number)) begin
                            copies++;
                            entry = e;
                        end
                    valid_due = i - first >= 8;
                    flags = entry >= 0 ? written_rows[entry].words[422] : 16'hFFFF;
                    if (copies != 1 || (valid_due ? flags !== 16'h003F : flags[0] !== 1'b0)) begin
                        records_bad++;
                        if (records_wrong == "")
                            records_wrong = $sformatf(", first wrong record %0d after the return, carrier %0d symbol %0d, written %0d times, flags 0x%02h",
                                                      i - first + 1, asic.sent[i].carrier, asic.sent[i].number,
                                                      copies, flags);
                    end
                end
        end

        report("row whose write burst met the record FIFO flush after each idx_clk hold stored invalid, its record's first words then zeros",
               hold_next == hold_count && flushes_seen > 0 && cut_rows > 0 && cut_bad == 0,
               cut_rows == 0 ? $sformatf("%0d holds, record FIFO flushed %0d times, no write in hand", hold_next,
                                         flushes_seen)
                             : $sformatf("record FIFO flushed %0d times%s", flushes_seen, cut_text));
        report("every other row written after each idx_clk hold holds exactly its own record's indices and number",
               hold_next == hold_count && rows > 0 && row_errors == 0,
               $sformatf("%0d rows written after the stop, %0d wrong%s", rows, row_errors, row_wrong));
        report("every record after each idx_clk hold written once, invalid up to the eighth, which completes the relock, and valid from the ninth",
               hold_next == hold_count && records >= 9 * hold_next && hold_next > 0 && records_bad == 0,
               $sformatf("%0d records, %0d wrong%s", records, records_bad, records_wrong));
    endtask

    // ---- checks of the planted records ----
    // A record with a wrong sequence byte and a consistent checksum is
    // stored invalid, and every later record of its carrier valid under its
    // own number. The record after one cut by an idx_valid gap passes its
    // sequence check. Each planted record costs its carrier at most one
    // prefetch miss, and a cancelling carrier leaves cancel mode only for
    // the few symbols around a symbol without a replica.
    localparam longint PLANT_OUT_MOST = 6 * 1152;

    task automatic report_plants();
        string  stored, after_gap, cancel, wrong;
        int     stored_bad, later_good, later_bad, gap_good, plants, in_cancel, left;
        bit     counted [int];
        stored = "";
        after_gap = "";
        cancel = "";
        wrong = "";
        stored_bad = 0;
        later_good = 0;
        later_bad = 0;
        gap_good = 0;
        plants = sequence_plants.size() + gap_plants.size();
        for (int p = 0; p < plants; p++) begin
            plant_t plant;
            int     index, copy;
            plant = p < sequence_plants.size() ? sequence_plants[p] : gap_plants[p - sequence_plants.size()];
            index = sent_index(plant.carrier, plant.symbol + SYMBOL_BASE);
            if (index < 0 || asic.sent[index].fault == CLEAN) begin
                stored_bad++;
                stored = {stored, $sformatf("; carrier %0d symbol %0d never sent as planted", plant.carrier,
                                            plant.symbol + SYMBOL_BASE)};
                continue;
            end
            copy = valid_copy(index);
            if (copy >= 0)
                stored_bad++;
            stored = {stored, $sformatf("; carrier %0d symbol %0d sent with sequence byte %0d, %s", plant.carrier,
                                        plant.symbol + SYMBOL_BASE, asic.sent[index].serial,
                                        copy < 0 ? "in no valid row" : $sformatf("valid in row %0d", copy))};

            // Later records of the carrier that are not planted
            for (int i = index + 1; i < asic.sent.size(); i++)
                if (asic.sent[i].carrier == plant.carrier && asic.sent[i].fault == CLEAN && !counted.exists(i)
                        && asic.sent[i].start <= $realtime - ROW_SETTLE_NS) begin
                    counted[i] = 1'b1;
                    if (row_state(i) == 2)
                        later_good++;
                    else begin
                        later_bad++;
                        if (wrong == "")
                            wrong = {", first wrong ", row_text(i)};
                    end
                end

            // The record after a gap
            if (p >= sequence_plants.size()) begin
                int          next;
                logic [15:0] flags;
                next = sent_index(plant.carrier, plant.symbol + SYMBOL_BASE + 1);
                flags = next < 0 ? '0 : memory.peek(plant.carrier, asic.sent[next].number % 8192, 422);
                if (next >= 0 && row_state(next) != 0 && (flags & 16'h0008) != 0)
                    gap_good++;
                after_gap = {after_gap, next < 0 ? $sformatf("; carrier %0d symbol %0d never sent", plant.carrier,
                                                             plant.symbol + SYMBOL_BASE + 1)
                                                 : {"; ", row_text(next)}};
            end
        end
        in_cancel = 0;
        left = 0;
        for (int c = 0; c < 4; c++)
            if (plant_cancel[c]) begin
                in_cancel++;
                if (plant_left[c] >= 0 || plant_out_most[c] > PLANT_OUT_MOST)
                    left++;
                cancel = {cancel, $sformatf("; carrier %0d %0d exits, longest %0d samples, %s", c, plant_exits[c],
                                            plant_out_most[c],
                                            plant_left[c] < 0 ? "in cancel mode at the end"
                                                              : $sformatf("out from sample %0d to the end", plant_left[c]))};
            end
        host.read(16'h000B, miss_after);

        report("every planted record stored invalid, in no row of its carrier with the valid flag set",
               stored_bad == 0 && plants > 0, stored.substr(2, stored.len() - 1));
        report("every later record of a carrier with a planted record stored valid under its own number",
               later_bad == 0 && later_good > 0,
               $sformatf("%0d valid, %0d not%s", later_good, later_bad, wrong));
        if (gap_plants.size() > 0)
            report("record after a record cut by an idx_valid gap passes its sequence check",
                   gap_good == gap_plants.size(), after_gap.substr(2, after_gap.len() - 1));
        report("every carrier in cancel mode at the first planted record back in cancel mode within six symbols of each exit and at the end",
               plant_first_at >= 0.0 && in_cancel > 0 && left == 0,
               in_cancel == 0 ? "no carrier in cancel mode at the first planted record" : cancel.substr(2, cancel.len() - 1));
        report("PREFETCH_MISS rises by at most one for each planted record",
               miss_before_read && miss_after - miss_before <= 32'(plants),
               $sformatf("%0d before the first planted record, %0d at the end, %0d records planted", miss_before,
                         miss_after, plants));
    endtask

`endif

    // Restart counts and the fault register at the end of the run, which
    // the replay holds against the model's counts
    task automatic log_restarts();
        logic [31:0] value;
        host.read(16'h0004, value);
        $fdisplay(log_file, "reg 0004 %h", value);
        for (int c = 0; c < 4; c++) begin
            host.read(16'(16'h0100 * (c + 1) + 16'h16), value);
            $fdisplay(log_file, "reg %h %h", 16'(16'h0100 * (c + 1) + 16'h16), value);
        end
        if (stuck_carrier >= 0 && stuck_carrier < 4) begin
            host.read(16'(16'h0100 * (stuck_carrier + 1) + 16'h09), stuck_status);
            $fdisplay(log_file, "reg %h %h", 16'(16'h0100 * (stuck_carrier + 1) + 16'h09), stuck_status);
        end

        // correlator words, each carrier's block with the time of its last read
        host.read(16'h000E, value);
        $fdisplay(log_file, "reg 000e %h", value);
        for (int c = 0; c < 4; c++) begin
            logic [31:0] words [5];
            for (int o = 0; o < 5; o++)
                host.read(16'(32'h0100 * (c + 1) + 32'h11 + o), words[o]);
            $fdisplay(log_file, "acqread %0d %h %h %h %h %h %0d", c, words[0], words[1], words[2], words[3], words[4],
                      longint'($realtime * 1000.0));
        end
    endtask

    // Status of every carrier and the global counters, read at the same
    // instant in the RTL and netlist runs
    task automatic dump_registers();
        logic [31:0] value;
        logic [15:0] globals [6] = '{16'h0003, 16'h0004, 16'h0009, 16'h000A, 16'h000B, 16'h000D};
        foreach (globals[g]) begin
            host.read(globals[g], value);
            if (trace_file != 0)
                $fdisplay(trace_file, "read %h %h", globals[g], value);
        end
        for (int c = 0; c < 4; c++)
            for (int offset = 9; offset <= 16; offset++) begin
                logic [15:0] address;
                address = 16'(16'h0100 * (c + 1) + offset);
                host.read(address, value);
                if (trace_file != 0)
                    $fdisplay(trace_file, "read %h %h", address, value);
            end
    endtask

    task automatic finish_run();
        report_clocks();
`ifdef GATE_LEVEL
        report("output clock without glitches", demodulator.short_pulses == 0,
               $sformatf("%0d short, shortest %0.3f ns", demodulator.short_pulses, demodulator.shortest));
        report("frame spacing 24 bits", demodulator.bad_spacing == 0, $sformatf("%0d off", demodulator.bad_spacing));
        report("SDRAM model saw no protocol error", memory.errors == 0, $sformatf("%0d", memory.errors));
`else
        report("every sample reached the processing domain as sent", input_errors == 0,
               $sformatf("%0d samples, %0d unmatched", samples_seen, input_errors));
        report("sample index without gaps", index_gaps == 0, $sformatf("%0d gaps", index_gaps));
        report("front-end monitor confirmed the clock", monitor_good_at > 0.0,
               $sformatf("at %0.1f us, window 2^%0d mem cycles", monitor_good_at / 1000.0, WINDOW_BITS));
        report("every output tied to its sample index", pipe_errors == 0 && untied == 0 && outputs > samples,
               $sformatf("%0d outputs, fetch to frame edge %0.2f ns less the receive shift, %0d off, %0d frames cut at a realignment and %0d at a holdover entry, %0d non-zero without a sample, map cleared at %0d receive realignments",
                         outputs, pipe_ns, pipe_errors, realign_cuts, entry_cuts, untied, map_clears));
        begin
            bit    ok;
            string detail;
            count_gearing_losses(ok, detail);
            report("samples lost in the receive gearing", ok, detail);
        end
        report("latency constant on all carriers", latency_errors == 0 && latency_first > 0.0,
               $sformatf("%0.3f samples (min %0.3f, max %0.3f), %0d slots in holdover left out, %0d in flight at a holdover entry up to %0.3f late of %0.3f",
                         latency_first, latency_min, latency_max, held_slots, entry_late, entry_late_most,
                         entry_late_limit));
        report("latency within 64 samples", latency_first > 0.0 && latency_first <= 64.0,
               $sformatf("%0.3f samples", latency_first));
        report("output clock without glitches", demodulator.short_pulses == 0,
               $sformatf("%0d short, shortest %0.3f ns, longest %0.3f ns at %0.1f us", demodulator.short_pulses,
                         demodulator.shortest, demodulator.longest, demodulator.longest_at / 1000.0));
        report("frame spacing 24 bits", demodulator.bad_spacing == 0 || outage_from.size() > 0
                                        || reset_domain == "rx" || reset_domain == "tx",
               $sformatf("%0d off", demodulator.bad_spacing));
        report("every record stamp matches a sent record", records_unmatched == 0 && records_logged > 0,
               $sformatf("%0d logged, %0d unmatched", records_logged, records_unmatched));
        report("SDRAM model saw no protocol error", memory.errors == 0, $sformatf("%0d", memory.errors));
        check_rows();
        report("every row stored valid holds its record", rows_bad == 0 && rows_checked > 0,
               $sformatf("%0d rows, %0d differ", rows_checked, rows_bad));
        report("first build after every converge entry loads the initial gains", entry_misses == 0 && entry_builds > 0,
               $sformatf("%0d entries with the initial gains, %0d without", entry_builds, entry_misses));
        $display("flush FIFO peak fill %0d %0d %0d %0d of 256 entries", dut.g_carrier[0].u_carrier.fifo_peak,
                 dut.g_carrier[1].u_carrier.fifo_peak, dut.g_carrier[2].u_carrier.fifo_peak,
                 dut.g_carrier[3].u_carrier.fifo_peak);
        if (jitter > 0)
            report("records moved within the late threshold", jitter_count > 0, $sformatf("%0d", jitter_count));
        if (pll_f_loss != 0)
            report("PLL_F output stopped in every outage and the select forced onto PLL_H",
                   dut.u_clocks.pll_f.losses >= outage_from.size() && selects_forced >= outage_from.size()
                       && outage_from.size() > 0,
                   $sformatf("%0d outages, %0d PLL_F losses, %0d forced", outage_from.size(),
                             dut.u_clocks.pll_f.losses, selects_forced));
        if (stuck_carrier >= 0) begin
            report("carrier with stopped boundaries restarted at the slot",
                   stuck_from >= 0 && stuck_restarts == 1 && stuck_set >= stuck_from
                       && stuck_stop == stuck_set + 2048 && stuck_start == stuck_stop + 1,
                   $sformatf("carrier %0d stuck from %0d, %0d restarts, set at %0d, stopped at %0d (set + %0d), started at %0d",
                             stuck_carrier, stuck_from, stuck_restarts, stuck_set, stuck_stop, stuck_stop - stuck_set,
                             stuck_start));
            report("restarted carrier back in cancel mode", stuck_status[1:0] == 2'd3 && stuck_cancel > stuck_start,
                   $sformatf("carrier %0d from sample %0d, CAR_STATUS 0x%08h at the end", stuck_carrier, stuck_cancel,
                             stuck_status));
        end
        if (first_access) begin
            string reset_list, counts;
            int    taken_total;
            reset_list = "";
            counts = "";
            taken_total = 0;
            foreach (reset_cycles[d])
                reset_list = {reset_list, $sformatf(" %s %0d", d, reset_cycles[d])};
            foreach (taken_in_reset[p]) begin
                counts = {counts, $sformatf(", %s %0d", p, taken_in_reset[p])};
                taken_total += taken_in_reset[p];
            end
            foreach (access_log[i])
                $display("%s", access_log[i]);
            report("no port takes a transfer while its domain is in reset",
                   taken_total == 0 && reset_cycles.size() > 0,
                   $sformatf("cycles in reset:%s%s", reset_list, taken_total == 0 ? ", none taken" : counts));
            report("host read and write in the first mem cycle after each reset",
                   access_bad == 0 && access_ends > 0,
                   $sformatf("%0d reset ends, %0d wrong or late", access_ends, access_bad));
            report("first LVDS sample within one slot after each reset of another domain",
                   sample_late == 0 && sample_ends > 0,
                   $sformatf("%0d reset ends timed, %0d late", sample_ends, sample_late));
            if (frame_ends > 0)
                report("first LVDS frame in the first word clock after each transmit reset, without data",
                       frame_bad == 0,
                       $sformatf("%0d reset ends, %0d wrong or late", frame_ends, frame_bad));
            if (record_ends > 0) begin
                report("index record start on the pins in the first idx cycle after each idx reset",
                       record_early == 0 && record_done == record_ends,
                       $sformatf("%0d reset ends, %0d checked, %0d elsewhere", record_ends, record_done, record_early));
                report("first-cycle index record stamped, delivered and written once, stored invalid before the relock",
                       record_bad == 0 && record_done == record_ends,
                       $sformatf("%0d reset ends, %0d checked, %0d wrong", record_ends, record_done, record_bad));
                report("capture relocked at the eighth record after each idx reset, the first-cycle record first",
                       relock_bad == 0 && record_done == record_ends,
                       $sformatf("%0d reset ends, %0d checked, %0d wrong", record_ends, record_done, relock_bad));
            end
            if (flush_ends > 0) begin
                report("record in the first idx cycle that the FIFO flushed by each proc or mem reset takes",
                       flush_early == 0 && flush_done == flush_ends,
                       $sformatf("%0d flush ends, %0d checked, %0d elsewhere", flush_ends, flush_done, flush_early));
                report("record after each flush delivered once, and after a mem reset written first, once and valid",
                       flush_bad == 0 && flush_done == flush_ends,
                       $sformatf("%0d flush ends, %0d checked, %0d wrong", flush_ends, flush_done, flush_bad));
            end
            if (request_ends > 0) begin
                report("SDRAM request at the mem side in the first mem cycle after each mem reset",
                       request_early == 0 && request_done == request_ends,
                       $sformatf("%0d reset ends, %0d checked, %0d elsewhere", request_ends, request_done, request_early));
                report("first-cycle SDRAM request taken, its row activated, read and returned once",
                       request_bad == 0 && request_done == request_ends,
                       $sformatf("%0d reset ends, %0d checked, %0d wrong", request_ends, request_done, request_bad));
            end
        end
        if (clock_stop)
            report("idx_clk stopped through the stall and started again", clock_stops > 0 && clock_starts == clock_stops,
                   $sformatf("%0d stops, %0d starts", clock_stops, clock_starts));
        foreach (loss_start_log[i])
            $display("%s", loss_start_log[i]);
        if (loss_starts > 0 || enable_plant >= 0)
            report("carrier enabled during an index-bus loss starts at the first record stamped after the return",
                   loss_starts > 0 && loss_starts_bad == 0,
                   $sformatf("%0d starts, %0d elsewhere", loss_starts, loss_starts_bad));
        if (near_start >= 0)
            report("enable lands within five samples after a record stamp", near_starts > 0,
                   $sformatf("carrier %0d, %0d of %0d enables", near_start, near_starts, near_starts + near_misses));
        if (anchor_tolerance >= 0.0 || keep_delay)
            report_positions();
        if (hold_count > 0)
            report_holds();
        if (hold_rows)
            report_hold_rows();
        if (sequence_plants.size() + gap_plants.size() > 0)
            report_plants();
        if (status_reread)
            report_status_reads();
`endif
        if (keep_delay)
            report("no CAR_DELAY write after the set-up", delay_rewrites == 0, $sformatf("%0d written", delay_rewrites));
        if (trace_file != 0)
            $fclose(trace_file);
        $fdisplay(log_file, "end %0d %0d", passed, failed);
        $fclose(log_file);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    endtask

    initial begin
        if ($value$plusargs("timeout_us=%d", timeout_ns)) begin
            timeout_ns = timeout_ns * 1000;
            #(real'(timeout_ns));
            $display("FAIL  time-out at %0d us", timeout_ns / 1000);
            $display("%0d passed, %0d failed", passed, failed + 1);
            $fatal(1, "tb_top time-out");
        end
    end

endmodule
