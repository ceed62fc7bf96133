// ============================================================================
// tb_spi_regs.sv : host port protocol, registers and crossings testbench
// ============================================================================

`timescale 1ns / 1ps

module tb_spi_regs;

    localparam logic [31:0] VERSION       = 32'h8000_0123;
    localparam int          WINDOW_BITS   = 12;
    localparam int          WATCHDOG_BITS = 10;
    localparam int          TRANSFER_LIMIT = 64;

    // ---- clocks and resets -------------------------------------------------
    logic    clk_mem = 1'b0, clk_proc = 1'b0, clk_idx = 1'b0, clk_rx = 1'b0;
    bit      idx_running = 1'b1, rx_running = 1'b1;
    realtime rx_half = 1000.0 / 240.0;
    logic    rst_mem = 1'b1, rst_proc = 1'b1, rst_idx = 1'b1;

    always #5.0 clk_mem = ~clk_mem;
    always #6.25 clk_proc = ~clk_proc;

    // idx and rx drift against the other clocks and can be stopped
    initial forever begin
        #6.2517;
        if (idx_running) clk_idx = ~clk_idx;
    end

    initial forever begin
        #(rx_half);
        if (rx_running) clk_rx = ~clk_rx;
    end

    // ---- pins and inputs ---------------------------------------------------
    wire  spi_sck, spi_cs_n, spi_mosi;
    logic miso_data, miso_enable;
    wire  spi_miso = miso_enable ? miso_data : 1'bz;

    logic pll_f_lock = 1'b1, pll_h_lock = 1'b1, holdover_active = 1'b0, sdram_ready = 1'b1;
    logic prefetch_pulse = 1'b0, collide = 1'b0;
    logic idx_record_stored = 1'b0, idx_record_invalid = 1'b0, idx_bus_up = 1'b1;
    logic sample_tick = 1'b0, sample_fifo_error = 1'b0;
    logic [31:0] sample_index = '0;

    logic [3:0] manual_valid = '0, beat_valid = '0, heartbeat_on = '0;

    logic        corr_result_valid = 1'b0, corr_result_detected = 1'b0, corr_held = 1'b0;
    logic [1:0]  corr_result_carrier = '0, corr_owner = '0;
    logic [12:0] corr_result_peak = '0;
    logic [22:0] corr_result_total = '0, corr_result_offset = '0;
    logic [9:0]  corr_result_lag = '0;
    logic [3:0]  carrier_restart = '0;
    logic [31:0] status_word [4][9];

    logic [7:0]   status_mode;
    logic [3:0]   status_record_invalid;
    logic [127:0] status_b_avg, status_a_avg, status_freq, status_rho, status_pin, status_pres;
    logic [95:0]  status_position, status_rate;

    for (genvar c = 0; c < 4; c++) begin : g_status
        assign status_mode[c*2 +: 2]       = status_word[c][0][1:0];
        assign status_record_invalid[c]    = status_word[c][0][2];
        assign status_b_avg[c*32 +: 32]    = status_word[c][1];
        assign status_a_avg[c*32 +: 32]    = status_word[c][2];
        assign status_position[c*24 +: 24] = status_word[c][3][23:0];
        assign status_freq[c*32 +: 32]     = status_word[c][4];
        assign status_rho[c*32 +: 32]      = status_word[c][5];
        assign status_pin[c*32 +: 32]      = status_word[c][6];
        assign status_pres[c*32 +: 32]     = status_word[c][7];
        assign status_rate[c*24 +: 24]     = status_word[c][8][23:0];
    end

    // ---- design ------------------------------------------------------------
    logic         irq_n, hold_proc_reset, hold_idx_reset, fe_clock_good, idx_clock_good;
    logic [15:0]  idx_late;
    logic         idx_late_update;
    logic [3:0]   cfg_update, cfg_restart, cfg_enable, cfg_skip_acquisition;
    logic [127:0] cfg_stamp, cfg_rho_init, cfg_freq_init, cfg_gain_init, cfg_loop, cfg_rate;
    logic [31:0]  cfg_window;
    logic [95:0]  cfg_delay;
    logic [63:0]  cfg_delay_frac, cfg_n_timeout;
    logic [47:0]  cfg_n_fll, cfg_n_gear;
    logic [23:0]  cfg_t_enter, cfg_t_exit;
    logic         global_update, idx_clock_lost, idx_clock_update;
    logic [31:0]  global_stamp, reacq_rate, outage, idx_clock_stamp;
    logic         prefetch_miss;

    assign prefetch_miss = prefetch_pulse || (collide && dut.write_valid);

    gy_host #(.VERSION(VERSION), .WINDOW_BITS(WINDOW_BITS), .WATCHDOG_BITS(WATCHDOG_BITS)) dut (
        .clk_mem (clk_mem), .rst_mem (rst_mem),
        .spi_sck (spi_sck), .spi_cs_n (spi_cs_n), .spi_mosi (spi_mosi),
        .spi_miso (miso_data), .spi_miso_enable (miso_enable),
        .irq_n (irq_n), .hold_proc_reset (hold_proc_reset), .hold_idx_reset (hold_idx_reset),
        .fe_clock_good (fe_clock_good), .idx_clock_good (idx_clock_good),
        .pll_f_lock (pll_f_lock), .pll_h_lock (pll_h_lock), .holdover_active (holdover_active),
        .sdram_ready (sdram_ready), .prefetch_miss (prefetch_miss),
        .clk_rx (clk_rx),
        .clk_idx (clk_idx), .rst_idx (rst_idx),
        .idx_record_stored (idx_record_stored), .idx_record_invalid (idx_record_invalid),
        .idx_bus_up (idx_bus_up), .idx_late (idx_late), .idx_late_update (idx_late_update),
        .clk_proc (clk_proc), .rst_proc (rst_proc),
        .sample_tick (sample_tick), .sample_index (sample_index),
        .sample_fifo_error (sample_fifo_error),
        .status_valid (manual_valid | beat_valid), .status_mode (status_mode),
        .status_record_invalid (status_record_invalid),
        .status_b_avg (status_b_avg), .status_a_avg (status_a_avg),
        .status_position (status_position), .status_freq (status_freq),
        .status_rho (status_rho), .status_pin (status_pin), .status_pres (status_pres),
        .status_rate (status_rate),
        .carrier_restart (carrier_restart),
        .corr_result_valid (corr_result_valid), .corr_result_carrier (corr_result_carrier),
        .corr_result_detected (corr_result_detected), .corr_result_peak (corr_result_peak),
        .corr_result_total (corr_result_total), .corr_result_lag (corr_result_lag),
        .corr_result_offset (corr_result_offset), .corr_held (corr_held), .corr_owner (corr_owner),
        .cfg_update (cfg_update), .cfg_restart (cfg_restart), .cfg_stamp (cfg_stamp),
        .cfg_enable (cfg_enable), .cfg_skip_acquisition (cfg_skip_acquisition),
        .cfg_window (cfg_window), .cfg_delay (cfg_delay), .cfg_delay_frac (cfg_delay_frac),
        .cfg_rho_init (cfg_rho_init), .cfg_freq_init (cfg_freq_init),
        .cfg_gain_init (cfg_gain_init), .cfg_loop (cfg_loop),
        .cfg_n_fll (cfg_n_fll), .cfg_n_gear (cfg_n_gear),
        .cfg_t_enter (cfg_t_enter), .cfg_t_exit (cfg_t_exit), .cfg_n_timeout (cfg_n_timeout),
        .cfg_rate (cfg_rate),
        .global_update (global_update), .global_stamp (global_stamp),
        .reacq_rate (reacq_rate), .outage (outage),
        .idx_clock_lost (idx_clock_lost), .idx_clock_update (idx_clock_update),
        .idx_clock_stamp (idx_clock_stamp)
    );

    spi_host host (.spi_sck (spi_sck), .spi_cs_n (spi_cs_n), .spi_mosi (spi_mosi), .spi_miso (spi_miso));

    // ---- idx reset as the clock unit makes it from the hold --------------------
    logic idx_reset_made;
    logic idx_reset_last = 1'b1, hold_last = 1'b0;
    int   idx_resets = 0, hold_rises = 0;

    gy_reset_sync #(.HOLD_CYCLES(16)) idx_reset_model (
        .clk (clk_idx), .request (hold_idx_reset), .rst (idx_reset_made));

    always @(posedge clk_idx) begin
        if (idx_reset_made === 1'b1 && idx_reset_last !== 1'b1) idx_resets++;
        idx_reset_last <= idx_reset_made;
    end

    always @(posedge clk_mem) begin
        if (hold_idx_reset === 1'b1 && hold_last !== 1'b1) hold_rises++;
        hold_last <= hold_idx_reset;
    end

    // Stops idx_clk for the given time and checks that the idx reset then
    // comes exactly once and ends, with the hold released.
    int      resets_before, rises_before;
    realtime stopped_for;

    task automatic idx_stop(input realtime length, input string what);
        resets_before = idx_resets;
        rises_before  = hold_rises;
        idx_running = 1'b0;
        #(length);
        idx_running = 1'b1;
        #1us;
        check(hold_rises == rises_before + 1 && idx_resets == resets_before + 1
              && hold_idx_reset === 1'b0 && idx_reset_made === 1'b0,
              $sformatf("%s: %0d holds, %0d idx resets, hold %b, reset %b", what, hold_rises - rises_before,
                        idx_resets - resets_before, hold_idx_reset, idx_reset_made));
    endtask

    // ---- results -----------------------------------------------------------
    int passed = 0, failed = 0;

    task automatic check(input bit ok, input string what);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL at %0t: %s", $realtime, what);
        end
    endtask

    // ---- register map as the interface tables give it ----------------------
    function automatic logic [15:0] car_address(input int c, input int offset);
        return 16'(16'h0100 * (c + 1) + offset);
    endfunction

    function automatic logic [31:0] rw_mask(input logic [15:0] address);
        if (address[15:8] == 8'h00)
            case (address[7:0])
                8'h02:   return 32'h0000_0003;
                8'h05:   return 32'h0000_003F;
                8'h08:   return 32'h0000_FFFF;
                8'h06, 8'h0C: return 32'hFFFF_FFFF;
                default: return 32'h0;
            endcase
        if (address[15:8] >= 8'h01 && address[15:8] <= 8'h04)
            case (address[7:0])
                8'h00:   return 32'h0000_FF03;
                8'h01:   return 32'h00FF_FFFF;
                8'h02:   return 32'h0000_FFFF;
                8'h03, 8'h04, 8'h05, 8'h06: return 32'hFFFF_FFFF;
                8'h07:   return 32'h0FFF_0FFF;
                8'h08:   return 32'hFFFF_3F3F;
                8'h18:   return 32'hFFFF_00F3;
                default: return 32'h0;
            endcase
        return 32'h0;
    endfunction

    function automatic logic [31:0] rw_reset(input logic [15:0] address);
        if (address == 16'h0008) return 32'h0000_0040;
        if (address == 16'h000C) return 32'h0004_87A4;
        if (address[15:8] >= 8'h01 && address[15:8] <= 8'h04)
            case (address[7:0])
                8'h00:   return 32'h0000_4000;
                8'h05:   return 32'h0000_2000;
                8'h06:   return 32'hA942_F873;
                8'h07:   return 32'h0200_0040;
                8'h08:   return 32'h2000_080A;
                8'h18:   return 32'h0000_00C1;
                default: return 32'h0;
            endcase
        return 32'h0;
    endfunction

    logic [15:0] writable [$];
    logic [31:0] model [0:1279];

    initial begin
        writable = '{16'h0002, 16'h0005, 16'h0006, 16'h0008, 16'h000C};
        for (int c = 0; c < 4; c++)
            for (int o = 0; o <= 8; o++)
                writable.push_back(car_address(c, o));
        for (int c = 0; c < 4; c++)
            writable.push_back(car_address(c, 8'h18));
        for (int c = 0; c < 4; c++)
            for (int w = 0; w < 9; w++)
                status_word[c][w] = '0;
    end

    // Acquisition words of each carrier at offsets 0x11 to 0x14, its step
    // and restart counts, and the correlator owner
    logic [31:0] acq_word [4][4];
    int          step_count [4], restart_count [4];
    logic [2:0]  owner_expected = 3'd0;

    task automatic reset_model();
        foreach (writable[i])
            model[writable[i]] = rw_reset(writable[i]);
        for (int c = 0; c < 4; c++) begin
            for (int w = 0; w < 4; w++)
                acq_word[c][w] = '0;
            step_count[c]    = 0;
            restart_count[c] = 0;
        end
    endtask

    task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
        host.write(address, data);
        if (rw_mask(address) != 32'h0)
            model[address] = data & rw_mask(address);
    endtask

    task automatic read_check(input logic [15:0] address, input logic [31:0] expected, input string what);
        logic [31:0] value;
        host.read(address, value);
        check(value === expected, $sformatf("%s: read 0x%04h = 0x%08h, expected 0x%08h",
                                            what, address, value, expected));
    endtask

    function automatic logic [31:0] status_value(input logic [31:0] word, input int w);
        case (w)
            0:       return {29'h0, word[2:0]};
            3:       return {8'h0, word[23:0]};
            8:       return 32'($signed(word[23:0]));
            default: return word;
        endcase
    endfunction

    function automatic logic [31:0] status_expected(input int c, input int w);
        return status_value(status_word[c][w], w);
    endfunction

    // Writable registers, carrier status and the read-zero gaps of every block
    task automatic check_map(input string what, input bit gaps);
        read_check(16'h0000, 32'h4759_4131, {what, " ID"});
        read_check(16'h0001, VERSION, {what, " VERSION"});
        foreach (writable[i])
            read_check(writable[i], model[writable[i]], what);
        for (int c = 0; c < 4; c++)
            for (int w = 0; w < 9; w++)
                read_check(car_address(c, w == 8 ? 8'h19 : 9 + w), status_expected(c, w), {what, " status"});
        check_acquisition(what);
        if (gaps) begin
            read_check(16'h0007, 32'h0, {what, " gap"});
            read_check(16'h000F, 32'h0, {what, " gap"});
            read_check(16'h001F, 32'h0, {what, " gap"});
            read_check(16'h0020, 32'h0, {what, " gap"});
            read_check(16'h0117, 32'h0, {what, " gap"});
            read_check(16'h0317, 32'h0, {what, " gap"});
            read_check(16'h041F, 32'h0, {what, " gap"});
            read_check(16'h0126, 32'h0, {what, " gap"});
            read_check(16'h0500, 32'h0, {what, " gap"});
            read_check(16'h0806, 32'h0, {what, " gap"});
            read_check(16'h8006, 32'h0, {what, " gap"});
            read_check(16'hFFFF, 32'h0, {what, " gap"});
        end
    endtask

    task automatic check_acquisition(input string what);
        read_check(16'h000E, 32'(owner_expected), {what, " CORR_OWNER"});
        for (int c = 0; c < 4; c++) begin
            for (int w = 0; w < 4; w++)
                read_check(car_address(c, 17 + w), acq_word[c][w], {what, " acquisition result"});
            read_check(car_address(c, 21), 32'(step_count[c]), {what, " CAR_ACQ_STEPS"});
            read_check(car_address(c, 22), 32'(restart_count[c]), {what, " CAR_RESTARTS"});
        end
    endtask

    // ---- proc side view ----------------------------------------------------
    function automatic logic [31:0] proc_word(input int c, input int o);
        case (o)
            0: return {16'h0, cfg_window[c*8 +: 8], 6'h0, cfg_skip_acquisition[c], cfg_enable[c]};
            1: return {8'h0, cfg_delay[c*24 +: 24]};
            2: return {16'h0, cfg_delay_frac[c*16 +: 16]};
            3: return cfg_rho_init[c*32 +: 32];
            4: return cfg_freq_init[c*32 +: 32];
            5: return cfg_gain_init[c*32 +: 32];
            6: return cfg_loop[c*32 +: 32];
            7: return {4'h0, cfg_n_gear[c*12 +: 12], 4'h0, cfg_n_fll[c*12 +: 12]};
            default: return {cfg_n_timeout[c*16 +: 16], 2'b0, cfg_t_exit[c*6 +: 6], 2'b0, cfg_t_enter[c*6 +: 6]};
        endcase
    endfunction

    function automatic bit proc_matches(input int c);
        for (int o = 0; o <= 8; o++)
            if (proc_word(c, o) !== model[car_address(c, o)])
                return 1'b0;
        return cfg_rate[c*32 +: 32] === model[car_address(c, 8'h18)];
    endfunction

    task automatic wait_proc(input string what);
        bit ok;
        ok = 1'b0;
        for (int t = 0; t < 400 && !ok; t++) begin
            @(posedge clk_proc);
            ok = proc_matches(0) && proc_matches(1) && proc_matches(2) && proc_matches(3)
                 && reacq_rate === model[16'h000C];
        end
        check(ok, {what, ": proc configuration matches the registers"});
    endtask

    // Every update must follow a sample tick and carry the next sample index
    int updates [4], restarts [4], stamp_errors = 0, global_updates = 0;
    logic        tick_last;
    logic [31:0] index_last;

    initial
        for (int c = 0; c < 4; c++) begin
            updates[c]  = 0;
            restarts[c] = 0;
        end

    always @(posedge clk_proc) begin
        for (int c = 0; c < 4; c++) begin
            if (cfg_update[c]) begin
                updates[c]++;
                if (!tick_last || cfg_stamp[c*32 +: 32] !== index_last + 1) stamp_errors++;
            end
            if (cfg_restart[c]) restarts[c]++;
        end
        if (global_update) begin
            global_updates++;
            if (!tick_last || global_stamp !== index_last + 1) stamp_errors++;
        end
        if (idx_clock_update && (!tick_last || idx_clock_stamp !== index_last + 1)) stamp_errors++;
        tick_last  <= sample_tick;
        index_last <= sample_index;
    end

    // ---- write to update latency -------------------------------------------
    int      latency_min = 1 << 30, latency_max = 0;
    bit      latency_open [4];
    realtime latency_start [4];

    always @(posedge clk_mem)
        if (dut.write_valid === 1'b1 && dut.write_address[15:8] >= 8'h01 && dut.write_address[15:8] <= 8'h04
            && dut.write_address[7:0] <= 8'h08) begin
            latency_open[dut.write_address[9:8] - 2'd1]  = 1'b1;
            latency_start[dut.write_address[9:8] - 2'd1] = $realtime;
        end

    always @(posedge clk_proc)
        for (int c = 0; c < 4; c++)
            if (cfg_update[c] && latency_open[c]) begin
                latency_open[c] = 1'b0;
                latency_min = $min(latency_min, $rtoi(($realtime - latency_start[c]) / 12.5));
                latency_max = $max(latency_max, $rtoi(($realtime - latency_start[c]) / 12.5));
            end

    // ---- MISO released whenever the select is high -------------------------
    int miso_errors = 0;

    // Sampled just after the edge, because the host model moves the select
    // on its own timing and may meet a clock edge in the same time step.
    always @(posedge clk_mem) begin
        #0.01;
        if (spi_cs_n === 1'b1 && spi_miso !== 1'bz) begin
            if (miso_errors < 4) $display("MISO driven at %0t", $realtime);
            miso_errors++;
        end
    end

    always @(posedge spi_cs_n) begin
        #0.01;
        if (spi_miso !== 1'bz) miso_errors++;
    end

    // ---- stimulus processes ------------------------------------------------
    int tick_phase = 0;
    bit ticks_on = 1'b1;

    // Stopping the slots stands for a processing domain that has not yet
    // seen its first sample
    always @(posedge clk_proc) begin
        tick_phase  <= (tick_phase + 1) % 4;
        sample_tick <= tick_phase == 3 && ticks_on;
        if (tick_phase == 3 && ticks_on) sample_index <= sample_index + 1;
    end

    // Status bus cleared by a proc reset, as the carriers clear theirs
    bit bus_resets = 1'b0;

    always @(posedge clk_proc)
        if (rst_proc && bus_resets)
            for (int c = 0; c < 4; c++)
                for (int w = 0; w < 9; w++)
                    status_word[c][w] <= '0;

    // New words and their strobe in one proc cycle, as a carrier sends them
    task automatic publish(input logic [3:0] carriers);
        @(posedge clk_proc);
        for (int c = 0; c < 4; c++)
            if (carriers[c]) begin
                for (int w = 0; w < 9; w++) status_word[c][w] <= $urandom;
                manual_valid[c] <= 1'b1;
            end
        @(posedge clk_proc);
        manual_valid <= '0;
    endtask

    logic [31:0] block [8], block_before [8];

    task automatic read_block(input int c);
        logic [31:0] value;
        for (int w = 0; w < 8; w++) begin
            host.read(car_address(c, 9 + w), value);
            block[w] = value;
        end
    endtask

    function automatic bit block_current(input int c);
        for (int w = 0; w < 8; w++)
            if (block[w] !== status_expected(c, w))
                return 1'b0;
        return 1'b1;
    endfunction

    function automatic bit block_zero();
        for (int w = 0; w < 8; w++)
            if (block[w] !== 32'h0)
                return 1'b0;
        return 1'b1;
    endfunction

    function automatic bit block_unchanged();
        for (int w = 0; w < 8; w++)
            if (block[w] !== block_before[w])
                return 1'b0;
        return 1'b1;
    endfunction

    // ---- earliest copy of a status word after its strobe -------------------
    // Timed from the proc edge that takes the strobe into the toggle, one
    // cycle after the bus changed
    realtime changed_at [4];
    realtime capture_gap = 1.0e9;

    always @(posedge clk_proc)
        for (int c = 0; c < 4; c++)
            if ((manual_valid[c] | beat_valid[c]) === 1'b1 && !rst_proc)
                changed_at[c] = $realtime;

    // The first word is registered on the edge after the copy starts
    logic copying_last = 1'b0;

    always @(posedge clk_mem) begin
        if (dut.status_copying === 1'b1 && !copying_last && changed_at[dut.status_carrier] > 0.0)
            capture_gap = $min(capture_gap, $realtime - changed_at[dut.status_carrier]);
        copying_last <= dut.status_copying === 1'b1;
    end

    // ---- configuration sets as taken in proc -------------------------------
    // Words 3 to 6 of carrier 1 folded into one signature per set
    function automatic logic [31:0] fold(input logic [31:0] w3, w4, w5, w6);
        return w3 ^ {w4[15:0], w4[31:16]} ^ {w5[7:0], w5[31:8]} ^ {w6[23:0], w6[31:24]};
    endfunction

    logic [31:0] taken [$];

    always @(posedge clk_proc)
        if (cfg_update[1] === 1'b1)
            taken.push_back(fold(proc_word(1, 3), proc_word(1, 4), proc_word(1, 5), proc_word(1, 6)));

    initial forever begin
        repeat (300) @(posedge clk_proc);
        beat_valid <= heartbeat_on;
        @(posedge clk_proc);
        beat_valid <= '0;
    end

    task automatic send_status(input int c);
        @(posedge clk_proc);
        manual_valid[c] <= 1'b1;
        @(posedge clk_proc);
        manual_valid[c] <= 1'b0;
    endtask

    task automatic idx_record(input bit invalid);
        @(posedge clk_idx);
        idx_record_stored  <= 1'b1;
        idx_record_invalid <= invalid;
        @(posedge clk_idx);
        idx_record_stored  <= 1'b0;
        idx_record_invalid <= 1'b0;
        repeat (20) @(posedge clk_idx);
    endtask

    task automatic pulse_prefetch();
        @(posedge clk_mem);
        prefetch_pulse <= 1'b1;
        @(posedge clk_mem);
        prefetch_pulse <= 1'b0;
    endtask

    // One finished correlator step on the shared result bus
    task automatic send_result(input int c, input bit detected, input logic [12:0] peak,
                               input logic [22:0] total, input logic [9:0] lag, input logic [22:0] offset);
        @(posedge clk_proc);
        corr_result_valid    <= 1'b1;
        corr_result_carrier  <= 2'(c);
        corr_result_detected <= detected;
        corr_result_peak     <= peak;
        corr_result_total    <= total;
        corr_result_lag      <= lag;
        corr_result_offset   <= offset;
        @(posedge clk_proc);
        corr_result_valid    <= 1'b0;
        corr_result_carrier  <= $urandom;
        corr_result_detected <= $urandom;
        corr_result_peak     <= $urandom;
        corr_result_total    <= $urandom;
        corr_result_lag      <= $urandom;
        corr_result_offset   <= $urandom;
        acq_word[c][0] = {detected, 18'h0, peak};
        acq_word[c][1] = {9'h0, total};
        acq_word[c][2] = {{22{lag[9]}}, lag};
        acq_word[c][3] = {{9{offset[22]}}, offset};
        step_count[c]++;
        #1us;
    endtask

    task automatic send_restart(input int c);
        @(posedge clk_proc);
        carrier_restart[c] <= 1'b1;
        @(posedge clk_proc);
        carrier_restart[c] <= 1'b0;
        restart_count[c]++;
    endtask

    task automatic reset_mem(input int cycles);
        @(posedge clk_mem);
        rst_mem <= 1'b1;
        repeat (cycles) @(posedge clk_mem);
        rst_mem <= 1'b0;
    endtask

    task automatic reset_proc(input int cycles);
        @(posedge clk_proc);
        rst_proc <= 1'b1;
        repeat (cycles) @(posedge clk_proc);
        rst_proc <= 1'b0;
    endtask

    task automatic reset_idx(input int cycles);
        @(posedge clk_idx);
        rst_idx <= 1'b1;
        repeat (cycles) @(posedge clk_idx);
        rst_idx <= 1'b0;
    endtask

    task automatic wait_fe_good(input string what);
        fork : wait_good
            wait (fe_clock_good === 1'b1);
            #400us;
        join_any
        disable wait_good;
        check(fe_clock_good === 1'b1, {what, ": front-end clock confirmed"});
    endtask

    function automatic logic [31:0] fault_bit(input int b);
        return 32'h1 << b;
    endfunction

    // ---- counter read against its increment --------------------------------
    // The mem cycles of the last read address and of each counter's last
    // event, sampled alike, so their order is the design's own.
    longint mem_cycle = 0, read_cycle = -1, select_cycle = -1;
    longint event_cycle [11];
    longint begin_cycle [4], commit_cycle [4];

    always @(posedge clk_mem) begin
        mem_cycle++;
        if (dut.read_valid === 1'b1)
            read_cycle = mem_cycle;
        for (int k = 0; k < 11; k++)
            if (dut.regs.events[k] === 1'b1)
                event_cycle[k] = mem_cycle;
        if (dut.status_begin === 1'b1)
            begin_cycle[dut.status_carrier] = mem_cycle;
        if (dut.status_commit === 1'b1)
            commit_cycle[dut.status_carrier] = mem_cycle;
    end

    always @(negedge spi_cs_n)
        select_cycle = mem_cycle;

    // A counter read is started, and one event of the counter is sent at a
    // random delay after the select falls, with the select itself at a
    // random phase to the clocks, whose edges repeat every 50 ns. Each read
    // must hold the event exactly when the event came at or before the
    // cycle in which the address completed, and the sweep must meet that
    // cycle itself.
    task automatic collide_sweep(input bit restarts, input int c, input string what);
        logic [15:0] address;
        logic [31:0] earlier_value, later_value;
        int          counter, hits, wrong, lead, spread;
        address = car_address(c, restarts ? 22 : 21);
        counter = restarts ? 7 + c : 3 + c;
        hits    = 0;
        wrong   = 0;
        lead    = 0;
        spread  = 0;
        for (int d = -1; d < 60; d++) begin
            longint started, sent;
            host.read(address, earlier_value);
            #(real'($urandom_range(0, 99)) * 0.5);
            fork
                host.read(address, later_value);
                begin
                    wait (spi_cs_n === 1'b0);
                    started = select_cycle;
                    if (d >= 0) begin
                        repeat (lead) @(posedge clk_mem);
                        #(real'($urandom_range(0, 59)) * 3.0);
                    end
                    sent = mem_cycle;
                    if (restarts)
                        send_restart(c);
                    else
                        send_result(c, 1'b1, 13'(d), 23'(d), 10'(d), 23'(d));
                end
            join
            #2us;
            if (d < 0) begin
                // first pass measures the delays that centre the sweep
                lead   = int'(read_cycle - started) - int'(event_cycle[counter] - sent) - 9;
                spread = lead;
                continue;
            end
            if (event_cycle[counter] == read_cycle)
                hits++;
            if (later_value !== earlier_value + 32'(event_cycle[counter] <= read_cycle)) begin
                wrong++;
                $display("%s: event %0d cycles later_value the address, read %0d later_value %0d", what,
                         event_cycle[counter] - read_cycle, later_value, earlier_value);
            end
        end
        check(wrong == 0 && hits > 0, $sformatf("%s: read in the cycle of an increment, %0d of 60 reads wrong, %0d in that cycle (lead %0d)",
                                                what, wrong, hits, spread));
    endtask

    // ---- CAR_STATUS read again across a copy -------------------------------
    // Carrier c's block stays open from the first read of its CAR_STATUS,
    // and only the other carriers' status words are read besides, while
    // their heartbeat runs. Each step commits one copy under the open block
    // and then reads CAR_STATUS again, its address completing at a point
    // swept one cycle per step across the carrier's next copy. The read
    // must return the latest copy committed up to the cycle in which its
    // address completed. Word 0 of each copy carries its number in bits 2:0,
    // and the words of every copy are kept to check the last block.
    logic [31:0] copy_words [8][9];

    task automatic publish_copy(input int c, input logic [2:0] number);
        for (int w = 0; w < 9; w++)
            copy_words[number][w] = (w == 0) ? 32'(number) : $urandom;
        @(posedge clk_proc);
        for (int w = 0; w < 9; w++)
            status_word[c][w] <= copy_words[number][w];
        manual_valid[c] <= 1'b1;
        @(posedge clk_proc);
        manual_valid[c] <= 1'b0;
    endtask

    task automatic reread_sweep(input int c);
        logic [31:0] value;
        logic [2:0]  returned, complete, next, expected;
        logic [3:0]  beats;
        longint      started, sent;
        int          lead, hits, wrong;
        beats        = heartbeat_on;
        heartbeat_on = 4'hF & ~(4'b0001 << c);
        hits         = 0;
        wrong        = 0;
        lead         = 0;
        publish_copy(c, 3'd7);
        #2us;
        host.read(car_address(c, 9), value);
        returned = value[2:0];

        for (int d = -1; d < 48; d++) begin
            complete = 3'(2 * d + 2);
            next     = complete + 3'd1;
            publish_copy(c, complete);
            #2us;
            host.read(car_address((c + 1) % 4, 9 + (d + 8) % 8), value);
            #(real'($urandom_range(0, 99)) * 0.1);
            fork
                host.read(car_address(c, 9), value);
                begin
                    wait (spi_cs_n === 1'b0);
                    #0.01;
                    started = select_cycle;
                    if (d >= 0)
                        repeat (lead + d) @(posedge clk_mem);
                    sent = mem_cycle;
                    publish_copy(c, next);
                end
            join
            #2us;

            // first pass measures the delays, so the sweep starts 40 cycles
            // ahead of the copy and ends 7 cycles after its start
            if (d < 0)
                lead = int'(read_cycle - started) - int'(begin_cycle[c] - sent) - 40;
            expected = (commit_cycle[c] >= sent && commit_cycle[c] <= read_cycle) ? next : complete;
            if (begin_cycle[c] >= sent && begin_cycle[c] < read_cycle && commit_cycle[c] > read_cycle)
                hits++;
            if (value[2:0] !== expected || value[31:4] !== 28'h0) begin
                wrong++;
                $display("CAR_STATUS read again: address %0d cycles after the copy began, copy %0d read, %0d expected (block held %0d)",
                         read_cycle - begin_cycle[c], value[2:0], expected, returned);
            end
            returned = value[2:0];
        end
        $display("CAR_STATUS read again: %0d of 49 reads while a copy was in progress", hits);
        check(wrong == 0 && hits >= 10,
              $sformatf("CAR_STATUS read again: %0d of 49 reads wrong, %0d during a copy", wrong, hits));

        // the rest of the block comes from the copy the last read returned,
        // CAR_RATE_EST first because CAR_PRES ends the block
        publish_copy(c, returned + 3'd1);
        #2us;
        for (int w = 8; w >= 1; w = (w == 8) ? 1 : (w == 7 ? 0 : w + 1)) begin
            host.read(car_address(c, w == 8 ? 8'h19 : 9 + w), value);
            check(value === status_value(copy_words[returned][w], w),
                  $sformatf("CAR_STATUS read again: block word %0d from the copy returned, 0x%08h against 0x%08h", w, value, status_value(copy_words[returned][w], w)));
        end
        read_check(car_address(c, 10), status_value(copy_words[returned + 3'd1][1], 1),
                   "CAR_STATUS read again: latest copy once CAR_PRES is read");
        heartbeat_on = beats;
        #2us;
    endtask

    // ---- test sequence -----------------------------------------------------
    logic [31:0] value, scratch;
    logic [63:0] incoming;
    int          earlier [4];
    int          records, errors, misses;
    realtime     lost_at, good_at, written_at;
    int          transfer_cycles;

    initial begin
        $timeformat(-9, 1, " ns", 0);

        // power-up reset
        repeat (20) @(posedge clk_mem);
        rst_mem <= 1'b0;
        repeat (3) @(posedge clk_proc);
        rst_proc <= 1'b0;
        repeat (3) @(posedge clk_idx);
        rst_idx <= 1'b0;
        #3us;
        reset_model();

        // ---- reset values and map --------------------------------------------
        check_map("power-up", 1'b1);
        wait_proc("power-up");
        check(idx_late === 16'h40, "power-up: IDX_LATE reaches the idx domain");
        read_check(16'h0004, 32'h0, "power-up FAULT");
        read_check(16'h000D, 32'h0, "power-up OUTAGE");
        check(irq_n === 1'b1, "power-up: irq_n high");

        // ---- every writable register -----------------------------------------
        foreach (writable[i])
            if (writable[i] != 16'h0002)
                reg_write(writable[i], $urandom);
        for (int c = 0; c < 4; c++)
            reg_write(car_address(c, 0), $urandom & 32'hFFFF_FFFE);
        reg_write(16'h0005, 32'h0);

        // read-only and unmapped writes change nothing
        host.write(16'h0000, 32'h1234_5678);
        host.write(16'h0001, 32'h1234_5678);
        host.write(16'h0009, 32'hFFFF_FFFF);
        host.write(16'h000D, 32'hFFFF_FFFF);
        host.write(16'h010A, 32'hFFFF_FFFF);
        host.write(16'h0410, 32'hFFFF_FFFF);
        host.write(16'h0007, 32'hFFFF_FFFF);
        host.write(16'h0126, 32'hFFFF_FFFF);
        host.write(16'h8006, 32'hFFFF_FFFF);
        host.write(16'h0506, 32'hFFFF_FFFF);
        host.write(16'h0111, 32'hFFFF_FFFF);
        check_map("after writes", 1'b1);
        wait_proc("after writes");
        check(idx_late === model[16'h0008][15:0], "after writes: IDX_LATE reaches the idx domain");

        // one carrier's write updates only that carrier
        for (int c = 0; c < 4; c++) earlier[c] = updates[c];
        fork
            reg_write(car_address(2, 1), 32'h0012_3456);
            begin
                wait (dut.write_valid === 1'b1);
                written_at = $realtime;
                wait (cfg_update[2] === 1'b1);
                transfer_cycles = $rtoi(($realtime - written_at) / 12.5);
            end
        join
        #2us;
        $display("configuration transfer: %0d proc cycles from the write to cfg_update", transfer_cycles);
        check(transfer_cycles <= TRANSFER_LIMIT,
              $sformatf("configuration transfer %0d proc cycles, limit %0d", transfer_cycles, TRANSFER_LIMIT));
        check(updates[2] == earlier[2] + 1 && updates[0] == earlier[0] && updates[1] == earlier[1]
              && updates[3] == earlier[3], "carrier write updates its own carrier once");
        wait_proc("single carrier write");

        // ---- status crossing ---------------------------------------------------
        for (int c = 0; c < 4; c++) begin
            for (int w = 0; w < 9; w++) status_word[c][w] = $urandom;
            status_word[c][0][1:0] = 2'd1;
            send_status(c);
        end
        #1us;
        for (int c = 0; c < 4; c++)
            for (int w = 0; w < 9; w++)
                read_check(car_address(c, w == 8 ? 8'h19 : 9 + w), status_expected(c, w), "status crossing");
        heartbeat_on = 4'hF;

        // ---- malformed transfers -----------------------------------------------
        reg_write(16'h0006, 32'h5A5A_0001);
        host.bad_command(8'h05, 16'h0006, 32'hDEAD_BEEF, incoming);
        check(incoming == 64'h0, "bad command: MISO stays low");
        host.bad_command(8'h82, 16'h0006, 32'hDEAD_BEEF, incoming);
        host.bad_command(8'h00, 16'h0006, 32'hDEAD_BEEF, incoming);
        read_check(16'h0006, 32'h5A5A_0001, "bad command ignored");
        host.cut_short(8'h02, 16'h0006, 32'hDEAD_BEEF, 8);
        host.cut_short(8'h02, 16'h0006, 32'hDEAD_BEEF, 24);
        host.cut_short(8'h02, 16'h0006, 32'hDEAD_BEEF, 40);
        host.cut_short(8'h02, 16'h0006, 32'hDEAD_BEEF, 55);
        host.cut_short(8'h03, 16'h0006, 32'hDEAD_BEEF, 30);
        host.cut_short(8'h03, 16'h0006, 32'hDEAD_BEEF, 45);
        read_check(16'h0006, 32'h5A5A_0001, "cut-short writes ignored");
        host.write_long(16'h0006, 32'h0BAD_F00D, 9);
        read_check(16'h0006, 32'h0BAD_F00D, "extra clocks after a write");
        model[16'h0006] = 32'h0BAD_F00D;

        // ---- clock rates -------------------------------------------------------
        host.set_rate(1.0);
        read_check(16'h0000, 32'h4759_4131, "1 MHz read");
        reg_write(16'h0006, 32'h1357_9BDF);
        read_check(16'h0006, 32'h1357_9BDF, "1 MHz write");
        host.set_rate(3.7);
        read_check(16'h0102, model[16'h0102], "3.7 MHz read");
        host.set_rate(10.0);

        // ---- faults, counters and interrupt ------------------------------------
        wait_fe_good("faults");
        reg_write(16'h0004, 32'h0000_003F);
        read_check(16'h0003, 32'h0000_0037, "STATUS all up");
        host.read(16'h0009, value); records = value;
        host.read(16'h000A, value); errors = value;
        host.read(16'h000B, value); misses = value;
        idx_record(1'b0); idx_record(1'b1); idx_record(1'b0); idx_record(1'b1); idx_record(1'b0);
        pulse_prefetch(); pulse_prefetch(); pulse_prefetch();
        @(posedge clk_proc) sample_fifo_error <= 1'b1;
        repeat (3) @(posedge clk_proc);
        sample_fifo_error <= 1'b0;
        #1us;
        read_check(16'h0009, 32'(records + 5), "IDX_RECORDS");
        read_check(16'h000A, 32'(errors + 2), "IDX_ERRORS");
        read_check(16'h000B, 32'(misses + 3), "PREFETCH_MISS");
        read_check(16'h0004, 32'h0000_001C, "FAULT invalid, prefetch, FIFO");
        check(irq_n === 1'b1, "irq_n high while masked");
        reg_write(16'h0005, 32'h0000_0008);
        #100ns;
        check(irq_n === 1'b0, "irq_n low on a masked-in fault");
        reg_write(16'h0004, 32'h0000_0008);
        #100ns;
        check(irq_n === 1'b1, "irq_n high after write-1-to-clear");
        read_check(16'h0004, 32'h0000_0014, "FAULT after clearing bit 3");

        collide = 1'b1;
        reg_write(16'h0004, 32'h0000_0008);
        collide = 1'b0;
        read_check(16'h0004, 32'h0000_001C, "hardware set wins over clear in one cycle");
        read_check(16'h000B, 32'(misses + 4), "PREFETCH_MISS counts the colliding miss");
        check(irq_n === 1'b0, "irq_n low after the colliding set");
        reg_write(16'h0004, 32'h0000_003F);
        read_check(16'h0004, 32'h0, "FAULT cleared");
        reg_write(16'h0005, 32'h0000_003F);

        // holdover while the clock is good counts as a front-end loss
        for (int c = 0; c < 4; c++) status_word[c][0][1:0] = 2'd3;
        holdover_active = 1'b1;
        #1us;
        read_check(16'h0003, 32'h0000_003F, "STATUS holdover");
        holdover_active = 1'b0;
        #1us;
        read_check(16'h0004, fault_bit(1), "FAULT front-end loss from holdover");
        #10us;
        reg_write(16'h0004, 32'h0000_003F);
        read_check(16'h0004, 32'h0, "front-end fault clears after every carrier cancels");

        // ---- index clock loss --------------------------------------------------
        for (int c = 0; c < 4; c++) begin
            reg_write(car_address(c, 0), c == 0 ? 32'h0000_4001 : 32'h0000_4000);
            status_word[c][0][1:0] = 2'd0;
        end
        resets_before = idx_resets;
        idx_running = 1'b0;
        #400ns;
        check(idx_clock_good === 1'b0, "idx clock loss seen within 400 ns");
        check(hold_idx_reset === 1'b1, "stopped idx clock holds the idx domain in reset");
        #200ns;
        check(idx_clock_lost === 1'b1, "idx clock loss reaches proc");
        read_check(16'h0003, 32'h0000_0027, "STATUS index bus down");
        read_check(16'h0004, fault_bit(0), "FAULT index-bus loss");
        check(irq_n === 1'b0, "irq_n low on index-bus loss");
        idx_running = 1'b1;
        #1us;
        check(idx_clock_good === 1'b1 && idx_clock_lost === 1'b0, "idx clock return");
        check(hold_idx_reset === 1'b0 && idx_reset_made === 1'b0 && idx_resets == resets_before + 1,
              "idx reset made at the return and ended");
        reg_write(16'h0004, fault_bit(0));
        read_check(16'h0004, fault_bit(0), "index-bus fault held until carrier 0 cancels");
        status_word[0][0][1:0] = 2'd3;
        #10us;
        reg_write(16'h0004, fault_bit(0));
        read_check(16'h0004, 32'h0, "index-bus fault clears after reacquisition");

        // ---- idx clock stops and the idx reset ---------------------------------
        // The shortest stop that the monitor sees, shorter than the 16 idx
        // cycles for which the reset is held after its request falls
        resets_before = idx_resets;
        rises_before  = hold_rises;
        stopped_for   = $realtime;
        idx_running   = 1'b0;
        for (int t = 0; t < 400 && hold_idx_reset !== 1'b1; t++) @(posedge clk_mem);
        idx_running   = 1'b1;
        stopped_for   = $realtime - stopped_for;
        $display("idx_clk stop of %0.1f ns seen as a loss", stopped_for);
        #1us;
        check(stopped_for < 200.0 && idx_resets == resets_before + 1 && hold_rises == rises_before + 1
              && hold_idx_reset === 1'b0 && idx_reset_made === 1'b0,
              $sformatf("stop of %0.1f ns: %0d idx resets, hold %b, reset %b", stopped_for,
                        idx_resets - resets_before, hold_idx_reset, idx_reset_made));

        // A stop too short for the monitor makes no reset
        idx_stop(400ns, "stop of 400 ns");
        resets_before = idx_resets;
        idx_running = 1'b0;
        #100ns;
        idx_running = 1'b1;
        #1us;
        check(idx_resets == resets_before && hold_idx_reset === 1'b0, "stop of 100 ns unseen");

        // A second stop while the reset of the first is still held, and a
        // third once it has ended
        resets_before = idx_resets;
        idx_running = 1'b0;
        #400ns;
        idx_running = 1'b1;
        for (int t = 0; t < 400 && idx_reset_made !== 1'b1; t++) @(posedge clk_mem);
        #50ns;
        idx_running = 1'b0;
        #400ns;
        idx_running = 1'b1;
        #1us;
        check(idx_resets == resets_before + 1 && hold_idx_reset === 1'b0 && idx_reset_made === 1'b0,
              $sformatf("second stop inside the reset: %0d idx resets, hold %b, reset %b",
                        idx_resets - resets_before, hold_idx_reset, idx_reset_made));
        idx_stop(2us, "third stop after the reset ended");

        #10us;
        reg_write(16'h0004, fault_bit(0));
        read_check(16'h0004, 32'h0, "index-bus fault clears after the stops");

        // ---- front-end clock loss and outage -----------------------------------
        rx_running = 1'b0;
        wait (fe_clock_good === 1'b0);
        lost_at = $realtime;
        #50us;
        read_check(16'h0003, 32'h0000_0036, "STATUS front-end clock lost");
        read_check(16'h0004, fault_bit(1), "FAULT front-end loss");
        rx_running = 1'b1;
        wait_fe_good("after outage");
        good_at = $realtime;
        #1us;
        value = $rtoi((good_at - lost_at) / 10.0 / 1024.0);
        host.read(16'h000D, scratch);
        check(scratch >= value - 1 && scratch <= value + 1,
              $sformatf("OUTAGE %0d against %0d measured", scratch, value));
        check(outage === scratch, "OUTAGE reaches proc");
        rx_half = 1000.0 / 240.0 / 1.01;
        #100us;
        check(fe_clock_good === 1'b0, "1% fast front-end clock rejected");
        rx_half = 1000.0 / 240.0 / 1.0005;
        wait_fe_good("500 ppm fast front-end clock");
        rx_half = 1000.0 / 240.0;
        reg_write(16'h0004, 32'h0000_003F);

        // ---- watchdog ----------------------------------------------------------
        wait_fe_good("watchdog");
        for (int c = 0; c < 4; c++) earlier[c] = restarts[c];
        reg_write(car_address(1, 0), 32'h0000_4001);
        reg_write(16'h0004, 32'h0000_003F);
        #30us;
        check(restarts[1] == earlier[1], "no restart while the heartbeat runs");
        heartbeat_on[1] = 1'b0;
        #30us;
        check(restarts[1] > earlier[1], "restart after the heartbeat stops");
        check(restarts[0] == earlier[0] && restarts[2] == earlier[2] && restarts[3] == earlier[3],
              "restart only on the stalled carrier");
        read_check(16'h0004, fault_bit(5), "FAULT watchdog");
        heartbeat_on[1] = 1'b1;
        #10us;
        reg_write(16'h0004, 32'h0000_003F);

        earlier[1] = restarts[1];
        fork
            reg_write(car_address(1, 0), 32'h0000_5003);
            repeat (700) @(negedge clk_mem)
                force dut.watchdog_expired = {2'b00, dut.write_valid, 1'b0};
        join
        release dut.watchdog_expired;
        #2us;
        check(restarts[1] == earlier[1] + 1, "expiry colliding with a host write still restarts");
        read_check(car_address(1, 0), 32'h0000_5003, "host value kept over a colliding expiry");
        wait_proc("after colliding expiry");
        read_check(16'h0004, fault_bit(5), "FAULT watchdog from the colliding expiry");
        reg_write(16'h0004, 32'h0000_003F);

        // ---- acquisition results, restarts and correlator owner ---------------
        for (int c = 0; c < 4; c++)
            send_result(c, c[0], 13'($urandom), 23'($urandom), 10'($urandom), 23'($urandom));
        send_result(2, 1'b1, 13'h1FFF, 23'h7F_FFFF, 10'h200, 23'h40_0000);
        send_result(3, 1'b0, 13'h0001, 23'h00_0400, 10'h1FF, 23'h3F_FC00);
        #2us;
        check_acquisition("correlator results");
        send_result(1, 1'b1, 13'h0ABC, 23'h12_3456, 10'h3FE, 23'h7F_FC00);
        #2us;
        check_acquisition("result of one carrier");

        for (int c = 0; c < 4; c++) begin
            send_restart(c);
            #1us;
        end
        send_restart(2);
        #2us;
        check_acquisition("restart counts");

        corr_held  = 1'b1;
        corr_owner = 2'd2;
        owner_expected = 3'b110;
        #1us;
        read_check(16'h000E, 32'h6, "CORR_OWNER held by carrier 2");
        corr_owner = 2'd3;
        owner_expected = 3'b111;
        #1us;
        read_check(16'h000E, 32'h7, "CORR_OWNER held by carrier 3");
        corr_held = 1'b0;
        owner_expected = 3'b011;
        #1us;
        read_check(16'h000E, 32'h3, "CORR_OWNER released by carrier 3");

        // recovering: carrier 1 is enabled, carrier 0 is not
        heartbeat_on = 4'h0;
        #5us;
        scratch = model[car_address(0, 0)];
        reg_write(car_address(0, 0), scratch & 32'hFFFF_FFFE);
        status_word[1][0] = 32'h0000_0003;
        send_status(1);
        #1us;
        status_word[1][0] = 32'h0000_0002;
        send_status(1);
        #1us;
        read_check(car_address(1, 9), 32'h0000_0002, "CAR_STATUS before a restart");
        send_restart(1);
        send_restart(0);
        #1us;
        read_check(car_address(1, 9), 32'h0000_000A, "CAR_STATUS recovering after a restart");
        read_check(car_address(0, 9), status_expected(0, 0), "disabled carrier never recovering");
        send_status(1);
        #1us;
        read_check(car_address(1, 9), 32'h0000_000A, "recovering until a copy in cancel mode");
        status_word[1][0] = 32'h0000_0003;
        send_status(1);
        #1us;
        read_check(car_address(1, 9), 32'h0000_0003, "recovery ends with a copy in cancel mode");
        send_restart(1);
        #1us;
        read_check(car_address(1, 9), 32'h0000_000B, "recovering again after the next restart");
        reg_write(car_address(1, 0), 32'h0000_5002);
        #1us;
        read_check(car_address(1, 9), 32'h0000_0003, "recovery ends when the carrier is disabled");
        reg_write(car_address(1, 0), 32'h0000_5003);
        #1us;
        read_check(car_address(1, 9), 32'h0000_0003, "enabled again, not recovering");
        reg_write(car_address(0, 0), scratch);

        // loss of the front-end clock: recovering from the loss to cancel mode
        status_word[1][0] = 32'h0000_0003;
        rx_running = 1'b0;
        #2us;
        read_check(car_address(1, 9), 32'h0000_000B, "recovering in a front-end loss");
        rx_running = 1'b1;
        wait_fe_good("recovery from a front-end loss");
        read_check(car_address(1, 9), 32'h0000_000B, "recovering after the loss until cancel");
        send_status(1);
        #1us;
        read_check(car_address(1, 9), 32'h0000_0003, "front-end recovery ends in cancel mode");
        reg_write(16'h0004, 32'h0000_003F);
        heartbeat_on = 4'hF;
        check_acquisition("after the recovery cases");

        collide_sweep(1'b0, 2, "CAR_ACQ_STEPS of carrier 2");
        collide_sweep(1'b1, 1, "CAR_RESTARTS of carrier 1");
        collide_sweep(1'b1, 3, "CAR_RESTARTS of carrier 3");
        check_acquisition("after the counter sweeps");

        // proc reset keeps the mem-side results and counts
        reset_proc(6);
        #2us;
        check_acquisition("after a proc reset");

        // ---- mem reset in mid-transfer -----------------------------------------
        for (int c = 0; c < 4; c++) earlier[c] = updates[c];
        rises_before = hold_rises;
        fork
            host.write(16'h0006, 32'hCAFE_0001);
            begin
                #2us;
                reset_mem(4);
            end
        join
        reset_model();
        #2us;
        check_map("after mem reset", 1'b0);
        wait_proc("after mem reset");
        check(updates[0] > earlier[0] && updates[1] > earlier[1] && updates[2] > earlier[2]
              && updates[3] > earlier[3], "mem reset resends every carrier");
        check(idx_late === 16'h40, "mem reset resends IDX_LATE");
        check(hold_rises == rises_before && idx_clock_good === 1'b1, "mem reset alone holds no idx reset");

        // idx_clk stopped through a mem reset is seen once the reset ends
        resets_before = idx_resets;
        idx_running = 1'b0;
        #100ns;
        reset_mem(4);
        #400ns;
        check(hold_idx_reset === 1'b1 && idx_clock_good === 1'b0, "idx clock stopped through a mem reset seen after it");
        idx_running = 1'b1;
        #1us;
        check(idx_resets == resets_before + 1 && hold_idx_reset === 1'b0 && idx_reset_made === 1'b0,
              "idx reset after a stop through a mem reset ended");
        wait_proc("after a mem reset with idx_clk stopped");

        // access in the first cycle after a mem reset
        @(posedge clk_mem) rst_mem <= 1'b1;
        repeat (4) @(posedge clk_mem);
        rst_mem <= 1'b0;
        #1;
        read_check(16'h0000, 32'h4759_4131, "read in the first cycle after mem reset");
        @(posedge clk_mem) rst_mem <= 1'b1;
        repeat (4) @(posedge clk_mem);
        rst_mem <= 1'b0;
        #1;
        reg_write(16'h0006, 32'h7777_0002);
        read_check(16'h0006, 32'h7777_0002, "write in the first cycle after mem reset");

        // a select already low when reset ends is not a transfer
        fork
            host.write(16'h0006, 32'h0000_DEAD);
            begin
                #1us;
                reset_mem(4);
            end
        join
        read_check(16'h0006, 32'h0, "transfer cut by mem reset ignored");
        model[16'h0006] = 32'h0;

        // ---- proc reset in mid-transfer ----------------------------------------
        wait_fe_good("proc reset");
        for (int c = 0; c < 4; c++)
            reg_write(car_address(c, 1), $urandom);
        fork
            reg_write(car_address(2, 3), 32'h1111_2222);
            begin
                wait (dut.write_valid === 1'b1);
                repeat (3) @(posedge clk_proc);
                reset_proc(6);
                check(cfg_enable === 4'h0 && cfg_window === {4{8'd64}} && cfg_delay === '0,
                      "proc reset returns the proc copy to reset values");
            end
        join
        wait_proc("after proc reset");

        // status in the first cycle after a proc reset
        heartbeat_on = 4'h0;
        #10us;
        status_word[3][1] = 32'hBEEF_0003;
        @(posedge clk_proc) rst_proc <= 1'b1;
        repeat (6) @(posedge clk_proc);
        rst_proc        <= 1'b0;
        manual_valid[3] <= 1'b1;
        @(posedge clk_proc) manual_valid[3] <= 1'b0;
        #1us;
        read_check(car_address(3, 10), 32'hBEEF_0003, "status in the first cycle after proc reset");
        wait_proc("proc reset with idle crossings");
        heartbeat_on = 4'hF;

        // ---- idx reset ---------------------------------------------------------
        reg_write(16'h0008, 32'h0000_0077);
        #1us;
        check(idx_late === 16'h77, "IDX_LATE written");
        host.read(16'h0009, value);
        records = value;
        @(posedge clk_idx) rst_idx <= 1'b1;
        repeat (2) @(posedge clk_idx);
        check(idx_late === 16'h40, "idx reset returns IDX_LATE to its reset value");
        repeat (6) @(posedge clk_idx);
        rst_idx            <= 1'b0;
        idx_record_stored  <= 1'b1;
        @(posedge clk_idx) idx_record_stored <= 1'b0;
        #1us;
        check(idx_late === 16'h77, "idx reset reloads IDX_LATE");
        read_check(16'h0009, 32'(records + 1), "record in the first cycle after idx reset");

        // idx reset in mid-transfer of IDX_LATE
        fork
            reg_write(16'h0008, 32'h0000_0099);
            begin
                wait (dut.write_valid === 1'b1);
                repeat (2) @(posedge clk_idx);
                reset_idx(4);
            end
        join
        #1us;
        check(idx_late === 16'h99, "IDX_LATE delivered after idx reset in mid-transfer");

        // ---- configuration while a transfer is held open -----------------------
        // With the slots stopped the set waits at the proc side, so the
        // handshake stays open while further writes to the carrier arrive.
        ticks_on = 1'b0;
        for (int c = 0; c < 4; c++) earlier[c] = updates[c];
        taken.delete();
        reg_write(car_address(1, 3), 32'h1111_0001);
        begin
            logic [31:0] first_set, last_set;
            first_set = fold(model[car_address(1, 3)], model[car_address(1, 4)], model[car_address(1, 5)],
                             model[car_address(1, 6)]);
            #20us;
            check(dut.transfer_request === 1'b1 && updates[1] == earlier[1],
                  "no set taken without a sample slot, handshake held open");
            reg_write(car_address(1, 3), 32'h2222_0002);
            reg_write(car_address(1, 4), 32'h3333_0003);
            reg_write(car_address(1, 3), 32'h4444_0004);
            read_check(car_address(1, 3), 32'h4444_0004, "writes during an open handshake read back");
            check(updates[1] == earlier[1], "no set taken while the slots are stopped");
            last_set = fold(model[car_address(1, 3)], model[car_address(1, 4)], model[car_address(1, 5)],
                            model[car_address(1, 6)]);
            written_at = $realtime;
            ticks_on = 1'b1;
            wait_proc("writes during an open handshake");
            #200ns;
            check(updates[1] == earlier[1] + 2 && taken.size() == 2,
                  $sformatf("open handshake: %0d sets taken, expected the held one and one more",
                            updates[1] - earlier[1]));
            check(taken.size() == 2 && taken[0] === first_set && taken[1] === last_set,
                  "open handshake: the held set is the first write, the next carries the last value");
            check(updates[0] == earlier[0] && updates[2] == earlier[2] && updates[3] == earlier[3],
                  "open handshake: other carriers untouched");
        end

        // ---- mem reset with a transfer open, write in the first access after ----
        ticks_on = 1'b0;
        for (int c = 0; c < 4; c++) earlier[c] = updates[c];
        reg_write(car_address(2, 5), 32'h5555_0005);
        #5us;
        check(dut.transfer_request === 1'b1, "mem reset case: transfer held open");
        reset_mem(3);
        reset_model();
        reg_write(car_address(2, 5), 32'h6666_0006);
        read_check(car_address(2, 5), 32'h6666_0006, "write in the first access after a mem reset");
        #5us;
        ticks_on = 1'b1;
        wait_proc("mem reset with a transfer open");
        #200ns;
        check(updates[2] == earlier[2] + 2 && updates[0] == earlier[0] + 1 && updates[1] == earlier[1] + 1
              && updates[3] == earlier[3] + 1,
              $sformatf("mem reset with a transfer open: updates %0d %0d %0d %0d, expected 1 1 2 1",
                        updates[0] - earlier[0], updates[1] - earlier[1], updates[2] - earlier[2],
                        updates[3] - earlier[3]));
        wait_fe_good("after mem reset with a transfer open");
        for (int c = 0; c < 4; c++) reg_write(car_address(c, 0), 32'h0000_4001);
        reg_write(16'h0004, 32'h0000_003F);

        // ---- writes during a long proc reset and in its first cycle ------------
        for (int c = 0; c < 4; c++) earlier[c] = updates[c];
        @(posedge clk_proc) rst_proc <= 1'b1;
        reg_write(car_address(0, 6), 32'h7777_0007);
        reg_write(car_address(3, 1), 32'h0088_0008);
        check(updates[0] == earlier[0] && updates[3] == earlier[3] && cfg_enable === 4'h0,
              "no set taken while proc is in reset");
        begin
            realtime released_at;
            fork
                reg_write(car_address(3, 6), 32'h9999_0009);
                begin
                    wait (dut.write_valid === 1'b1);
                    @(posedge clk_proc) rst_proc <= 1'b0;
                    released_at = $realtime;
                end
            join
            wait_proc("writes during a proc reset and in its first cycle");
            wait (updates[0] > earlier[0] && updates[1] > earlier[1] && updates[2] > earlier[2]
                  && updates[3] > earlier[3]);
            $display("reload after a proc reset: every carrier within %0d proc cycles",
                     $rtoi(($realtime - released_at) / 12.5));
            check($realtime - released_at <= 300 * 12.5, "reload after a proc reset within 300 proc cycles");
        end

        // ---- status strobes of every carrier in one cycle ----------------------
        heartbeat_on = 4'h0;
        #10us;
        publish(4'hF);
        #2us;
        for (int c = 0; c < 4; c++) begin
            read_block(c);
            check(block_current(c), $sformatf("carrier %0d status after four strobes in one cycle", c));
        end

        // ---- block read of one carrier across a copy ---------------------------
        for (int w = 0; w < 8; w++) block_before[w] = status_expected(1, w);
        for (int w = 0; w < 4; w++) begin
            host.read(car_address(1, 9 + w), value);
            block[w] = value;
        end
        publish(4'h2);
        #2us;
        for (int w = 4; w < 8; w++) begin
            host.read(car_address(1, 9 + w), value);
            block[w] = value;
        end
        check(block_unchanged(), "block read across a copy: every word from the copy CAR_STATUS returned");
        read_check(car_address(1, 12), status_expected(1, 3), "single read after a block read: latest copy");
        read_block(1);
        check(block_current(1), "next block read: latest copy");
        host.read(car_address(1, 9), value);
        publish(4'h2);
        #2us;
        read_block(1);
        check(block_current(1), "block reopened by CAR_STATUS: latest copy");

        // ---- CAR_STATUS read again while a copy is in progress ----------------
        reread_sweep(0);

        // ---- proc reset in the middle of a status copy -------------------------
        bus_resets = 1'b1;
        publish(4'hF);
        wait (dut.status_copying === 1'b1 && dut.status_carrier === 2'd2 && dut.status_index === 3'd4);
        @(posedge clk_proc) rst_proc <= 1'b1;
        #3us;
        for (int c = 0; c < 4; c++) begin
            read_block(c);
            check(block_zero(), $sformatf("carrier %0d status reads the reset state during proc reset", c));
        end
        @(posedge clk_proc) rst_proc <= 1'b0;
        bus_resets = 1'b0;
        #1us;
        publish(4'hF);
        #2us;
        for (int c = 0; c < 4; c++) begin
            read_block(c);
            check(block_current(c), $sformatf("carrier %0d status after the proc reset", c));
        end

        // ---- mem reset in the middle of a status copy --------------------------
        publish(4'hF);
        wait (dut.status_copying === 1'b1 && dut.status_carrier === 2'd1 && dut.status_index === 3'd3);
        reset_mem(3);
        reset_model();
        #2us;
        for (int c = 0; c < 4; c++) begin
            read_block(c);
            check(block_zero(), $sformatf("carrier %0d status reads zero after a mem reset cut its copy", c));
        end
        publish(4'hF);
        #2us;
        for (int c = 0; c < 4; c++) begin
            read_block(c);
            check(block_current(c), $sformatf("carrier %0d status copied after the mem reset", c));
        end
        heartbeat_on = 4'hF;
        wait_fe_good("after the status resets");
        wait_proc("after the status resets");

        // ---- IDX_LATE while the index clock is stopped ------------------------
        scratch     = 32'(idx_late);
        idx_running = 1'b0;
        #1us;
        reg_write(16'h0008, 32'h0000_0055);
        reg_write(16'h0008, 32'h0000_0066);
        check(idx_late === scratch[15:0], "IDX_LATE held while the index clock is stopped");
        check(idx_clock_lost === 1'b1, "stopped index clock reaches proc as a loss");
        idx_running = 1'b1;
        #2us;
        check(idx_late === 16'h66, "IDX_LATE takes the last write once the index clock returns");
        reg_write(16'h0004, 32'h0000_003F);

        // ---- summary -----------------------------------------------------------
        $display("status toggle to first copied word: at least %0.1f ns", capture_gap);
        check(capture_gap >= 40.0, $sformatf("status words copied %0.1f ns after the strobe toggled, limit 40 ns",
                                             capture_gap));
        check(stamp_errors == 0, $sformatf("%0d updates off a sample boundary", stamp_errors));
        check(miso_errors == 0, $sformatf("MISO driven %0d times with the select high", miso_errors));
        $display("%0d SPI transfers, %0d carrier updates, %0d global updates",
                 host.transfers, updates[0] + updates[1] + updates[2] + updates[3], global_updates);
        $display("write to cfg_update: %0d to %0d proc cycles", latency_min, latency_max);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "tb_spi_regs failed");
        $finish;
    end

    initial begin
        #20ms;
        $display("FAIL: time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "tb_spi_regs timed out");
    end

endmodule
