// ============================================================================
// gy_top.sv : four-carrier echo canceller, device top level
// ============================================================================

module gy_top #(
    parameter logic [31:0] VERSION       = 32'h0000_0100,
    parameter int          WINDOW_BITS   = 17,
    parameter int          WATCHDOG_BITS = 15,
    parameter bit          GOLDEN        = 1'b0
) (
    input  logic        fe_clk_p,
    input  logic        fe_frame_p,
    input  logic [3:0]  fe_data_p,

    output logic        dm_clk_p,
    output logic        dm_frame_p,
    output logic [3:0]  dm_data_p,

    output logic        sdram_clk,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [12:0] sdram_a,
    inout  wire  [15:0] sdram_dq,
    output logic [1:0]  sdram_dqm,

    input  logic        idx_clk,
    input  logic [7:0]  idx_data,
    input  logic        idx_valid,
    input  logic        idx_sor,
    input  logic [1:0]  idx_carrier,

    input  logic        spi_sck,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,

    input  logic        osc_25m,
    output logic        irq_n,
    input  logic        rst_n
);

    localparam int CARRIERS = 4;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    logic clk_rx_edge, clk_rx, clk_proc, clk_tx_edge, clk_tx, clk_mem;
    logic rst_rx, rst_proc_source, rst_tx, rst_mem, rst_idx;
    logic [3:0] rst_mem_rows;
    logic tx_on_f, tx_gear_reset, pll_f_lock, pll_h_lock, pll_l_lock, fe_present, holdover;
    logic fe_clock_good, hold_proc_reset, hold_idx_reset;

    gy_clocks u_clocks (
        .fe_clk        (fe_clk_p),
        .osc_25m       (osc_25m),
        .clk_idx       (idx_clk),
        .rst_n         (rst_n),
        .fe_clock_good (fe_clock_good),
        .hold_rx       (1'b0),
        .hold_proc     (hold_proc_reset),
        .hold_tx       (1'b0),
        .hold_idx      (hold_idx_reset),
        .clk_rx_edge   (clk_rx_edge),
        .clk_rx        (clk_rx),
        .clk_proc      (clk_proc),
        .clk_tx_edge   (clk_tx_edge),
        .clk_tx        (clk_tx),
        .clk_mem       (clk_mem),
        .rst_rx        (rst_rx),
        .rst_proc      (rst_proc_source),
        .rst_tx        (rst_tx),
        .rst_mem       (rst_mem),
        .rst_mem_rows  (rst_mem_rows),
        .rst_idx       (rst_idx),
        .tx_on_f       (tx_on_f),
        .tx_gear_reset (tx_gear_reset),
        .pll_f_lock    (pll_f_lock),
        .pll_h_lock    (pll_h_lock),
        .pll_l_lock    (pll_l_lock),
        .fe_present    (fe_present),
        .holdover      (holdover)
    );

    // Processing reset copies. Every carrier and every shared IFFT takes its
    // own registered copy of the processing reset, and the rest of the domain
    // one more, so that every copy is released in the same cycle. The copies
    // are kept apart to stop synthesis merging them back into one net.
    /* verilator lint_off PROCASSINIT */
    logic rst_proc = 1'b1;
    /* verilator lint_on PROCASSINIT */

    (* keep *) always_ff @(posedge clk_proc)
        rst_proc <= rst_proc_source;

    // ------------------------------------------------------------------------
    // LVDS sample path
    // ------------------------------------------------------------------------
    logic        sample_strobe, strobe_ahead, sample_absent;
    logic [31:0] io_sample_index;
    logic [95:0] rx_word, tx_word;
    logic        rx_aligned, rx_overflow, proc_underflow, tx_missing, tx_realigned;
    logic [3:0]  rx_level;
    logic [31:0] tx_index;

    gy_io u_io (
        .clk_rx_edge    (clk_rx_edge),
        .clk_rx         (clk_rx),
        .rst_rx         (rst_rx),
        .clk_proc       (clk_proc),
        .rst_proc       (rst_proc),
        .clk_tx_edge    (clk_tx_edge),
        .clk_tx         (clk_tx),
        .rst_tx         (rst_tx),
        .tx_on_f        (tx_on_f),
        .tx_gear_reset  (tx_gear_reset),
        .fe_frame       (fe_frame_p),
        .fe_data        (fe_data_p),
        .dm_clk         (dm_clk_p),
        .dm_frame       (dm_frame_p),
        .dm_data        (dm_data_p),
        .sample_strobe  (sample_strobe),
        .strobe_ahead   (strobe_ahead),
        .sample_absent  (sample_absent),
        .sample_index   (io_sample_index),
        .rx_word        (rx_word),
        .tx_word        (tx_word),
        .rx_aligned     (rx_aligned),
        .rx_overflow    (rx_overflow),
        .proc_underflow (proc_underflow),
        .tx_missing     (tx_missing),
        .tx_realigned   (tx_realigned),
        .rx_level       (rx_level),
        .tx_index       (tx_index)
    );

    // The I/O path restarts its own count after every realignment, so the
    // carriers and every event stamp use this count of strobes instead.
    logic [31:0] sample_index;

    always_ff @(posedge clk_proc) begin
        if (rst_proc)
            sample_index <= '0;
        else if (sample_strobe)
            sample_index <= sample_index + 32'd1;
    end

    // ------------------------------------------------------------------------
    // Index capture, delay buffer and prefetch
    // ------------------------------------------------------------------------
    logic         idx_locked, idx_late_event, rec_stamp;
    logic [1:0]   rec_carrier;
    logic [31:0]  rec_symbol;
    logic         sdram_ready, stat_record, stat_invalid, stat_miss, sdram_busy;
    logic [15:0]  idx_late;
    logic         idx_late_update;
    logic [3:0]   pf_req, pf_word_valid, pf_done, pf_ok;
    logic [127:0] pf_symbol;
    logic [63:0]  pf_word;

    // The golden image keeps no delay buffer, so the index bus is not
    // captured and the SDRAM pins are held idle by the pass-through.
    if (!GOLDEN) begin : g_memory
        gy_mem u_mem (
            .clk_idx        (idx_clk),
            .rst_idx        (rst_idx),
            .idx_data       (idx_data),
            .idx_valid      (idx_valid),
            .idx_sor        (idx_sor),
            .idx_carrier    (idx_carrier),
            .idx_late       (idx_late),
            .idx_locked     (idx_locked),
            .idx_late_event (idx_late_event),
            .rec_stamp      (rec_stamp),
            .rec_carrier    (rec_carrier),
            .rec_symbol     (rec_symbol),
            .clk_mem        (clk_mem),
            .rst_mem        (rst_mem),
            .rst_rows       (rst_mem_rows),
            .sdram_ready    (sdram_ready),
            .stat_record    (stat_record),
            .stat_invalid   (stat_invalid),
            .stat_miss      (stat_miss),
            .sdram_busy     (sdram_busy),
            .sdram_clk      (sdram_clk),
            .sdram_cke      (sdram_cke),
            .sdram_cs_n     (sdram_cs_n),
            .sdram_ras_n    (sdram_ras_n),
            .sdram_cas_n    (sdram_cas_n),
            .sdram_we_n     (sdram_we_n),
            .sdram_ba       (sdram_ba),
            .sdram_a        (sdram_a),
            .sdram_dq       (sdram_dq),
            .sdram_dqm      (sdram_dqm),
            .clk_proc       (clk_proc),
            .rst_proc       (rst_proc),
            .pf_req         (pf_req),
            .pf_symbol      (pf_symbol),
            .pf_word_valid  (pf_word_valid),
            .pf_word        (pf_word),
            .pf_done        (pf_done),
            .pf_ok          (pf_ok)
        );
    end

    // Invalid records counted in the host's index-domain counter
    logic invalid_idx;

    gy_cdc_pulse u_invalid_pulse (
        .src_clk   (clk_mem),
        .src_rst   (rst_mem),
        .src_pulse (stat_invalid),
        .src_busy  (),
        .dst_clk   (idx_clk),
        .dst_rst   (rst_idx),
        .dst_pulse (invalid_idx)
    );

    // Record arrival stamps
    logic        rec_proc_valid;
    logic [33:0] rec_proc_data;
    logic [31:0] rec_stamp_sample;

    gy_cdc_fifo #(.WIDTH(34), .DEPTH(8)) u_record_stamps (
        .wr_clk   (idx_clk),
        .wr_rst   (rst_idx),
        .wr_valid (rec_stamp),
        .wr_ready (),
        .wr_data  ({rec_carrier, rec_symbol}),
        .wr_level (),
        .rd_clk   (clk_proc),
        .rd_rst   (rst_proc),
        .rd_valid (rec_proc_valid),
        .rd_ready (1'b1),
        .rd_data  (rec_proc_data),
        .rd_level (),
        .rd_flushing ()
    );

    // A stamp is the lead sample at which the carriers take the record: the
    // next strobe's sample plus the five samples that the lead stages run
    // ahead. The carriers take it at that strobe whether it arrived in the
    // strobe's own cycle or after it.
    assign rec_stamp_sample = sample_index + (sample_strobe ? 32'd6 : 32'd5);

    // Index-bus loss seen in the processing domain
    logic idx_bus_up, idx_bus_up_proc;
    logic idx_clock_lost_proc, idx_clock_update;
    logic [31:0] idx_clock_stamp;
    logic fault_pass;

    // Registered in the index domain so that no combinational glitch reaches
    // the synchronizer.
    always_ff @(posedge idx_clk) begin
        if (rst_idx)
            idx_bus_up <= 1'b0;
        else
            idx_bus_up <= idx_locked && !idx_late_event;
    end

    gy_cdc_level #(.WIDTH(1)) u_bus_up_sync (
        .clk       (clk_proc),
        .rst       (rst_proc),
        .level_in  (idx_bus_up),
        .level_out (idx_bus_up_proc)
    );

    // The fault level is registered here for the correlator and again in
    // every carrier from the same inputs, so that no load hangs off one net
    // across the device. The copies are kept apart to stop synthesis merging
    // them.
    logic fault_next;

    assign fault_next = !idx_bus_up_proc || idx_clock_lost_proc;

    (* keep *) always_ff @(posedge clk_proc)
        fault_pass <= fault_next;

    // Front-end loss as the carriers see it: slots without a received sample
    logic fe_lost_proc;

    assign fe_lost_proc = sample_absent;

    // ------------------------------------------------------------------------
    // Host port
    // ------------------------------------------------------------------------
    logic         spi_miso_data, spi_miso_enable, idx_clock_good;
    logic [3:0]   status_valid, status_record_invalid;
    logic [7:0]   status_mode;
    logic [127:0] status_b_avg, status_a_avg, status_freq, status_rho, status_pin, status_pres;
    logic [95:0]  status_position, status_rate;
    logic [3:0]   cfg_update, cfg_restart, cfg_enable, cfg_skip_acquisition;
    logic [127:0] cfg_stamp, cfg_rho_init, cfg_freq_init, cfg_gain_init, cfg_loop, cfg_delay_age, cfg_rate;
    logic [31:0]  cfg_window;
    logic [95:0]  cfg_delay;
    logic [63:0]  cfg_delay_frac, cfg_n_timeout;
    logic [47:0]  cfg_n_fll, cfg_n_gear;
    logic [23:0]  cfg_t_enter, cfg_t_exit;
    logic         global_update;
    logic [31:0]  global_stamp, reacq_rate, outage;
    logic [3:0]   carrier_restart;

    // Correlator step results and owner for the host registers
    logic         corr_result_valid, corr_result_detected, corr_held;
    logic [1:0]   corr_result_carrier, corr_owner;
    logic [12:0]  corr_result_peak;
    logic [22:0]  corr_result_total, corr_result_offset;
    logic [9:0]   corr_result_lag;

    gy_host #(
        .VERSION       (GOLDEN ? {1'b1, VERSION[30:0]} : VERSION),
        .WINDOW_BITS   (WINDOW_BITS),
        .WATCHDOG_BITS (WATCHDOG_BITS),
        .GOLDEN        (GOLDEN)
    ) u_host (
        .clk_mem               (clk_mem),
        .rst_mem               (rst_mem),
        .spi_sck               (spi_sck),
        .spi_cs_n              (spi_cs_n),
        .spi_mosi              (spi_mosi),
        .spi_miso              (spi_miso_data),
        .spi_miso_enable       (spi_miso_enable),
        .irq_n                 (irq_n),
        .hold_proc_reset       (hold_proc_reset),
        .hold_idx_reset        (hold_idx_reset),
        .fe_clock_good         (fe_clock_good),
        .idx_clock_good        (idx_clock_good),
        .pll_f_lock            (pll_f_lock),
        .pll_h_lock            (pll_h_lock),
        .holdover_active       (holdover),
        .sdram_ready           (sdram_ready),
        .prefetch_miss         (stat_miss),
        .clk_rx                (clk_rx),
        .clk_idx               (idx_clk),
        .rst_idx               (rst_idx),
        .idx_record_stored     (rec_stamp),
        .idx_record_invalid    (invalid_idx),
        .idx_bus_up            (idx_bus_up),
        .idx_late              (idx_late),
        .idx_late_update       (idx_late_update),
        .clk_proc              (clk_proc),
        .rst_proc              (rst_proc),
        .sample_tick           (sample_strobe),
        .sample_index          (sample_index),
        .sample_fifo_error     (rx_overflow || proc_underflow),
        .status_valid          (status_valid),
        .status_mode           (status_mode),
        .status_record_invalid (status_record_invalid),
        .status_b_avg          (status_b_avg),
        .status_a_avg          (status_a_avg),
        .status_position       (status_position),
        .status_freq           (status_freq),
        .status_rho            (status_rho),
        .status_pin            (status_pin),
        .status_pres           (status_pres),
        .status_rate           (status_rate),
        .carrier_restart       (carrier_restart),
        .corr_result_valid     (corr_result_valid),
        .corr_result_carrier   (corr_result_carrier),
        .corr_result_detected  (corr_result_detected),
        .corr_result_peak      (corr_result_peak),
        .corr_result_total     (corr_result_total),
        .corr_result_lag       (corr_result_lag),
        .corr_result_offset    (corr_result_offset),
        .corr_held             (corr_held),
        .corr_owner            (corr_owner),
        .cfg_update            (cfg_update),
        .cfg_restart           (cfg_restart),
        .cfg_stamp             (cfg_stamp),
        .cfg_enable            (cfg_enable),
        .cfg_skip_acquisition  (cfg_skip_acquisition),
        .cfg_window            (cfg_window),
        .cfg_delay             (cfg_delay),
        .cfg_delay_frac        (cfg_delay_frac),
        .cfg_rho_init          (cfg_rho_init),
        .cfg_freq_init         (cfg_freq_init),
        .cfg_gain_init         (cfg_gain_init),
        .cfg_loop              (cfg_loop),
        .cfg_n_fll             (cfg_n_fll),
        .cfg_n_gear            (cfg_n_gear),
        .cfg_t_enter           (cfg_t_enter),
        .cfg_t_exit            (cfg_t_exit),
        .cfg_n_timeout         (cfg_n_timeout),
        .cfg_delay_age         (cfg_delay_age),
        .cfg_rate              (cfg_rate),
        .global_update         (global_update),
        .global_stamp          (global_stamp),
        .reacq_rate            (reacq_rate),
        .outage                (outage),
        .idx_clock_lost        (idx_clock_lost_proc),
        .idx_clock_update      (idx_clock_update),
        .idx_clock_stamp       (idx_clock_stamp)
    );

    // The pin is enabled straight from spi_cs_n, so spi_miso is driven for the
    // whole transfer rather than from the synchronized select onwards.
    assign spi_miso = spi_cs_n ? 1'bz : spi_miso_data;

    // ------------------------------------------------------------------------
    // Carriers
    // ------------------------------------------------------------------------
    // Carriers 0 and 1 share one replica IFFT, and carriers 2 and 3 another.
    localparam int PAIRS = CARRIERS / 2;

    // The golden image builds no carrier and no shared IFFT
    localparam int BUILT_CARRIERS = GOLDEN ? 0 : CARRIERS;
    localparam int BUILT_PAIRS    = GOLDEN ? 0 : PAIRS;

    logic [CARRIERS-1:0]       frame_ready, frame_cancel, frame_grant, ifft_write;
    logic [CARRIERS-1:0][17:0] frame_re, frame_im;
    logic [PAIRS-1:0][9:0]     frame_address, ifft_index;
    logic [PAIRS-1:0][25:0]    ifft_data;

    // Correlator links, status at the lead stage and signs at the subtractor
    logic [CARRIERS-1:0][1:0]  car_mode, rx_sign, ref_sign;
    logic [CARRIERS-1:0]       bnd_valid, bnd_built, acquire_entry, reacquire_entry, start_entry;
    logic [CARRIERS-1:0]       set_applied;
    logic [CARRIERS-1:0][31:0] set_applied_sample, set_applied_age;
    logic [CARRIERS-1:0]       acq_result_valid;
    logic                      acq_detected;
    logic [22:0]               acq_lag;

    for (genvar p = 0; p < BUILT_PAIRS; p++) begin : g_pair
        /* verilator lint_off PROCASSINIT */
        logic rst_pair = 1'b1;
        /* verilator lint_on PROCASSINIT */

        (* keep *) always_ff @(posedge clk_proc)
            rst_pair <= rst_proc_source;

        replica_ifft_share u_share (
            .clk           (clk_proc),
            .rst           (rst_pair),
            .frame_ready   (frame_ready[2*p +: 2]),
            .frame_cancel  (frame_cancel[2*p +: 2]),
            .frame_grant   (frame_grant[2*p +: 2]),
            .frame_address (frame_address[p]),
            .frame_re      (frame_re[2*p +: 2]),
            .frame_im      (frame_im[2*p +: 2]),
            .ifft_write    (ifft_write[2*p +: 2]),
            .ifft_index    (ifft_index[p]),
            .ifft_data     (ifft_data[p])
        );
    end

    for (genvar c = 0; c < BUILT_CARRIERS; c++) begin : g_carrier
        logic [11:0] out_re, out_im;
        logic        status_update;
        logic [31:0] status_car_status, status_supp_b, status_supp_a, status_car_position;
        logic [31:0] status_car_freq, status_car_rho, status_car_pin, status_car_pres, status_car_rate;
        logic [31:0] control, seq_word, thresh;
        logic [13:0] tap_replica_re, tap_replica_im;

        assign control  = {16'd0, cfg_window[8*c +: 8], 6'd0, cfg_skip_acquisition[c], cfg_enable[c]};
        assign seq_word = {4'd0, cfg_n_gear[12*c +: 12], 4'd0, cfg_n_fll[12*c +: 12]};
        assign thresh   = {cfg_n_timeout[16*c +: 16], 2'd0, cfg_t_exit[6*c +: 6], 2'd0, cfg_t_enter[6*c +: 6]};

        /* verilator lint_off PROCASSINIT */
        logic rst_carrier = 1'b1;
        /* verilator lint_on PROCASSINIT */

        (* keep *) always_ff @(posedge clk_proc)
            rst_carrier <= rst_proc_source;

        // Own copies of the strobe and the fault level
        logic strobe_carrier, fault_carrier;

        (* keep *) always_ff @(posedge clk_proc) begin
            strobe_carrier <= !rst_carrier && strobe_ahead;
            fault_carrier  <= fault_next;
        end

        carrier u_carrier (
            .clk_proc           (clk_proc),
            .rst                (rst_carrier),
            .sample_strobe      (strobe_carrier),
            .sample_index       (sample_index),
            .rx_re              (rx_word[24*c + 12 +: 12]),
            .rx_im              (rx_word[24*c +: 12]),
            .out_re             (out_re),
            .out_im             (out_im),
            .cfg_update         (cfg_update[c]),
            .cfg_restart        (cfg_restart[c]),
            .cfg_control        (control),
            .cfg_delay          ({8'd0, cfg_delay[24*c +: 24]}),
            .cfg_delay_frac     ({16'd0, cfg_delay_frac[16*c +: 16]}),
            .cfg_rho_init       (cfg_rho_init[32*c +: 32]),
            .cfg_freq_init      (cfg_freq_init[32*c +: 32]),
            .cfg_gain_init      (cfg_gain_init[32*c +: 32]),
            .cfg_loop           (cfg_loop[32*c +: 32]),
            .cfg_sequence       (seq_word),
            .cfg_thresh         (thresh),
            .cfg_delay_age      (cfg_delay_age[32*c +: 32]),
            .cfg_rate           (cfg_rate[32*c +: 32]),
            .cfg_applied        (set_applied[c]),
            .cfg_applied_sample (set_applied_sample[c]),
            .cfg_applied_age    (set_applied_age[c]),
            .status_update      (status_update),
            .status_car_status  (status_car_status),
            .status_supp_b      (status_supp_b),
            .status_supp_a      (status_supp_a),
            .status_position    (status_car_position),
            .status_freq        (status_car_freq),
            .status_rho         (status_car_rho),
            .status_pin         (status_car_pin),
            .status_pres        (status_car_pres),
            .status_rate        (status_car_rate),
            .fault_pass         (fault_carrier),
            .fe_lost            (fe_lost_proc),
            .rec_stamp_valid    (rec_proc_valid && rec_proc_data[33:32] == 2'(c)),
            .rec_stamp_symbol   (rec_proc_data[31:0]),
            .rec_stamp_sample   (rec_stamp_sample),
            .acq_result_valid   (acq_result_valid[c]),
            .acq_detected       (acq_detected),
            .acq_lag            (acq_lag),
            .tap_replica_re     (tap_replica_re),
            .tap_replica_im     (tap_replica_im),
            .converge_entry     (),
            .acquire_entry      (acquire_entry[c]),
            .reacquire_entry    (reacquire_entry[c]),
            .start_entry        (start_entry[c]),
            .tap_rx_sign        (rx_sign[c]),
            .pf_req             (pf_req[c]),
            .pf_symbol          (pf_symbol[32*c +: 32]),
            .pf_word_valid      (pf_word_valid[c]),
            .pf_word            (pf_word[16*c +: 16]),
            .pf_done            (pf_done[c]),
            .pf_ok              (pf_ok[c]),
            .frame_ready        (frame_ready[c]),
            .frame_cancel       (frame_cancel[c]),
            .frame_grant        (frame_grant[c]),
            .frame_address      (frame_address[c/2]),
            .frame_re           (frame_re[c]),
            .frame_im           (frame_im[c]),
            .ifft_write         (ifft_write[c]),
            .ifft_index         (ifft_index[c/2]),
            .ifft_data          (ifft_data[c/2]),
            .write_taken        (),
            .write_sample       (),
            .restarted          (carrier_restart[c]),
            .record_taken       (),
            .record_sample      (),
            .bnd_valid          (bnd_valid[c]),
            .bnd_symbol         (),
            .bnd_sample         (),
            .bnd_built          (bnd_built[c]),
            .bnd_mode           (car_mode[c]),
            .fifo_peak          (),
            .errors             ()
        );

        assign tx_word[24*c +: 24] = {out_re, out_im};
        assign ref_sign[c]         = {tap_replica_re[13], tap_replica_im[13]};

        assign status_valid[c]               = status_update;
        assign status_mode[2*c +: 2]         = status_car_status[1:0];
        assign status_record_invalid[c]      = status_car_status[2];
        assign status_b_avg[32*c +: 32]      = status_supp_b;
        assign status_a_avg[32*c +: 32]      = status_supp_a;
        assign status_position[24*c +: 24]   = status_car_position[23:0];
        assign status_freq[32*c +: 32]       = status_car_freq;
        assign status_rho[32*c +: 32]        = status_car_rho;
        assign status_pin[32*c +: 32]        = status_car_pin;
        assign status_pres[32*c +: 32]       = status_car_pres;
        assign status_rate[24*c +: 24]       = status_car_rate[23:0];
    end

    // ------------------------------------------------------------------------
    // Acquisition correlator
    // ------------------------------------------------------------------------
    // The carriers report their lead stage and their subtractor taps in fixed
    // strobes, so the correlator lines up rx and replica of one sample itself.
    if (!GOLDEN) begin : g_correlator
        /* verilator lint_off PROCASSINIT */
        logic rst_corr = 1'b1;
        /* verilator lint_on PROCASSINIT */

        (* keep *) always_ff @(posedge clk_proc)
            rst_corr <= rst_proc_source;

        logic strobe_corr;

        (* keep *) always_ff @(posedge clk_proc)
            strobe_corr <= !rst_corr && strobe_ahead;

        // The result words hold from the engine's finish until the owner's
        // next step, and the owner keeps the correlator until it takes the
        // result, so they are steady at the owner's result pulse. A step
        // abandoned by its carrier gives no pulse and is not reported.
        logic [9:0] peak_index;

        assign corr_result_valid    = |acq_result_valid;
        assign corr_result_carrier  = {acq_result_valid[3] | acq_result_valid[2],
                                       acq_result_valid[3] | acq_result_valid[1]};
        assign corr_result_detected = acq_detected;
        assign corr_result_lag      = {~peak_index[9], peak_index[8:0]};

        gy_corr u_corr (
            .clk              (clk_proc),
            .rst              (rst_corr),
            .sample_strobe    (strobe_corr),
            .sample_index     (sample_index),
            .car_mode         (car_mode),
            .bnd_valid        (bnd_valid),
            .bnd_built        (bnd_built),
            .acquire_entry    (acquire_entry),
            .reacquire_entry  (reacquire_entry),
            .start_entry      (start_entry),
            .rx_sign          (rx_sign),
            .ref_sign         (ref_sign),
            .fault_index      (fault_pass),
            .fault_frontend   (fe_lost_proc),
            .reacq_rate       (reacq_rate),
            .set_applied      (set_applied),
            .set_delay_age    (set_applied_age),
            .acq_result_valid (acq_result_valid),
            .acq_detected     (acq_detected),
            .acq_lag          (acq_lag),
            .result_done      (),
            .result_peak      (peak_index),
            .result_magnitude (corr_result_peak),
            .result_total     (corr_result_total),
            .result_offset    (corr_result_offset),
            .owner_valid      (corr_held),
            .owner            (corr_owner),
            .rate_taken       (),
            .rate_sample      (),
            .rate_value       (),
            .late             ()
        );

`ifndef SYNTHESIS
        // The correlator takes the sample of an applied set from its own
        // count in the cycle after the pulse, four samples behind the stamp.
        always @(posedge clk_proc)
            for (int c = 0; c < CARRIERS; c++)
                if (!rst_corr && set_applied[c] && set_applied_sample[c] != sample_index + 32'd4)
                    $error("gy_top: carrier %0d applied a set at %0d, the correlator counts %0d", c,
                           set_applied_sample[c], sample_index + 32'd4);
`endif
    end else begin : g_no_correlator
        assign acq_result_valid     = '0;
        assign acq_detected         = 1'b0;
        assign acq_lag              = '0;
        assign corr_result_valid    = 1'b0;
        assign corr_result_carrier  = '0;
        assign corr_result_detected = 1'b0;
        assign corr_result_peak     = '0;
        assign corr_result_total    = '0;
        assign corr_result_lag      = '0;
        assign corr_result_offset   = '0;
        assign corr_held            = 1'b0;
        assign corr_owner           = '0;
    end

    // ------------------------------------------------------------------------
    // Golden image
    // ------------------------------------------------------------------------
    if (GOLDEN) begin : g_golden
        gy_golden_path u_path (
            .clk_proc      (clk_proc),
            .rst_proc      (rst_proc),
            .sample_strobe (sample_strobe),
            .fe_lost       (fe_lost_proc),
            .rx_word       (rx_word),
            .tx_word       (tx_word),
            .sdram_clk     (sdram_clk),
            .sdram_cke     (sdram_cke),
            .sdram_cs_n    (sdram_cs_n),
            .sdram_ras_n   (sdram_ras_n),
            .sdram_cas_n   (sdram_cas_n),
            .sdram_we_n    (sdram_we_n),
            .sdram_ba      (sdram_ba),
            .sdram_a       (sdram_a),
            .sdram_dq      (sdram_dq),
            .sdram_dqm     (sdram_dqm)
        );

        // Index bus not captured, delay buffer absent
        assign idx_locked         = 1'b0;
        assign idx_late_event     = 1'b0;
        assign rec_stamp          = 1'b0;
        assign rec_carrier        = '0;
        assign rec_symbol         = '0;
        assign sdram_ready        = 1'b0;
        assign stat_record        = 1'b0;
        assign stat_invalid       = 1'b0;
        assign stat_miss          = 1'b0;
        assign sdram_busy         = 1'b0;
        assign pf_word_valid      = '0;
        assign pf_word            = '0;
        assign pf_done            = '0;
        assign pf_ok              = '0;

        // Carrier status at its reset state, never copied
        assign status_valid          = '0;
        assign status_mode           = '0;
        assign status_record_invalid = '0;
        assign status_b_avg          = '0;
        assign status_a_avg          = '0;
        assign status_position       = '0;
        assign status_freq           = '0;
        assign status_rho            = '0;
        assign status_pin            = '0;
        assign status_pres           = '0;
        assign status_rate           = '0;
        assign carrier_restart       = '0;
    end

endmodule
