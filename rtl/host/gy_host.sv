// ============================================================================
// gy_host.sv : host port, registers, monitors and crossings
// ============================================================================

module gy_host
    import gy_host_pkg::*;
#(
    parameter logic [31:0] VERSION        = 32'h0000_0100,
    parameter int          WINDOW_BITS    = 17,
    parameter int          WATCHDOG_BITS  = 15,
    parameter bit          GOLDEN         = 1'b0
) (
    // ---- mem domain --------------------------------------------------------
    input  logic         clk_mem,
    input  logic         rst_mem,
    input  logic         spi_sck,
    input  logic         spi_cs_n,
    input  logic         spi_mosi,
    output logic         spi_miso,
    output logic         spi_miso_enable,
    output logic         irq_n,
    output logic         hold_proc_reset,
    output logic         hold_idx_reset,
    output logic         fe_clock_good,
    output logic         idx_clock_good,
    input  logic         pll_f_lock,
    input  logic         pll_h_lock,
    input  logic         holdover_active,
    input  logic         sdram_ready,
    input  logic         prefetch_miss,

    // ---- rx domain ---------------------------------------------------------
    input  logic         clk_rx,

    // ---- idx domain --------------------------------------------------------
    input  logic         clk_idx,
    input  logic         rst_idx,
    input  logic         idx_record_stored,
    input  logic         idx_record_invalid,
    input  logic         idx_bus_up,
    output logic [15:0]  idx_late,
    output logic         idx_late_update,

    // ---- proc domain -------------------------------------------------------
    input  logic         clk_proc,
    input  logic         rst_proc,
    input  logic         sample_tick,
    input  logic [31:0]  sample_index,
    input  logic         sample_fifo_error,

    input  logic [3:0]   status_valid,
    input  logic [7:0]   status_mode,
    input  logic [3:0]   status_record_invalid,
    input  logic [127:0] status_b_avg,
    input  logic [127:0] status_a_avg,
    input  logic [95:0]  status_position,
    input  logic [127:0] status_freq,
    input  logic [127:0] status_rho,
    input  logic [127:0] status_pin,
    input  logic [127:0] status_pres,
    input  logic [95:0]  status_rate,
    input  logic [3:0]   carrier_restart,

    input  logic         corr_result_valid,
    input  logic [1:0]   corr_result_carrier,
    input  logic         corr_result_detected,
    input  logic [12:0]  corr_result_peak,
    input  logic [22:0]  corr_result_total,
    input  logic [9:0]   corr_result_lag,
    input  logic [22:0]  corr_result_offset,
    input  logic         corr_held,
    input  logic [1:0]   corr_owner,

    output logic [3:0]   cfg_update,
    output logic [3:0]   cfg_restart,
    output logic [127:0] cfg_stamp,
    output logic [3:0]   cfg_enable,
    output logic [3:0]   cfg_skip_acquisition,
    output logic [31:0]  cfg_window,
    output logic [95:0]  cfg_delay,
    output logic [63:0]  cfg_delay_frac,
    output logic [127:0] cfg_rho_init,
    output logic [127:0] cfg_freq_init,
    output logic [127:0] cfg_gain_init,
    output logic [127:0] cfg_loop,
    output logic [47:0]  cfg_n_fll,
    output logic [47:0]  cfg_n_gear,
    output logic [23:0]  cfg_t_enter,
    output logic [23:0]  cfg_t_exit,
    output logic [63:0]  cfg_n_timeout,
    output logic [127:0] cfg_delay_age,
    output logic [127:0] cfg_rate,

    output logic         global_update,
    output logic [31:0]  global_stamp,
    output logic [31:0]  reacq_rate,
    output logic [31:0]  outage,

    output logic         idx_clock_lost,
    output logic         idx_clock_update,
    output logic [31:0]  idx_clock_stamp
);

    // ========================================================================
    // mem domain
    // ========================================================================

    // ---- SPI port ----------------------------------------------------------
    logic        write_valid, read_valid;
    logic [15:0] write_address, read_address;
    logic [31:0] write_data, read_data;

    gy_spi_slave spi (
        .clk             (clk_mem),
        .rst             (rst_mem),
        .spi_sck         (spi_sck),
        .spi_cs_n        (spi_cs_n),
        .spi_mosi        (spi_mosi),
        .spi_miso        (spi_miso),
        .spi_miso_enable (spi_miso_enable),
        .write_valid     (write_valid),
        .write_address   (write_address),
        .write_data      (write_data),
        .read_valid      (read_valid),
        .read_address    (read_address),
        .read_data       (read_data)
    );

    // ---- synchronized inputs -----------------------------------------------
    logic pll_f_lock_mem, pll_h_lock_mem, holdover_mem, idx_bus_up_mem;

    gy_cdc_level #(.WIDTH(4)) level_sync (
        .clk       (clk_mem),
        .rst       (rst_mem),
        .level_in  ({pll_f_lock, pll_h_lock, holdover_active, idx_bus_up}),
        .level_out ({pll_f_lock_mem, pll_h_lock_mem, holdover_mem, idx_bus_up_mem})
    );

    logic record_stored_mem, record_invalid_mem, fifo_error_mem;
    logic proc_reload_mem, idx_reload_mem;
    logic fifo_error_busy;

    // Records are at least 842 idx cycles apart, far longer than a pulse
    // crossing, and the crossing itself flags a pulse sent while busy.
    /* verilator lint_off UNUSEDSIGNAL */
    logic record_stored_busy, record_invalid_busy;
    /* verilator lint_on UNUSEDSIGNAL */
    logic proc_reload_busy, idx_reload_busy;

    gy_cdc_pulse record_stored_sync (
        .src_clk (clk_idx),  .src_rst (rst_idx),  .src_pulse (idx_record_stored),
        .src_busy (record_stored_busy),
        .dst_clk (clk_mem),  .dst_rst (rst_mem),  .dst_pulse (record_stored_mem)
    );

    gy_cdc_pulse record_invalid_sync (
        .src_clk (clk_idx),  .src_rst (rst_idx),  .src_pulse (idx_record_invalid),
        .src_busy (record_invalid_busy),
        .dst_clk (clk_mem),  .dst_rst (rst_mem),  .dst_pulse (record_invalid_mem)
    );

    // A burst of FIFO errors needs only one crossing to set the sticky bit.
    gy_cdc_pulse fifo_error_sync (
        .src_clk (clk_proc), .src_rst (rst_proc), .src_pulse (sample_fifo_error && !fifo_error_busy),
        .src_busy (fifo_error_busy),
        .dst_clk (clk_mem),  .dst_rst (rst_mem),  .dst_pulse (fifo_error_mem)
    );

    // ---- monitors ----------------------------------------------------------
    /* verilator lint_off UNUSEDSIGNAL */
    logic [WINDOW_BITS-1:0] monitor_window;
    /* verilator lint_on UNUSEDSIGNAL */

    logic idx_clock_stopped;

    gy_clock_monitor #(.WINDOW_BITS(WINDOW_BITS)) monitor (
        .clk            (clk_mem),
        .rst            (rst_mem),
        .clk_idx        (clk_idx),
        .clk_rx         (clk_rx),
        .idx_clock_good (idx_clock_good),
        .idx_clock_lost (idx_clock_stopped),
        .fe_clock_good  (fe_clock_good),
        .window         (monitor_window)
    );

    // ---- registers ---------------------------------------------------------
    logic [3:0]                          restart_mem;
    logic                                result_arrive;
    logic [71:0]                         result_crossed;
    logic [3:0][31:0]                    result_words;
    logic [2:0]                          owner_mem;
    logic                                status_mem_valid, status_mem_ready;
    logic                                status_begin, status_commit;
    logic [37:0]                         status_mem_word;
    logic [3:0]                          status_arrived;
    logic [3:0]                          watchdog_expired;
    logic [1:0]                          control;
    logic                                config_read, config_granted;
    logic [1:0]                          config_carrier;
    logic [3:0]                          config_offset;
    logic [31:0]                         config_data;
    logic [3:0]                          carrier_enabled;
    logic [3:0]                          config_written;
    logic [15:0]                         idx_late_mem;
    logic [31:0]                         reacq_rate_mem, outage_mem;
    logic                                idx_late_written, global_written;

    gy_host_regs #(.VERSION(VERSION), .GOLDEN(GOLDEN)) regs (
        .clk               (clk_mem),
        .rst               (rst_mem),
        .write_valid       (write_valid),
        .write_address     (write_address),
        .write_data        (write_data),
        .read_valid        (read_valid),
        .read_address      (read_address),
        .read_data         (read_data),
        .status_valid      (status_mem_valid),
        .status_ready      (status_mem_ready),
        .status_carrier    (status_mem_word[37:36]),
        .status_index      (status_mem_word[35:32]),
        .status_data       (status_mem_word[31:0]),
        .status_begin      (status_begin),
        .status_commit     (status_commit),
        .status_arrived    (status_arrived),
        .idx_bus_up        (idx_bus_up_mem && idx_clock_good),
        .fe_clock_good     (fe_clock_good),
        .holdover_active   (holdover_mem),
        .pll_f_lock        (pll_f_lock_mem),
        .pll_h_lock        (pll_h_lock_mem),
        .sdram_ready       (sdram_ready),
        .record_stored     (record_stored_mem),
        .record_invalid    (record_invalid_mem),
        .prefetch_miss     (prefetch_miss),
        .sample_fifo_error (fifo_error_mem),
        .watchdog_expired  (watchdog_expired),
        .carrier_restart   (restart_mem),
        .result_valid      (result_arrive),
        .result_carrier    (result_crossed[71:70]),
        .result_words      (result_words),
        .corr_owner        (owner_mem),
        .control           (control),
        .config_read       (config_read),
        .config_carrier    (config_carrier),
        .config_offset     (config_offset),
        .config_granted    (config_granted),
        .config_data       (config_data),
        .carrier_enabled   (carrier_enabled),
        .config_written    (config_written),
        .idx_late          (idx_late_mem),
        .idx_late_written  (idx_late_written),
        .reacq_rate        (reacq_rate_mem),
        .outage            (outage_mem),
        .global_written    (global_written),
        .irq_n             (irq_n)
    );

    assign hold_proc_reset = control[0];

    // A stopped index clock holds the idx domain in reset as CONTROL bit 1
    // does, so the capture relocks from scratch on the records after the
    // return. The monitor's dividers are never reset, so the loss clears
    // once the clock runs whatever the reset does.
    /* verilator lint_off PROCASSINIT */
    logic hold_idx = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk_mem)
        hold_idx <= control[1] || idx_clock_stopped;

    assign hold_idx_reset = hold_idx;

    // ---- watchdog ----------------------------------------------------------
    // The watchdog takes its time from the free-running monitor window when
    // the window is long enough, and counts its own otherwise.
    logic [WATCHDOG_BITS-1:0] watchdog_time;

    if (WATCHDOG_BITS <= WINDOW_BITS) begin : g_window_time
        assign watchdog_time = monitor_window[WATCHDOG_BITS-1:0];
    end else begin : g_own_time
        always_ff @(posedge clk_mem)
            watchdog_time <= rst_mem ? '0 : watchdog_time + 1'b1;
    end

    gy_host_watchdog #(.LIMIT_BITS(WATCHDOG_BITS)) watchdog (
        .clk       (clk_mem),
        .rst       (rst_mem),
        .now       (watchdog_time),
        .run       (fe_clock_good && !holdover_mem && !control[0]),
        .enable    (carrier_enabled),
        .heartbeat (status_arrived),
        .restart   (proc_reload_mem),
        .expired   (watchdog_expired)
    );

    // ---- pending transfers -------------------------------------------------
    // A transfer is owed after a mem reset, after each write, after a reload
    // request from a domain that left reset, and, for a carrier, after a
    // watchdog expiry. A new cause in the cycle a transfer starts keeps it
    // owed, so the latest value always follows.
    logic [3:0] config_pending, restart_pending, config_take;
    logic       global_pending, global_ready, global_take;
    logic       idx_pending, idx_ready, idx_take;

    assign global_take = global_pending && global_ready;
    assign idx_take    = idx_pending && idx_ready;

    always_ff @(posedge clk_mem) begin
        if (rst_mem) begin
            config_pending  <= '1;
            restart_pending <= '0;
            global_pending  <= 1'b1;
            idx_pending     <= 1'b1;
        end else begin
            config_pending  <= (config_pending & ~config_take) | config_written
                               | watchdog_expired | {4{proc_reload_mem}};
            restart_pending <= (restart_pending & ~config_take) | watchdog_expired;
            global_pending  <= (global_pending && !global_take) || global_written || proc_reload_mem;
            idx_pending     <= (idx_pending && !idx_take) || idx_late_written || idx_reload_mem;
        end
    end

    // ========================================================================
    // mem to proc
    // ========================================================================

    // ---- configuration transfer --------------------------------------------
    // An owed carrier's nine words, the age of its CAR_DELAY and CAR_RATE are
    // copied from the register file into its slot of a dual-clock block RAM. A request then crosses, with the
    // carrier and restart flag held, and the proc side reads the slot, takes
    // the set at a sample tick and acknowledges. No slot is written until the
    // acknowledge has fallen, so the two sides never meet on one address. A
    // write that lands while its carrier is being copied owes another
    // transfer, which carries the new set.
    (* ram_style = "block" *) logic [31:0] transfer_slot [64];

    logic       stream_active, stream_restart, stream_push, stream_free;
    logic [1:0] stream_first, pushed_carrier;
    logic [3:0] pushed_offset;

    always_comb begin
        stream_first = 2'd0;
        for (int c = 3; c >= 0; c--)
            if (config_pending[c])
                stream_first = 2'(c);
    end

    assign config_read = stream_active;
    assign config_take = (stream_free && !stream_active && !stream_push && |config_pending)
                         ? 4'(1) << stream_first : 4'h0;

    // The carrier and restart flag are not reset, because the proc side may
    // still be reading them across a mem reset.
    always_ff @(posedge clk_mem) begin
        stream_push <= 1'b0;
        if (rst_mem) begin
            stream_active <= 1'b0;
            config_offset <= '0;
        end else begin
            if (|config_take) begin
                stream_active  <= 1'b1;
                stream_restart <= restart_pending[stream_first];
                config_carrier <= stream_first;
                config_offset  <= '0;
            end else if (config_granted) begin
                config_offset <= config_offset + 4'd1;
                if (config_offset == 4'(CONFIG_WORDS - 1))
                    stream_active <= 1'b0;
            end
            stream_push <= config_granted;
        end
        pushed_carrier <= config_carrier;
        pushed_offset  <= config_offset;
    end

    always_ff @(posedge clk_mem)
        if (stream_push)
            transfer_slot[{pushed_carrier, pushed_offset}] <= config_data;

    // ---- transfer handshake --------------------------------------------------
    // The request and acknowledge are never reset, only initialized at
    // configuration. In a proc reset the acknowledge follows the request, so
    // a transfer in flight is dropped and the reload after the reset sends
    // every carrier again.
    /* verilator lint_off PROCASSINIT */
    logic transfer_request     = 1'b0;
    logic transfer_acknowledge = 1'b0;

    (* async_reg = "true" *) logic [1:0] request_sync     = 2'b00;
    (* async_reg = "true" *) logic [1:0] acknowledge_sync = 2'b00;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk_mem) begin
        acknowledge_sync <= {acknowledge_sync[0], transfer_acknowledge};
        if (stream_push && pushed_offset == 4'(CONFIG_WORDS - 1))
            transfer_request <= 1'b1;
        else if (acknowledge_sync[1])
            transfer_request <= 1'b0;
    end

    assign stream_free = !transfer_request && !acknowledge_sync[1];

    // ---- set assembly in proc ------------------------------------------------
    // The slot is read word by word, words 0 to 9 are staged, and word 10 is
    // read again until a sample tick, where the whole set is taken at once.
    logic        set_taking, set_restart, set_apply;
    logic [1:0]  set_carrier;
    logic [3:0]  read_offset, word_offset;
    logic [31:0] word_data;
    logic [31:0] staged [CONFIG_WORDS-1];
    logic [31:0] sample_next;

    assign set_apply   = set_taking && word_offset == 4'(CONFIG_WORDS - 1) && sample_tick;
    assign sample_next = sample_index + 32'd1;

    always_ff @(posedge clk_proc) begin
        request_sync <= {request_sync[0], transfer_request};
        if (rst_proc) begin
            set_taking           <= 1'b0;
            transfer_acknowledge <= request_sync[1];
        end else if (!set_taking && !transfer_acknowledge && request_sync[1]) begin
            set_taking  <= 1'b1;
            set_carrier <= config_carrier;
            set_restart <= stream_restart;
            read_offset <= '0;
        end else if (set_apply) begin
            set_taking           <= 1'b0;
            transfer_acknowledge <= 1'b1;
        end else if (set_taking) begin
            if (read_offset != 4'(CONFIG_WORDS - 1))
                read_offset <= read_offset + 4'd1;
        end else if (!request_sync[1]) begin
            transfer_acknowledge <= 1'b0;
        end
    end

    // The word offset marks the word at the memory output, and no word in the
    // cycle after a take.
    always_ff @(posedge clk_proc) begin
        word_data   <= transfer_slot[{set_carrier, read_offset}];
        word_offset <= (set_taking && !set_apply) ? read_offset : 4'hF;
    end

    always_ff @(posedge clk_proc)
        for (int o = 0; o < CONFIG_WORDS - 1; o++)
            if (set_taking && word_offset == 4'(o))
                staged[o] <= word_data & config_mask(config_offset_of(o));

`ifndef SYNTHESIS
    always @(posedge clk_mem)
        if (stream_push && set_taking && pushed_carrier == set_carrier)
            $fatal(1, "gy_host: slot of carrier %0d written while proc reads it", set_carrier);
`endif

    // Only one carrier takes a set at a time, so the carriers share one stamp
    // register, which is valid with each cfg_update.
    logic [31:0] set_stamp;

    always_ff @(posedge clk_proc)
        if (rst_proc)
            set_stamp <= '0;
        else if (set_apply)
            set_stamp <= sample_next;

    assign cfg_stamp = {4{set_stamp}};

    for (genvar c = 0; c < 4; c++) begin : g_config
        logic [31:0] value [CONFIG_WORDS];
        logic        restart;

        always_ff @(posedge clk_proc) begin
            cfg_update[c] <= 1'b0;
            if (rst_proc) begin
                for (int o = 0; o < CONFIG_WORDS; o++)
                    value[o] <= config_reset(config_offset_of(o));
                restart <= 1'b0;
            end else if (set_apply && set_carrier == 2'(c)) begin
                for (int o = 0; o < CONFIG_WORDS - 1; o++)
                    value[o] <= staged[o];
                value[CONFIG_WORDS-1] <= word_data & config_mask(config_offset_of(CONFIG_WORDS - 1));
                restart               <= set_restart;
                cfg_update[c]         <= 1'b1;
            end
        end

        assign cfg_restart[c]             = cfg_update[c] && restart;
        assign cfg_enable[c]              = value[4'(CAR_CONTROL)][0];
        assign cfg_skip_acquisition[c]    = value[4'(CAR_CONTROL)][1];
        assign cfg_window[c*8 +: 8]       = value[4'(CAR_CONTROL)][15:8];
        assign cfg_delay[c*24 +: 24]      = value[4'(CAR_DELAY)][23:0];
        assign cfg_delay_frac[c*16 +: 16] = value[4'(CAR_DELAY_FRAC)][15:0];
        assign cfg_rho_init[c*32 +: 32]   = value[4'(CAR_RHO_INIT)];
        assign cfg_freq_init[c*32 +: 32]  = value[4'(CAR_FREQ_INIT)];
        assign cfg_gain_init[c*32 +: 32]  = value[4'(CAR_GAIN_INIT)];
        assign cfg_loop[c*32 +: 32]       = value[4'(CAR_LOOP)];
        assign cfg_n_fll[c*12 +: 12]      = value[4'(CAR_SEQUENCE)][11:0];
        assign cfg_n_gear[c*12 +: 12]     = value[4'(CAR_SEQUENCE)][27:16];
        assign cfg_t_enter[c*6 +: 6]      = value[4'(CAR_THRESH)][5:0];
        assign cfg_t_exit[c*6 +: 6]       = value[4'(CAR_THRESH)][13:8];
        assign cfg_n_timeout[c*16 +: 16]  = value[4'(CAR_THRESH)][31:16];
        assign cfg_delay_age[c*32 +: 32]  = value[CONFIG_AGE];
        assign cfg_rate[c*32 +: 32]       = value[CONFIG_RATE];
    end

    logic        global_arrive;
    logic [63:0] global_crossed;

    gy_cdc_handshake #(.WIDTH(64)) global_crossing (
        .src_clk   (clk_mem),
        .src_rst   (rst_mem),
        .src_valid (global_pending),
        .src_ready (global_ready),
        .src_data  ({outage_mem, reacq_rate_mem}),
        .dst_clk   (clk_proc),
        .dst_rst   (rst_proc),
        .dst_valid (global_arrive),
        .dst_data  (global_crossed)
    );

    gy_host_apply #(.WIDTH(64), .RESET_VALUE({32'h0, global_reset(REG_REACQ_RATE)})) global_apply (
        .clk          (clk_proc),
        .rst          (rst_proc),
        .arrive       (global_arrive),
        .data         (global_crossed),
        .sample_tick  (sample_tick),
        .sample_index (sample_index),
        .value        ({outage, reacq_rate}),
        .update       (global_update),
        .stamp        (global_stamp)
    );

    logic idx_good_proc, idx_good_last;

    gy_cdc_level #(.WIDTH(1)) idx_good_sync (
        .clk       (clk_proc),
        .rst       (rst_proc),
        .level_in  (idx_clock_good),
        .level_out (idx_good_proc)
    );

    always_ff @(posedge clk_proc)
        idx_good_last <= rst_proc ? 1'b0 : idx_good_proc;

    gy_host_apply #(.WIDTH(1)) idx_clock_apply (
        .clk          (clk_proc),
        .rst          (rst_proc),
        .arrive       (idx_good_proc != idx_good_last),
        .data         (!idx_good_proc),
        .sample_tick  (sample_tick),
        .sample_index (sample_index),
        .value        (idx_clock_lost),
        .update       (idx_clock_update),
        .stamp        (idx_clock_stamp)
    );

    // ---- reload after a proc reset -----------------------------------------
    logic proc_reload_owed;

    always_ff @(posedge clk_proc)
        if (rst_proc)
            proc_reload_owed <= 1'b1;
        else if (!proc_reload_busy)
            proc_reload_owed <= 1'b0;

    gy_cdc_pulse proc_reload_sync (
        .src_clk (clk_proc), .src_rst (rst_proc), .src_pulse (proc_reload_owed && !proc_reload_busy),
        .src_busy (proc_reload_busy),
        .dst_clk (clk_mem),  .dst_rst (rst_mem),  .dst_pulse (proc_reload_mem)
    );

    // ========================================================================
    // proc to mem
    // ========================================================================

    // ---- status strobes ----------------------------------------------------
    // A carrier holds its status outputs from one strobe to the next, a whole
    // symbol, so the mem domain copies them straight from the bus once the
    // strobe has crossed. A strobe during its own copy owes another copy.
    logic [3:0] status_strobe;

    for (genvar c = 0; c < 4; c++) begin : g_status
        /* verilator lint_off UNUSEDSIGNAL */
        logic busy;
        /* verilator lint_on UNUSEDSIGNAL */

        gy_cdc_pulse strobe_sync (
            .src_clk (clk_proc), .src_rst (rst_proc), .src_pulse (status_valid[c]),
            .src_busy (busy),
            .dst_clk (clk_mem),  .dst_rst (rst_mem),  .dst_pulse (status_strobe[c])
        );
    end

    // ---- status copies -----------------------------------------------------
    // The word select is one-hot and the multiplexer an AND-OR tree, about a
    // fifth smaller than a binary tree over the words. The chosen word is
    // registered, so each word takes two cycles.
    //
    // A copy goes into a free bank of the readback memory and is shown only
    // once it is complete and has settled for STATUS_SETTLE cycles. A strobe
    // of the same carrier or the start of a proc reset within that time
    // means the bus may have changed under the copy, so it is dropped and
    // made again. The start of a proc reset owes a copy of every carrier,
    // taken from the bus while it holds its reset values.
    localparam int STATUS_SETTLE = 8;

    logic [3:0]  status_owed;
    logic        status_copying, status_loaded, status_settling;
    logic        status_cut;
    logic [2:0]  status_settle;
    logic [1:0]  status_carrier, status_first;
    logic [3:0]  status_index;
    logic [35:0] status_select;
    logic [31:0] status_chosen, status_data;
    logic [31:0] status_word [36];
    logic        proc_reset_mem, proc_reset_last, proc_reset_rise;

    gy_cdc_level #(.WIDTH(1)) proc_reset_sync (
        .clk       (clk_mem),
        .rst       (rst_mem),
        .level_in  (rst_proc),
        .level_out (proc_reset_mem)
    );

    assign proc_reset_rise = proc_reset_mem && !proc_reset_last;
    assign status_cut      = proc_reset_rise || status_strobe[status_carrier];

    always_comb begin
        status_first = 2'd0;
        for (int c = 3; c >= 0; c--)
            if (status_owed[c])
                status_first = 2'(c);
    end

    always_ff @(posedge clk_mem) begin
        status_begin  <= 1'b0;
        status_commit <= 1'b0;
        if (rst_mem) begin
            status_owed     <= '0;
            status_copying  <= 1'b0;
            status_loaded   <= 1'b0;
            status_settling <= 1'b0;
            status_settle   <= '0;
            status_carrier  <= '0;
            status_index    <= '0;
            status_select   <= '0;
            proc_reset_last <= 1'b0;
        end else begin
            proc_reset_last <= proc_reset_mem;
            status_owed     <= status_owed | status_strobe | {4{proc_reset_rise}};
            if (status_copying && status_cut) begin
                status_copying  <= 1'b0;
                status_settling <= 1'b0;
            end else if (!status_copying && |status_owed) begin
                status_copying            <= 1'b1;
                status_begin              <= 1'b1;
                status_loaded             <= 1'b0;
                status_carrier            <= status_first;
                status_index              <= '0;
                status_select             <= 36'(1) << (9 * 32'(status_first));
                status_owed[status_first] <= status_strobe[status_first] || proc_reset_rise;
            end else if (status_settling) begin
                status_settle <= status_settle - 3'd1;
                if (status_settle == 3'd0) begin
                    status_copying  <= 1'b0;
                    status_settling <= 1'b0;
                    status_commit   <= 1'b1;
                end
            end else if (status_mem_valid && status_mem_ready) begin
                status_loaded <= 1'b0;
                status_index  <= status_index + 4'd1;
                status_select <= status_select << 1;
                if (status_index == 4'(STATUS_WORDS - 1)) begin
                    status_settling <= 1'b1;
                    status_settle   <= 3'(STATUS_SETTLE - 1);
                end
            end else begin
                status_loaded <= status_copying;
            end
        end
    end

    assign status_mem_valid = status_copying && status_loaded;
    assign status_mem_word  = {status_carrier, status_index, status_data};

    always_comb
        for (int c = 0; c < 4; c++) begin
            status_word[c*9]     = status_b_avg[c*32 +: 32];
            status_word[c*9 + 1] = status_a_avg[c*32 +: 32];
            status_word[c*9 + 2] = {8'h00, status_position[c*24 +: 24]};
            status_word[c*9 + 3] = status_freq[c*32 +: 32];
            status_word[c*9 + 4] = status_rho[c*32 +: 32];
            status_word[c*9 + 5] = status_pin[c*32 +: 32];
            status_word[c*9 + 6] = status_pres[c*32 +: 32];
            status_word[c*9 + 7] = {29'h0, status_record_invalid[c], status_mode[c*2 +: 2]};
            status_word[c*9 + 8] = 32'($signed(status_rate[c*24 +: 24]));
        end

    always_comb begin
        status_chosen = '0;
        for (int k = 0; k < 36; k++)
            status_chosen |= status_word[k] & {32{status_select[k]}};
    end

    always_ff @(posedge clk_mem)
        status_data <= status_chosen;

    // ---- carrier restarts ----------------------------------------------------
    // A carrier restarts at most once per symbol, far apart for the crossing.
    for (genvar c = 0; c < 4; c++) begin : g_restart
        /* verilator lint_off UNUSEDSIGNAL */
        logic busy;
        /* verilator lint_on UNUSEDSIGNAL */

        gy_cdc_pulse restart_sync (
            .src_clk (clk_proc), .src_rst (rst_proc), .src_pulse (carrier_restart[c]),
            .src_busy (busy),
            .dst_clk (clk_mem),  .dst_rst (rst_mem),  .dst_pulse (restart_mem[c])
        );
    end

    // ---- correlator results ------------------------------------------------
    // Results are at least a capture of 3,072 samples apart and a crossing
    // takes about ten cycles, so the crossing is always free when a result
    // comes and takes it straight from the bus.
    logic result_ready;

    gy_cdc_handshake #(.WIDTH(72)) result_crossing (
        .src_clk   (clk_proc),
        .src_rst   (rst_proc),
        .src_valid (corr_result_valid),
        .src_ready (result_ready),
        .src_data  ({corr_result_carrier, corr_result_detected, corr_result_peak, corr_result_total,
                     corr_result_lag, corr_result_offset}),
        .dst_clk   (clk_mem),
        .dst_rst   (rst_mem),
        .dst_valid (result_arrive),
        .dst_data  (result_crossed)
    );

    assign result_words[0] = {result_crossed[69], 18'h0, result_crossed[68:56]};
    assign result_words[1] = {9'h0, result_crossed[55:33]};
    assign result_words[2] = 32'($signed(result_crossed[32:23]));
    assign result_words[3] = 32'($signed(result_crossed[22:0]));

`ifndef SYNTHESIS
    always @(posedge clk_proc)
        if (!rst_proc && corr_result_valid && !result_ready)
            $error("gy_host: correlator result while the previous one crosses");
`endif

    // ---- correlator owner --------------------------------------------------
    // The owner changes once per step at most. Its three bits are taken in
    // the mem domain only when two successive synchronized samples agree, so
    // a change seen on some bits a cycle early is never shown.
    logic [2:0] owner_proc, owner_sync, owner_last;

    always_ff @(posedge clk_proc)
        owner_proc <= rst_proc ? 3'd0 : {corr_held, corr_owner};

    gy_cdc_level #(.WIDTH(3)) owner_level (
        .clk       (clk_mem),
        .rst       (rst_mem),
        .level_in  (owner_proc),
        .level_out (owner_sync)
    );

    always_ff @(posedge clk_mem) begin
        owner_last <= owner_sync;
        if (rst_mem)
            owner_mem <= '0;
        else if (owner_sync == owner_last)
            owner_mem <= owner_sync;
    end

    // ========================================================================
    // mem to idx
    // ========================================================================

    logic        idx_arrive;
    logic [15:0] idx_crossed;

    gy_cdc_handshake #(.WIDTH(16)) idx_crossing (
        .src_clk   (clk_mem),
        .src_rst   (rst_mem),
        .src_valid (idx_pending),
        .src_ready (idx_ready),
        .src_data  (idx_late_mem),
        .dst_clk   (clk_idx),
        .dst_rst   (rst_idx),
        .dst_valid (idx_arrive),
        .dst_data  (idx_crossed)
    );

    always_ff @(posedge clk_idx) begin
        idx_late_update <= 1'b0;
        if (rst_idx) begin
            idx_late <= 16'(global_reset(REG_IDX_LATE));
        end else if (idx_arrive) begin
            idx_late        <= idx_crossed;
            idx_late_update <= 1'b1;
        end
    end

    logic idx_reload_owed;

    always_ff @(posedge clk_idx)
        if (rst_idx)
            idx_reload_owed <= 1'b1;
        else if (!idx_reload_busy)
            idx_reload_owed <= 1'b0;

    gy_cdc_pulse idx_reload_sync (
        .src_clk (clk_idx),  .src_rst (rst_idx),  .src_pulse (idx_reload_owed && !idx_reload_busy),
        .src_busy (idx_reload_busy),
        .dst_clk (clk_mem),  .dst_rst (rst_mem),  .dst_pulse (idx_reload_mem)
    );

endmodule
