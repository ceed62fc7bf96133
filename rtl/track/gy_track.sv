// ============================================================================
// gy_track.sv : gain and common-phase tracker of one carrier
// ============================================================================
module gy_track #(
    parameter     TABLE_DIR   = "rtl/tables",
    // The carrier turns the meter guard on. Off, the unit is driven alone
    // with no meters behind it and decides on the estimate only.
    parameter bit METER_GUARD = 1'b0
) (
    input  logic        clk_proc,
    input  logic        rst,

    // window descriptor
    input  logic        win_valid,
    input  logic [31:0] win_symbol,
    input  logic [23:0] win_offset,
    input  logic [23:0] win_phase,
    input  logic        win_usable,
    input  logic        win_meters_ok,

    // residual FFT output
    input  logic        res_valid,
    input  logic [9:0]  res_index,
    input  logic [17:0] res_re,
    input  logic [17:0] res_im,

    // replica build
    input  logic        build_req,
    input  logic [31:0] build_symbol,
    input  logic        build_unit_gain,
    output logic        z_valid,
    output logic [17:0] z_re,
    output logic [17:0] z_im,
    output logic        build_done,
    output logic        build_ok,

    // loop updates (fields are formed in place and hold from upd_valid only)
    output logic        upd_valid,
    output logic [31:0] upd_symbol,
    output logic [31:0] upd_dtheta,
    output logic [31:0] upd_df,
    output logic [40:0] upd_dpos,
    output logic [31:0] upd_drho,
    output logic [23:0] upd_dnu,
    output logic [1:0]  upd_mode,

    // symbol boundary
    /* verilator lint_off UNUSEDSIGNAL */
    // Boundaries are seen through the build requests, one per boundary.
    input  logic        bnd_valid,
    input  logic [31:0] bnd_symbol,
    /* verilator lint_on UNUSEDSIGNAL */

    // index prefetch
    output logic        pf_req,
    output logic [31:0] pf_symbol,
    input  logic        pf_word_valid,
    input  logic [15:0] pf_word,
    input  logic        pf_done,
    input  logic        pf_ok,

    // configuration
    /* verilator lint_off UNUSEDSIGNAL */
    // The mode machine, with its enable, skip and timeout fields, is kept by
    // the replica path. Only enter and leave cancel are decided here.
    input  logic        cfg_enable,
    input  logic        cfg_skip_acq,
    input  logic [31:0] cfg_gain_init,
    input  logic [3:0]  cfg_kp_phi,
    input  logic [3:0]  cfg_ki_phi,
    input  logic [3:0]  cfg_kp_tau,
    input  logic [3:0]  cfg_ki_tau,
    input  logic [3:0]  cfg_k_fll,
    input  logic [3:0]  cfg_m_conv,
    input  logic [3:0]  cfg_m_track,
    input  logic [3:0]  cfg_k_est,
    input  logic [11:0] cfg_n_fll,
    input  logic [11:0] cfg_n_gear,
    input  logic [5:0]  cfg_t_enter,
    input  logic [5:0]  cfg_t_exit,
    input  logic [15:0] cfg_n_timeout,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        cfg_rate_on,
    input  logic        cfg_rate_hold,
    input  logic [3:0]  cfg_k_rate,

    // status
    output logic [1:0]  stat_mode,
    output logic        stat_record_invalid,
    output logic [31:0] stat_supp_b,
    output logic [31:0] stat_supp_a,

    // faults and acquisition
    input  logic        fault_pass,
    input  logic        fe_lost,
    /* verilator lint_off UNUSEDSIGNAL */
    // Acquisition moves the position and the mode, both outside this unit.
    input  logic        acq_found,
    input  logic [15:0] acq_lag
    /* verilator lint_on UNUSEDSIGNAL */
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------
    localparam logic [1:0] MODE_PASS     = 2'd0;
    localparam logic [1:0] MODE_ACQUIRE  = 2'd1;
    localparam logic [1:0] MODE_CONVERGE = 2'd2;
    localparam logic [1:0] MODE_CANCEL   = 2'd3;

    localparam logic signed [17:0] UNIT_GAIN = 18'sd16384;
    localparam logic signed [17:0] STEP_GAIN = 18'sd5461;

    // ------------------------------------------------------------------------
    // Saturation helpers
    // ------------------------------------------------------------------------
    function automatic logic signed [17:0] sat18(input logic signed [24:0] v);
        if (v[24:17] == {8{v[24]}}) return v[17:0];
        return v[24] ? 18'sh20000 : 18'sh1ffff;
    endfunction

    function automatic logic signed [23:0] sat24(input logic signed [28:0] v);
        if (v[28:23] == {6{v[28]}}) return v[23:0];
        return v[28] ? 24'sh800000 : 24'sh7fffff;
    endfunction

    // Rounding adds one at bit s - 1 and drops it, so the carry chain starts
    // there and not at bit 0.
    /* verilator lint_off UNUSEDSIGNAL */
    function automatic logic signed [17:0] gain_of(input logic signed [23:0] state);
        logic signed [19:0] rounded;
        rounded = {state[23], state[23:5]} + 20'sd1;
        return sat18(25'($signed(rounded[19:1])));
    endfunction

    function automatic logic signed [17:0] rnd14_sat18(input logic signed [37:0] v);
        logic signed [25:0] rounded;
        rounded = {v[37], v[37:13]} + 26'sd1;
        return sat18($signed(rounded[25:1]));
    endfunction

    function automatic logic signed [17:0] rnd16_sat18(input logic signed [37:0] v);
        logic signed [23:0] rounded;
        rounded = {v[37], v[37:15]} + 24'sd1;
        return sat18(25'($signed(rounded[23:1])));
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    function automatic logic [9:0] bitrev10(input logic [9:0] v);
        for (int i = 0; i < 10; i++) bitrev10[i] = v[9 - i];
    endfunction

    logic fault;
    assign fault = fault_pass || fe_lost;

    // ------------------------------------------------------------------------
    // Window descriptors, one per capture half (window symbol parity)
    // ------------------------------------------------------------------------
    // Symbol, offset, phase and guard sit in LUT memory. The low symbol
    // bits and the usable flag are also kept in flip-flops for the pick.
    logic [80:0]      desc_mem [0:1];
    logic [80:0]      desc_word;
    logic [1:0][7:0]  desc_low;
    logic [1:0]       desc_usable;
    logic [1:0]       desc_pending;
    logic [1:0][6:0]  desc_pilots;
    logic             capture_half;

    // ---- pilot capture ----
    logic        res_valid_q;
    logic [9:0]  res_bin_q;
    logic [35:0] res_data_q;

    always_ff @(posedge clk_proc) begin
        if (rst) begin
            res_valid_q <= 1'b0;
        end else begin
            res_valid_q <= res_valid;
            res_bin_q   <= bitrev10(res_index);
            res_data_q  <= {res_im, res_re};
        end
    end

    // Pilot k = 12p - 414 sits at bin b with b[1:0] = 2. With c = b >> 2,
    // the offset (c + 104) mod 256 is 3p, and 208 or more falls between the
    // pilots on either side of DC.
    logic [7:0]  res_offset;
    logic [1:0]  res_low3, res_high3;
    logic        res_is_pilot;
    logic        res_capture;

    // x mod 3 from its base-4 digits, since 4 = 1 mod 3
    function automatic logic [1:0] digits_mod3(input logic [3:0] v);
        case (v)
            4'd0, 4'd3, 4'd6, 4'd9, 4'd12, 4'd15: return 2'd0;
            4'd1, 4'd4, 4'd7, 4'd10, 4'd13:       return 2'd1;
            default:                              return 2'd2;
        endcase
    endfunction

    assign res_offset   = res_bin_q[9:2] + 8'd104;
    assign res_low3     = digits_mod3(res_offset[3:0]);
    assign res_high3    = digits_mod3(res_offset[7:4]);
    assign res_capture  = res_valid_q && res_bin_q[1:0] == 2'b10;
    assign res_is_pilot = res_capture && res_offset <= 8'd207
                          && (res_low3 == 2'd0 ? res_high3 == 2'd0 : res_low3 + res_high3 == 2'd3);

    // Every bin with b[1:0] = 2 is written at its offset, and the pass reads
    // only the offsets 3p, so the pilot test stays off the write port.
    // A window is picked only when all its pilots are in, and the next
    // window of the same half comes two symbols later, so the pass never
    // reads a pilot as it is written. No collision bypass is needed.
    (* no_rw_check *) logic [35:0] capture_mem [0:511];
    logic [8:0]  capture_raddr, capture_waddr;
    logic [35:0] capture_q;

    assign capture_waddr = {capture_half, res_offset};

    always_ff @(posedge clk_proc) begin
        if (res_capture) capture_mem[capture_waddr] <= res_data_q;
        capture_q <= capture_mem[capture_raddr];
    end

    // descriptor release by the sequencer
    logic       window_release;
    logic       window_half;

    // Pilots are counted a cycle after capture to keep the pilot test off
    // the counters.
    logic counted_pilot, counted_half;

    always_ff @(posedge clk_proc) begin
        counted_pilot <= 1'b0;
        if (rst) begin
            desc_pending <= '0;
            desc_pilots  <= '0;
            capture_half <= 1'b0;
        end else begin
            counted_pilot <= res_is_pilot;
            counted_half  <= capture_half;
            if (window_release) desc_pending[window_half] <= 1'b0;
            if (counted_pilot && desc_pilots[counted_half] != 7'd70)
                desc_pilots[counted_half] <= desc_pilots[counted_half] + 7'd1;
            if (win_valid) begin
                capture_half                     <= win_symbol[0];
                desc_low[win_symbol[0]]          <= win_symbol[7:0];
                desc_usable[win_symbol[0]]       <= win_usable;
                desc_pending[win_symbol[0]]      <= 1'b1;
                desc_pilots[win_symbol[0]]       <= '0;
            end
        end
    end

    always_ff @(posedge clk_proc)
        if (win_valid)
            desc_mem[win_symbol[0]] <= {win_meters_ok || !METER_GUARD, win_phase, win_offset, win_symbol};

    // Readiness is registered, and a descriptor written or released in that
    // cycle reads as not ready, so the pick never sees a stale half.
    logic [1:0] desc_ready;

    always_ff @(posedge clk_proc) begin
        if (rst) begin
            desc_ready <= '0;
        end else begin
            for (int h = 0; h < 2; h++)
                desc_ready[h] <= desc_pending[h] && (desc_pilots[h] == 7'd70 || !desc_usable[h])
                                 && !(win_valid && win_symbol[0] == h[0])
                                 && !(window_release && window_half == h[0]);
        end
    end

    logic       window_any;
    logic       window_pick;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0] desc_age;   // sign only
    /* verilator lint_on UNUSEDSIGNAL */
    assign desc_age    = desc_low[1] - desc_low[0];
    assign window_any  = desc_ready[0] || desc_ready[1];
    assign window_pick = (desc_ready[0] && desc_ready[1]) ? desc_age[7] : desc_ready[1];


    // ------------------------------------------------------------------------
    // Index records, four slots of 512 words (slot = symbol mod 4)
    // ------------------------------------------------------------------------
    // A slot is fetched only while no build or pass reads it (a build waits
    // for its record, and a window's slot is fetched again four symbols
    // later), so the memory needs no collision bypass.
    (* no_rw_check *) logic [15:0] record_mem [0:2047];
    logic [10:0] record_raddr;
    logic [15:0] record_q;

    logic [3:0][3:0]  slot_tag;
    logic [3:0]       slot_done;
    logic [3:0]       slot_ok;

    logic        fetch_busy;
    logic [8:0]  fetch_count;
    logic        want_valid;
    logic [31:0] want_symbol;

    // Tags hold symbol bits 5:2 beside the slot index. Every valid bit is
    // cleared when the build sequence breaks, so a live tag is never more
    // than a few symbols from the builds and the short compare is exact.
    function automatic logic slot_has(input logic [3:0][3:0] tags, input logic [3:0] done,
                                      input logic [5:0] symbol);
        return tags[symbol[1:0]] == symbol[5:2] && done[symbol[1:0]];
    endfunction

    logic sequence_break;
    logic fetch_stale;
    logic fetch_start;
    logic build_hold, build_go;

    always_ff @(posedge clk_proc) begin
        if (fetch_busy && pf_word_valid && fetch_count < 9'd420)
            record_mem[{pf_symbol[1:0], fetch_count}] <= pf_word;
        record_q <= record_mem[record_raddr];
    end

    always_ff @(posedge clk_proc) begin
        pf_req <= 1'b0;
        if (rst) begin
            fetch_busy  <= 1'b0;
            fetch_count <= '0;
            pf_symbol   <= '0;
            fetch_stale <= 1'b0;
            slot_tag    <= '0;
            slot_done   <= '0;
            slot_ok     <= '0;
        end else begin
            if (fetch_busy) begin
                if (pf_word_valid && fetch_count != 9'd511) fetch_count <= fetch_count + 9'd1;
                if (pf_done) begin
                    fetch_busy                <= 1'b0;
                    fetch_stale               <= 1'b0;
                    slot_done[pf_symbol[1:0]] <= !fetch_stale;
                    slot_ok[pf_symbol[1:0]]   <= pf_ok && fetch_count == 9'd420;
                end
            end else if (fetch_start) begin
                pf_req                      <= 1'b1;
                pf_symbol                   <= want_symbol;
                fetch_busy                  <= 1'b1;
                fetch_count                 <= '0;
                slot_tag[want_symbol[1:0]]  <= want_symbol[5:2];
                slot_done[want_symbol[1:0]] <= 1'b0;
            end

            // A fetch still open at a break completes into no slot.
            if (sequence_break) begin
                slot_done   <= '0;
                fetch_stale <= fetch_busy && !pf_done;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Gain states and build tables
    // ------------------------------------------------------------------------
    // state_mem: {imaginary, p}, 24-bit LMS states
    // gain_mem, step_mem: {version, p}, version = symbol parity of the build
    // The pass writes the states in phases 4 and 0 and uses the words read
    // in phases 5 and 2, so no collision bypass is needed.
    (* no_rw_check *) logic [23:0] state_mem [0:255];
    logic [7:0]  state_raddr, state_waddr;
    logic        state_we;
    logic [23:0] state_wdata, state_q;

    always_ff @(posedge clk_proc) begin
        if (state_we) state_mem[state_waddr] <= state_wdata;
        state_q <= state_mem[state_raddr];
    end

    // Gain and step sit side by side in two block RAMs, so a segment of the
    // build reads both in one cycle. The pass writes pilot p - 2 while it
    // reads p - 1, and the step words are read only in the build, so the
    // memories are marked to keep synthesis from adding a collision bypass.
    (* no_rw_check *) logic [35:0] gain_mem [0:255];
    (* no_rw_check *) logic [35:0] step_mem [0:255];
    logic [7:0]  table_raddr, gain_waddr, step_waddr;
    logic        gain_we, step_we;
    logic [35:0] gain_wdata, step_wdata, gain_q, step_q;

    always_ff @(posedge clk_proc) begin
        if (gain_we) gain_mem[gain_waddr] <= gain_wdata;
        gain_q <= gain_mem[table_raddr];
    end

    always_ff @(posedge clk_proc) begin
        if (step_we) step_mem[step_waddr] <= step_wdata;
        step_q <= step_mem[table_raddr];
    end

    logic [11:0] level [0:15];
    initial $readmemh({TABLE_DIR, "/qam_level16.mem"}, level);

    // ------------------------------------------------------------------------
    // Shared multipliers
    // ------------------------------------------------------------------------
    // The four products of x u, with x and u complex. Each operand is taken
    // a cycle after its select and each product a cycle after that, in the
    // multiplier's own registers. Products 2 and 3 hold through phase 5 of
    // the pass.
    logic signed [17:0] mul_x_re_d, mul_x_im_d, mul_u_re_d, mul_u_im_d;
    logic signed [35:0] mul_p0, mul_p1, mul_p2, mul_p3;
    logic               mul_cross_load;

    gy_track_mult mul_0 (.clk(clk_proc), .load(1'b1), .a_next(mul_x_re_d), .b_next(mul_u_re_d), .product(mul_p0));
    gy_track_mult mul_1 (.clk(clk_proc), .load(1'b1), .a_next(mul_x_im_d), .b_next(mul_u_im_d), .product(mul_p1));
    gy_track_mult mul_2 (.clk(clk_proc), .load(mul_cross_load), .a_next(mul_x_im_d), .b_next(mul_u_re_d),
                         .product(mul_p2));
    gy_track_mult mul_3 (.clk(clk_proc), .load(mul_cross_load), .a_next(mul_x_re_d), .b_next(mul_u_im_d),
                         .product(mul_p3));

    // One adder per component forms x u or x conj(u), as the registered
    // selects say. Only E in phase 0 of the pass and Z in the build take
    // x u, every other product is taken as x conj(u). Each component has a
    // select register of its own to halve the fanout ahead of the adder.
    logic               subtract_re, subtract_im;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [38:0] product_re_guard, product_im_guard;   // bit 0 is the guard
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [37:0] product_re, product_im;
    assign product_re_guard = {38'(mul_p0), 1'b1} + {38'(mul_p1) ^ {38{subtract_re}}, subtract_re};
    assign product_im_guard = {38'(mul_p2), 1'b1} + {38'(mul_p3) ^ {38{subtract_im}}, subtract_im};
    assign product_re       = product_re_guard[38:1];
    assign product_im       = product_im_guard[38:1];

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    typedef enum logic [3:0] {
        SQ_INIT, SQ_IDLE, SQ_BUILD_LOAD, SQ_BUILD, SQ_BUILD_DRAIN, SQ_SETUP, SQ_PASS,
        SQ_ALU, SQ_UPDATE
    } seq_t;
    seq_t seq;

    // Per symbol slot (symbol mod 4): the build, the mode in effect during
    // the symbol, and the cancel decision sent for its boundary. The mode is
    // mirrored from the builds because the replica path owns it.
    logic [3:0][3:0]  built_tag;
    logic [3:0]       built_any, built_unit, built_ok;
    logic [3:0][1:0]  mode_sym;
    logic [3:0][3:0]  intent_tag;
    logic [3:0]       intent_enter, intent_leave;
    logic [1:0]       mode_now;

    // build request
    logic        build_pending;
    logic [31:0] build_pending_symbol;
    logic        build_pending_unit;
    logic [1:0]  build_sym;       // low bits of the symbol being built
    logic [31:0] build_after;     // the symbol after it
    logic [31:0] pending_after;
    assign pending_after = build_pending_symbol + 32'd1;
    logic        build_unit;
    logic        build_record_ok;

    // window bookkeeping
    logic        done_any;
    logic [7:0]  done_symbol;
    logic [7:0]  build_wait_gap;
    logic        build_blocked;
    assign build_wait_gap = build_pending_symbol[7:0] - 8'd2 - done_symbol;
    // A build waits for the window two symbols back only when that symbol was
    // built with tracked gains, because only then can its update change them.
    logic [5:0]  build_back2;
    logic        build_tracked2;
    assign build_back2    = build_pending_symbol[5:0] - 6'd2;
    assign build_tracked2 = built_tag[build_back2[1:0]] == build_back2[5:2] && built_any[build_back2[1:0]]
                            && !built_unit[build_back2[1:0]] && built_ok[build_back2[1:0]];
    assign build_blocked  = build_tracked2 && !fault
                            && (!done_any || (!build_wait_gap[7] && build_wait_gap != '0));

    // current window
    logic [31:0]        w_symbol;
    logic               w_half;
    logic [23:0]        w_phase;
    logic [23:0]        w_offset;
    logic signed [24:0] offset_ext;
    assign offset_ext = 25'($signed(w_offset));
    logic               w_usable;
    logic               w_meters_ok;
    logic [1:0]         w_mode;
    logic               w_fll;
    logic               w_gain_en;
    logic [3:0]         w_mg;

    // tracking counters and estimate
    logic [12:0]        valid_windows;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [47:0] a_avg, b_avg;   // status shows bits 47:16
    /* verilator lint_on UNUSEDSIGNAL */
    logic               last_valid;

    // init pass
    logic [8:0] init_count;

    // pass frame counters
    logic [6:0] pass_frame;
    logic [2:0] pass_phase;

    // ---- pass datapath registers ----
    logic signed [25:0] kA;          // k_p A mod 2^26
    logic signed [25:0] kA_step;     // 12 A
    logic [8:0]         sign_word;   // 6p + 3
    logic [11:0]        nco_index;
    logic signed [17:0] nco_cos, nco_sin;
    logic [1:0]         pa_sign, pa_sign_cur, pa_sign_prev;
    logic signed [17:0] pa_g_re, pa_g_im;
    logic signed [23:0] pa_st;
    logic signed [17:0] pa_e_re, pa_e_im, pa_ep_re, pa_ep_im;
    logic signed [19:0] pa_s_re, pa_s_im;
    logic signed [17:0] pa_v_re, pa_v_im;
    logic signed [23:0] pa_ns;
    logic signed [28:0] pa_delta;
    logic               pa_round;
    logic signed [17:0] pa_gn_re, pa_gn_im;
    logic signed [38:0] pa_a_term;
    logic               pa_a_negate;
    logic signed [17:0] pa_u_re, pa_u_im;
    logic signed [17:0] pa_v4_re, pa_v4_im;
    logic signed [17:0] pa_step_re, pa_step_im;
    logic signed [31:0] pa_pp_re, pa_pp_im;
    logic [35:0]        pa_b_term;

    // ---- pass op validity: op group g handles pilot pass_frame - g ----
    logic [6:0] pilot0, pilot1, pilot2;
    logic       op0, op1, op2;
    assign pilot0 = pass_frame;
    assign pilot1 = pass_frame - 7'd1;
    assign pilot2 = pass_frame - 7'd2;
    assign op0 = seq == SQ_PASS && pass_frame < 7'd70;
    assign op1 = seq == SQ_PASS && pass_frame >= 7'd1 && pass_frame < 7'd71;
    assign op2 = seq == SQ_PASS && pass_frame >= 7'd2 && pass_frame < 7'd72;

    // ---- NCO ----
    gy_track_nco #(.TABLE_DIR(TABLE_DIR)) nco (
        .clk_proc (clk_proc),
        .index    (nco_index),
        .cos_out  (nco_cos),
        .sin_out  (nco_sin)
    );

    // ---- angles, loop gains and estimate ----
    logic               alu_start, alu_done, avg_clear;
    logic [2:0]         sum_addr, sum_addr_next, sum_raddr_next;
    logic signed [47:0] sum_word;
    logic signed [51:0] alu_result;
    logic               wr_dtheta, wr_df, wr_dpos, wr_drho, wr_dnu;
    logic               thr_pass;

    gy_track_alu #(.TABLE_DIR(TABLE_DIR)) alu (
        .clk_proc   (clk_proc),
        .rst        (rst),
        .start      (alu_start),
        .fll        (w_fll),
        .cancel     (w_mode == MODE_CANCEL),
        .last_valid (last_valid),
        .avg_clear  (avg_clear),
        .pass_next  (seq == SQ_SETUP || seq == SQ_PASS),
        .pass_addr  (sum_raddr_next),
        .sum_addr   (sum_addr),
        .sum_word   (sum_word),
        .kp_phi     (cfg_kp_phi),
        .ki_phi     (cfg_ki_phi),
        .kp_tau     (cfg_kp_tau),
        .ki_tau     (cfg_ki_tau),
        .k_fll      (cfg_k_fll),
        .k_est      (cfg_k_est),
        .k_rate     (cfg_k_rate),
        .rate_step  (cfg_rate_on && !cfg_rate_hold),
        .t_enter    (cfg_t_enter),
        .t_exit     (cfg_t_exit),
        .done       (alu_done),
        .result     (alu_result),
        .wr_dtheta  (wr_dtheta),
        .wr_df      (wr_df),
        .wr_dpos    (wr_dpos),
        .wr_drho    (wr_drho),
        .wr_dnu     (wr_dnu),
        .thr_pass   (thr_pass),
        .a_avg      (a_avg),
        .b_avg      (b_avg)
    );

    // ---- build datapath ----
    logic [9:0]         bin;
    logic [6:0]         segment;
    logic [7:0]         seg_left;
    logic signed [22:0] acc_re, acc_im;
    logic signed [17:0] step_re, step_im;
    logic [3:0]         load_count;
    logic [2:0]         drain_count;

    // stage 1: bin issued and index picked, stage 2: levels, stage 3:
    // multiply issue. The record word is read a bin ahead, so the block RAM
    // output goes only through the byte pick before its register.
    logic               b1_valid, b1_zero;
    logic [7:0]         b1_index;
    logic signed [17:0] b1_g_re, b1_g_im;
    logic               b2_valid;
    logic               b3_valid, b4_valid;

    function automatic logic [6:0] seg_pilot(input logic [6:0] e);
        if (e <= 7'd34) return e + 7'd34;
        if (e == 7'd35) return 7'd69;
        if (e <= 7'd37) return 7'd0;
        return e - 7'd38;
    endfunction

    function automatic logic [7:0] seg_length(input logic [6:0] e);
        if (e == 7'd0 || e == 7'd37 || e == 7'd72) return 8'd6;
        if (e == 7'd35) return 8'd7;
        if (e == 7'd36) return 8'd183;
        return 8'd12;
    endfunction

    // active subcarrier a of bin b + 1, word a >> 1 of the record, and the
    // byte of bin b (a odd in the high byte)
    /* verilator lint_off UNUSEDSIGNAL */
    logic [9:0] ahead_active;
    /* verilator lint_on UNUSEDSIGNAL */
    logic       bin_high;
    logic       bin_zero;
    assign ahead_active = (bin <= 10'd419) ? bin + 10'd420 : bin - 10'd603;
    assign bin_high     = (bin <= 10'd420) ? !bin[0] : bin[0];
    assign bin_zero   = bin == 10'd0 || (bin > 10'd420 && bin < 10'd604) || !build_record_ok;

    // ------------------------------------------------------------------------
    // Memory addressing and multiplier operands
    // ------------------------------------------------------------------------
    always_comb begin
        capture_raddr = {w_half, {pilot0, 1'b0} + {1'b0, pilot0}};
        record_raddr  = {w_symbol[1:0], sign_word - ((pilot0 >= 7'd35) ? 9'd1 : 9'd0)};
        state_raddr   = {1'b0, pilot1};
        table_raddr   = {w_symbol[0], pilot1};
        state_we      = 1'b0;
        state_waddr   = {1'b0, pilot1};
        state_wdata   = pa_ns;
        gain_we       = 1'b0;
        gain_waddr    = {w_symbol[0], pilot2};
        gain_wdata    = {pa_gn_im, pa_gn_re};
        step_we       = 1'b0;
        step_waddr    = {w_symbol[0], pilot2 - 7'd1};
        step_wdata    = {pa_step_im, pa_step_re};

        if (seq == SQ_BUILD_LOAD || seq == SQ_BUILD) begin
            record_raddr = {build_sym[1:0], ahead_active[9:1]};
            table_raddr  = {build_sym[0], seg_pilot(segment + 7'd1)};
            if (seq == SQ_BUILD_LOAD)
                table_raddr = {build_sym[0], 7'd34};
        end

        if (seq == SQ_INIT) begin
            // four cycles a pilot: both states, and both table versions twice
            state_we    = init_count[1] == 1'b0;
            state_waddr = {init_count[0], init_count[8:2]};
            state_wdata = init_count[0] ? {{2{cfg_gain_init[31]}}, cfg_gain_init[31:16], 6'b0}
                                        : {{2{cfg_gain_init[15]}}, cfg_gain_init[15:0], 6'b0};
            gain_we     = 1'b1;
            gain_waddr  = {init_count[1], init_count[8:2]};
            gain_wdata  = {{2{cfg_gain_init[31]}}, cfg_gain_init[31:16], {2{cfg_gain_init[15]}}, cfg_gain_init[15:0]};
            step_we     = 1'b1;
            step_waddr  = {init_count[1], init_count[8:2]};
        end

        if (seq == SQ_PASS) begin
            // state of pilot p + 1 read in turn, real then imaginary
            if (pass_phase == 3'd2) state_raddr = {1'b1, pilot1};
            if (pass_phase == 3'd4 && op1) begin
                state_we    = 1'b1;
                state_waddr = {1'b0, pilot1};
            end
            if (pass_phase == 3'd0 && op2) begin
                state_we    = 1'b1;
                state_waddr = {1'b1, pilot2};
            end
            if (pass_phase == 3'd1 && op2) gain_we = 1'b1;
            if (pass_phase == 3'd4 && op2 && pilot2 != 7'd0) step_we = 1'b1;
        end
    end

    // Products are read only in the build and the pass. The build passes its
    // index levels through pa_e and its gains through pa_g, so every other
    // state takes those two.
    always_comb begin
        mul_x_re_d = pa_e_re; mul_x_im_d = pa_e_im;
        mul_u_re_d = pa_g_re; mul_u_im_d = pa_g_im;
        if (seq == SQ_PASS) begin
            case (pass_phase)
                3'd3: begin   // E = R (cos, sin)
                    mul_x_re_d = capture_q[17:0]; mul_x_im_d = capture_q[35:18];
                    mul_u_re_d = nco_cos;         mul_u_im_d = nco_sin;
                end
                3'd2: begin   // E_p conj(E_p-1)
                    mul_u_re_d = pa_ep_re; mul_u_im_d = pa_ep_im;
                end
                3'd4: begin   // U = V conj(G)
                    mul_x_re_d = pa_v_re; mul_x_im_d = pa_v_im;
                end
                3'd0: begin   // V_p conj(V_p-4)
                    mul_x_re_d = pa_v_re;  mul_x_im_d = pa_v_im;
                    mul_u_re_d = pa_v4_re; mul_u_im_d = pa_v4_im;
                end
                3'd1: begin   // 5461 G_new
                    mul_x_re_d = pa_gn_re;  mul_x_im_d = pa_gn_im;
                    mul_u_re_d = STEP_GAIN; mul_u_im_d = STEP_GAIN;
                end
                default: begin   // |G|^2
                    mul_x_re_d = pa_g_re; mul_x_im_d = pa_g_im;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Pilot pass datapath
    // ------------------------------------------------------------------------
    // Each pilot takes six cycles, with the phases in the order 0, 1, 5, 2,
    // 3, 4. Phase 5 forms |G|^2 on the multipliers, so that every phase is one
    // complex product. Op group g works on pilot pass_frame - g, and every
    // register below is written once per frame at a fixed phase and read
    // before the same phase comes round again.
    logic signed [28:0] delta;
    logic signed [17:0] e_re_next, e_im_next;

    // phi_p = -((k_p A) >> 2) - theta_c, table index rnd(phi_p, 12)
    logic [23:0] phi;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [24:0] phi_round;
    /* verilator lint_on UNUSEDSIGNAL */
    assign phi       = ~kA[25:2] + 24'd1 - w_phase;
    assign phi_round = {1'b0, phi} + 25'd2048;

    assign e_re_next = rnd16_sat18(product_re);
    assign e_im_next = rnd16_sat18(product_im);

    // ---- shared rounding by 14 ----
    // U in the pass and Z in the build take one rounder.
    logic signed [17:0] r14_re, r14_im;

    always_ff @(posedge clk_proc) begin
        subtract_re <= !(seq == SQ_PASS && pass_phase != 3'd4);
        subtract_im <= seq == SQ_PASS && pass_phase != 3'd4;
    end

    assign r14_re = rnd14_sat18(product_re);
    assign r14_im = rnd14_sat18(product_im);

    // S = sI (E.re + q E.im, E.im - q E.re) with q = sI sQ, so each
    // component takes one add or subtract and one conditional negation.
    /* verilator lint_off UNUSEDSIGNAL */
    function automatic logic signed [19:0] pilot_term(input logic signed [17:0] a, input logic signed [17:0] b,
                                                      input logic subtract, input logic negate);
        logic [19:0] sum;      // bit 0 is the guard
        logic [20:0] result;
        sum    = {19'(a), 1'b1} + {19'(b) ^ {19{subtract}}, subtract};
        result = {20'($signed(sum[19:1])) ^ {20{negate}}, 1'b1} + {20'd0, negate};
        return $signed(result[20:1]);
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // sh(S, 9 - m_g) = rnd(S 2^9, m_g), taken as (S 2^9) >> m_g plus the
    // last bit shifted out, which enters the state add as its carry. Only
    // m_g of 10 or more shifts out a bit of S.
    logic signed [19:0] delta_s;
    logic               delta_round;
    assign delta_s     = (pass_phase == 3'd2) ? pa_s_re : pa_s_im;
    assign delta       = $signed({delta_s, 9'b0}) >>> w_mg;
    assign delta_round = w_mg >= 4'd10 && delta_s[5'(w_mg - 4'd10)];

    // state plus step, the carry through a guard bit
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [29:0] state_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    assign state_sum = {29'(pa_st), 1'b1} + {29'(pa_delta), pa_round};

    // Re(S_p conj(S_p-1)) from E_p conj(E_p-1): the pilot signs turn it into
    // +-2 times the real or the imaginary part.
    logic        sgn_i, sgn_q, sgn_ip, sgn_qp;
    logic        same_i, same_q;
    logic signed [37:0] a_pick;
    logic               a_negate;
    assign sgn_i  = pa_sign_cur[1];
    assign sgn_q  = pa_sign_cur[0];
    assign sgn_ip = pa_sign_prev[1];
    assign sgn_qp = pa_sign_prev[0];
    assign same_i = sgn_i == sgn_ip;
    assign same_q = sgn_q == sgn_qp;
    always_comb begin
        if (same_i == same_q) begin
            a_pick   = product_re;
            a_negate = !same_i;
        end else begin
            a_pick   = product_im;
            a_negate = (sgn_qp == sgn_i) && !(sgn_ip == sgn_q);
        end
    end

    always_ff @(posedge clk_proc) begin
        if (seq == SQ_PASS) begin
            case (pass_phase)
                3'd0: begin
                    if (op0) begin
                        nco_index <= phi_round[23:12];
                        kA        <= kA + kA_step;
                        sign_word <= sign_word + 9'd6;
                    end
                    if (op1) begin
                        pa_ep_re <= pa_e_re;
                        pa_ep_im <= pa_e_im;
                        pa_e_re  <= e_re_next;
                        pa_e_im  <= e_im_next;
                    end
                    if (op2) pa_gn_im <= gain_of(pa_ns);
                end
                3'd1: begin
                    if (op0)
                        pa_sign <= (pilot0 >= 7'd35) ? {record_q[15], record_q[11]} : {record_q[7], record_q[3]};
                    if (op1) begin
                        pa_s_re      <= pilot_term(pa_e_re, pa_e_im, pa_sign[1] != pa_sign[0], !pa_sign[1]);
                        pa_s_im      <= pilot_term(pa_e_im, pa_e_re, pa_sign[1] == pa_sign[0], !pa_sign[1]);
                        pa_sign_prev <= pa_sign_cur;
                        pa_sign_cur  <= pa_sign;
                        pa_g_re      <= gain_q[17:0];
                        pa_g_im      <= gain_q[35:18];
                    end
                    if (op2) begin
                        pa_u_re  <= r14_re;
                        pa_u_im  <= r14_im;
                    end
                end
                3'd2: begin
                    if (op1) begin
                        pa_v_re  <= sat18(25'(pa_g_re) + 25'($signed({pa_s_re, 3'b0})));
                        pa_v_im  <= sat18(25'(pa_g_im) + 25'($signed({pa_s_im, 3'b0})));
                        pa_delta <= w_gain_en ? delta : 29'sd0;
                        pa_round <= w_gain_en && delta_round;
                        pa_st    <= state_q;
                    end
                    if (op2) begin
                        pa_step_re <= rnd16_sat18(38'($signed(mul_p0[31:0]) - pa_pp_re));
                        pa_step_im <= rnd16_sat18(38'($signed(mul_p1[31:0]) - pa_pp_im));
                        pa_pp_re   <= mul_p0[31:0];
                        pa_pp_im   <= mul_p1[31:0];
                    end
                end
                3'd3: begin
                    if (op1) begin
                        pa_ns    <= sat24(state_sum[29:1]);
                        pa_delta <= w_gain_en ? delta : 29'sd0;
                        pa_round <= w_gain_en && delta_round;
                        pa_st    <= state_q;
                    end
                    // squares, so the sum is never negative
                    pa_b_term <= 36'(product_re[37:6]);
                end
                3'd4: begin
                    if (op1) begin
                        // negated as the complement here and a carry in the sum
                        pa_a_term   <= {a_pick, 1'b0} ^ {39{a_negate}};
                        pa_a_negate <= a_negate;
                        pa_ns     <= sat24(state_sum[29:1]);
                        pa_gn_re  <= gain_of(pa_ns);
                    end
                end
                default: ;
            endcase
        end else if (seq == SQ_SETUP) begin
            // k_0 A = -414 A, 414 = 512 - 64 - 32 - 2
            kA      <= {offset_ext[19:0], 6'b0} + {offset_ext[20:0], 5'b0} + {offset_ext[24:0], 1'b0}
                       - {offset_ext[16:0], 9'b0};
            kA_step <= {offset_ext[22:0], 3'b0} + {offset_ext[23:0], 2'b0};
        end else if (seq == SQ_INIT) begin
            // zero steps, written on the second of each pair of init writes
            pa_step_re <= '0;
            pa_step_im <= '0;
        end else if (seq == SQ_IDLE) begin
            sign_word <= 9'd3;
        end

        // build operands, index levels and gains
        // The zero flag enters the table address so that synthesis cannot
        // move the index register behind the table and put the record read
        // back in front of it. The level of a zero bin is never used.
        if (b1_valid) begin
            pa_e_re <= b1_zero ? 18'sd0 : 18'($signed(level[b1_index[7:4] ^ {4{b1_zero}}]));
            pa_e_im <= b1_zero ? 18'sd0 : 18'($signed(level[b1_index[3:0] ^ {4{b1_zero}}]));
            pa_g_re <= b1_g_re;
            pa_g_im <= b1_g_im;
        end
    end

    // ---- pilot sums ----
    // The six sums sit in LUT memory and share one adder, each in a phase
    // of its own. Q_tau's imaginary part is added in phase 2 from the
    // products of phase 5, which multipliers 2 and 3 hold for it. The serial
    // unit reads the sums through the same port after the pass.
    localparam logic [2:0] SUM_TAU_RE = 3'd0;
    localparam logic [2:0] SUM_TAU_IM = 3'd1;
    localparam logic [2:0] SUM_PHI_RE = 3'd2;
    localparam logic [2:0] SUM_PHI_IM = 3'd3;
    localparam logic [2:0] SUM_A      = 3'd4;
    localparam logic [2:0] SUM_B      = 3'd5;
    localparam logic [2:0] SUM_ZERO   = 3'd7;

    // The frame conditions are registered as the frame count steps, to keep
    // the count compares off the adder.
    logic sum_active, sum_first, sum_tau, sum_tau_first, sum_a;

    always_ff @(posedge clk_proc) begin
        if (seq != SQ_PASS) begin
            sum_active <= 1'b0;
        end else if (pass_phase == 3'd4) begin
            sum_active    <= pass_frame >= 7'd1 && pass_frame <= 7'd70;
            sum_first     <= pass_frame == 7'd1;
            sum_tau       <= pass_frame >= 7'd5;
            sum_tau_first <= pass_frame == 7'd5;
            sum_a         <= pass_frame != 7'd1;
        end
    end

    // A sum is written only in the frames that add to it, and its first add
    // reads word 7, which is never written, in place of the stale sum. So
    // neither the term nor the stored sum needs a gate. Sums that a window
    // does not add to are not read by the serial unit in that window.
    logic signed [47:0] sum_mem [0:7];
    logic signed [47:0] sum_term;
    logic               sum_enable, sum_carry;
    logic [2:0]         sum_waddr;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [48:0]        sum_next;   // bit 0 is the guard
    /* verilator lint_on UNUSEDSIGNAL */

    initial for (int i = 0; i < 8; i++) sum_mem[i] = '0;

    // The address is registered in the serial unit, from the sum of the next
    // phase during the pass.
    always_comb begin
        sum_addr_next  = SUM_A;
        sum_raddr_next = (pass_frame == 7'd2) ? SUM_ZERO : SUM_A;
        if (seq == SQ_PASS) begin
            case (pass_phase)
                3'd0: begin
                    sum_addr_next  = SUM_B;
                    sum_raddr_next = sum_first ? SUM_ZERO : SUM_B;
                end
                3'd1: begin
                    sum_addr_next  = SUM_TAU_RE;
                    sum_raddr_next = sum_tau_first ? SUM_ZERO : SUM_TAU_RE;
                end
                3'd5: begin
                    sum_addr_next  = SUM_TAU_IM;
                    sum_raddr_next = sum_tau_first ? SUM_ZERO : SUM_TAU_IM;
                end
                3'd2: begin
                    sum_addr_next  = SUM_PHI_RE;
                    sum_raddr_next = sum_first ? SUM_ZERO : SUM_PHI_RE;
                end
                3'd3: begin
                    sum_addr_next  = SUM_PHI_IM;
                    sum_raddr_next = sum_first ? SUM_ZERO : SUM_PHI_IM;
                end
                default: ;
            endcase
        end
    end

    always_ff @(posedge clk_proc)
        sum_waddr <= sum_addr_next;

    always_comb begin
        sum_term   = 48'(product_re);
        sum_enable = sum_active && sum_tau && w_usable;
        sum_carry  = 1'b0;
        if (seq == SQ_PASS) begin
            case (pass_phase)
                3'd0: begin
                    sum_term   = 48'(pa_a_term);
                    sum_enable = sum_active && sum_a && w_gain_en;
                    sum_carry  = pa_a_negate;
                end
                3'd1: begin
                    sum_term   = 48'($signed({1'b0, pa_b_term}));
                    sum_enable = sum_active && w_gain_en;
                end
                3'd2: begin
                    sum_term   = 48'(product_im);
                end
                3'd3: begin
                    sum_term   = 48'(pa_u_re);
                    sum_enable = sum_active && w_usable;
                end
                3'd4: begin
                    sum_term   = 48'(pa_u_im);
                    sum_enable = sum_active && w_usable;
                end
                default: ;
            endcase
        end
    end

    assign sum_word = sum_mem[sum_addr];
    assign sum_next = {sum_word, 1'b1} + {sum_term, sum_carry};

    always_ff @(posedge clk_proc) begin
        if (sum_enable) sum_mem[sum_waddr] <= sum_next[48:1];
    end

    assign mul_cross_load = !(seq == SQ_PASS && pass_phase == 3'd5);

    // ---- V four pilots back ----
    // V_p is kept in an eight-word LUT memory and read as V_(p-4) in phase 0.
    // Pilots below 4 read an older window, which Q_tau never adds.
    logic [35:0] v_delay [0:7];
    logic [2:0]  v_back;

    assign v_back = {~pilot2[2], pilot2[1:0]};
    assign {pa_v4_im, pa_v4_re} = v_delay[v_back];

    always_ff @(posedge clk_proc) begin
        if (seq == SQ_PASS && pass_phase == 3'd3 && op1)
            v_delay[pilot1[2:0]] <= {pa_v_im, pa_v_re};
    end

    // ------------------------------------------------------------------------
    // Build datapath
    // ------------------------------------------------------------------------
    always_ff @(posedge clk_proc) begin
        if (seq == SQ_BUILD_LOAD) begin
            // pilot 34 first, then six steps bring t to 6 at DC
            if (load_count == 4'd3) begin
                acc_re  <= 23'($signed(gain_q[17:0]));
                acc_im  <= 23'($signed(gain_q[35:18]));
                step_re <= step_q[17:0];
                step_im <= step_q[35:18];
            end
            if (load_count > 4'd3) begin
                acc_re <= acc_re + 23'(step_re);
                acc_im <= acc_im + 23'(step_im);
            end
        end else if (seq == SQ_BUILD) begin
            // the next segment's words are read from its start
            if (seg_left == 8'd1) begin
                acc_re   <= 23'($signed(gain_q[17:0]));
                acc_im   <= 23'($signed(gain_q[35:18]));
                step_re  <= (segment + 7'd1 == 7'd35 || segment + 7'd1 == 7'd37) ? 18'sd0 : step_q[17:0];
                step_im  <= (segment + 7'd1 == 7'd35 || segment + 7'd1 == 7'd37) ? 18'sd0 : step_q[35:18];
            end else begin
                acc_re <= acc_re + 23'(step_re);
                acc_im <= acc_im + 23'(step_im);
            end
        end
    end

    always_ff @(posedge clk_proc) begin
        if (rst) begin
            b1_valid <= 1'b0;
            b2_valid <= 1'b0;
            b3_valid <= 1'b0;
            b4_valid <= 1'b0;
            z_valid  <= 1'b0;
        end else begin
            b1_valid <= seq == SQ_BUILD;
            b1_zero  <= bin_zero;
            b1_index <= bin_high ? record_q[15:8] : record_q[7:0];
            b1_g_re  <= build_unit ? UNIT_GAIN : sat18(25'(acc_re));
            b1_g_im  <= build_unit ? 18'sd0 : sat18(25'(acc_im));

            b2_valid <= b1_valid;

            b3_valid <= b2_valid;
            b4_valid <= b3_valid;
            z_valid  <= b4_valid;
            z_re     <= r14_re;
            z_im     <= r14_im;
        end
    end

    // Sequencer control
    // ------------------------------------------------------------------------
    // ---- cancel decisions and the mode mirror ----
    function automatic logic [1:0] mode_step(input logic [1:0] previous, input logic enter,
                                             input logic leave, input logic built);
        if (previous == MODE_CONVERGE) return enter ? MODE_CANCEL : MODE_CONVERGE;
        if (previous == MODE_CANCEL) return (leave || !built) ? MODE_CONVERGE : MODE_CANCEL;
        return previous;
    endfunction

    function automatic logic intent_of(input logic [3:0][3:0] tags, input logic [3:0] flags,
                                       input logic [5:0] symbol);
        return tags[symbol[1:0]] == symbol[5:2] && flags[symbol[1:0]];
    endfunction

    function automatic logic built_good(input logic [3:0][3:0] tags, input logic [3:0] any,
                                        input logic [3:0] ok, input logic [5:0] symbol);
        return tags[symbol[1:0]] == symbol[5:2] && any[symbol[1:0]] && ok[symbol[1:0]];
    endfunction

    logic [5:0]  w_next;
    logic [31:0] w_plus2;
    logic [1:0]  mode_after;
    logic        enter_cancel, leave_cancel;
    logic [1:0]  upd_mode_next;

    assign w_next     = w_symbol[5:0] + 6'd1;
    assign w_plus2    = w_symbol + 32'd2;
    assign mode_after = mode_step(w_mode, intent_of(intent_tag, intent_enter, w_next),
                                  intent_of(intent_tag, intent_leave, w_next),
                                  built_good(built_tag, built_any, built_ok, w_next));
    assign enter_cancel = w_usable && !w_fll && w_mode == MODE_CONVERGE && thr_pass && w_meters_ok;
    assign leave_cancel = w_usable && !w_fll && w_mode == MODE_CANCEL && (!thr_pass || !w_meters_ok);

    // The mode field names the mode from the boundary, predicted from the
    // mirror, so that the replica path reads 3 as enter and 2 as leave.
    always_comb begin
        upd_mode_next = mode_after;
        if (mode_after == MODE_CONVERGE) upd_mode_next = enter_cancel ? MODE_CANCEL : MODE_CONVERGE;
        if (mode_after == MODE_CANCEL)   upd_mode_next = leave_cancel ? MODE_CONVERGE : MODE_CANCEL;
    end

    // ---- build start: converge entry and the mode of the previous symbol ----
    logic [5:0]  build_prev;
    logic [1:0]  build_prev2;
    logic        build_entry, build_entry_q;
    logic [1:0]  build_prev_mode, build_prev_mode_q;
    assign build_prev  = build_pending_symbol[5:0] - 6'd1;
    assign build_prev2 = build_pending_symbol[1:0] - 2'd2;
    assign build_entry = !build_pending_unit
                         && !(built_tag[build_prev[1:0]] == build_prev[5:2] && built_any[build_prev[1:0]]
                              && !built_unit[build_prev[1:0]]);
    assign build_prev_mode = build_pending_unit ? MODE_ACQUIRE
                           : build_entry ? MODE_CONVERGE
                           : mode_step(mode_sym[build_prev2],
                                       intent_of(intent_tag, intent_enter, build_prev),
                                       intent_of(intent_tag, intent_leave, build_prev),
                                       built_good(built_tag, built_any, built_ok, build_prev));

    always_comb begin
        want_valid  = 1'b0;
        want_symbol = build_pending_symbol;
        if (seq == SQ_IDLE && build_pending && !build_blocked) want_valid = 1'b1;
        if (seq == SQ_BUILD_DRAIN) begin
            want_valid  = 1'b1;
            want_symbol = build_after;
        end
        if (sequence_break) want_valid = 1'b0;
    end

    // phase of the window being processed
    logic [12:0] fll_end, gear_end;
    assign fll_end  = {1'b0, cfg_n_fll};
    assign gear_end = 13'(cfg_n_fll) + 13'(cfg_n_gear);

    logic [1:0]  pick_mode;
    logic        pick_usable;
    logic        pick_fll;
    logic [5:0]  pick_symbol;
    assign desc_word   = desc_mem[window_pick];
    assign pick_symbol = window_pick ? desc_low[1][5:0] : desc_low[0][5:0];
    assign pick_mode   = mode_sym[pick_symbol[1:0]];
    assign pick_usable = desc_usable[window_pick]
                         && slot_tag[pick_symbol[1:0]] == pick_symbol[5:2]
                         && slot_done[pick_symbol[1:0]] && slot_ok[pick_symbol[1:0]];
    assign pick_fll    = pick_mode != MODE_CANCEL && valid_windows < fll_end;

    assign window_release = seq == SQ_IDLE && !sequence_break && !build_hold && window_any;
    assign window_half    = window_pick;

    logic init_then_build;

    // ---- build eligibility, one cycle ahead ----
    // A request, a break, a fetch start or an update in the same cycle may
    // change the answer, so any of them holds the idle state for a cycle
    // instead. The entry flag and the previous mode are registered with it.
    assign fetch_start = !fetch_busy && want_valid && !slot_has(slot_tag, slot_done, want_symbol[5:0]);

    always_ff @(posedge clk_proc) begin
        if (rst) begin
            build_hold <= 1'b0;
            build_go   <= 1'b0;
        end else begin
            build_entry_q     <= build_entry;
            build_prev_mode_q <= build_prev_mode;
            build_hold        <= build_req || (build_pending && !build_blocked);
            build_go          <= !build_req && !sequence_break && !fetch_start && seq != SQ_UPDATE
                                 && build_pending && !build_blocked
                                 && slot_has(slot_tag, slot_done, build_pending_symbol[5:0]);
        end
    end

    // ---- build sequence break ----
    // The break is registered to keep the 32-bit compare off the idle
    // decision, and the idle state waits out that cycle, so no stale tag is
    // ever looked up.
    logic        build_seen;

    always_ff @(posedge clk_proc) begin
        if (rst) begin
            sequence_break <= 1'b0;
        end else begin
            sequence_break <= build_req && (!build_seen || build_symbol != pending_after);
        end
    end

    // ---- step saturation ----
    // The position step, the position rate step and the Doppler rate step
    // share one saturator, at 41, 32 and 24 bits.
    logic        step_over;
    logic [40:0] step_limited;
    assign step_over    = wr_drho ? alu_result[51:31] != {21{alu_result[51]}}
                        : wr_dnu  ? alu_result[51:23] != {29{alu_result[51]}}
                                  : alu_result[51:39] != {13{alu_result[51]}};
    assign step_limited = !step_over ? alu_result[40:0]
                        : {{2{alu_result[51]}}, {7{!alu_result[51]}}, alu_result[51] ~^ wr_drho,
                           {7{!alu_result[51]}}, alu_result[51] ~^ wr_dnu, {23{!alu_result[51]}}};

    always_ff @(posedge clk_proc) begin
        upd_valid    <= 1'b0;
        build_done   <= 1'b0;
        alu_start    <= 1'b0;
        avg_clear    <= 1'b0;
        if (rst) begin
            seq                 <= SQ_INIT;
            init_count          <= '0;
            init_then_build     <= 1'b0;
            build_seen          <= 1'b0;
            built_tag           <= '0;
            built_any           <= '0;
            built_unit          <= '0;
            built_ok            <= '0;
            mode_sym            <= '0;
            intent_tag          <= '0;
            intent_enter        <= '0;
            intent_leave        <= '0;
            mode_now            <= MODE_PASS;
            build_pending       <= 1'b0;
            done_any            <= 1'b0;
            done_symbol         <= '0;
            valid_windows       <= '0;
            last_valid          <= 1'b0;
            build_ok            <= 1'b0;
            stat_record_invalid <= 1'b0;
            upd_symbol          <= '0;
            upd_dtheta          <= '0;
            upd_df              <= '0;
            upd_dpos            <= '0;
            upd_drho            <= '0;
            upd_dnu             <= '0;
            upd_mode            <= MODE_PASS;
        end else begin
            if (build_req) begin
                build_pending        <= 1'b1;
                build_pending_symbol <= build_symbol;
                build_pending_unit   <= build_unit_gain;
            end

            case (seq)
                SQ_INIT: begin
                    init_count <= init_count + 9'd1;
                    if (init_count == 9'd279) begin
                        init_count      <= '0;
                        init_then_build <= 1'b0;
                        if (init_then_build) seq <= SQ_BUILD_LOAD;
                        else                 seq <= SQ_IDLE;
                    end
                end

                SQ_IDLE: begin
                    if (sequence_break) begin
                        // tags clear in this cycle
                    end else if (build_hold) begin
                        if (build_go) begin
                            build_pending   <= build_req;
                            build_sym       <= build_pending_symbol[1:0];
                            build_after     <= pending_after;
                            build_unit      <= build_pending_unit;
                            build_record_ok <= slot_ok[build_pending_symbol[1:0]];
                            load_count      <= '0;
                            built_tag[build_pending_symbol[1:0]]    <= build_pending_symbol[5:2];
                            built_any[build_pending_symbol[1:0]]    <= 1'b1;
                            built_unit[build_pending_symbol[1:0]]   <= build_pending_unit;
                            built_ok[build_pending_symbol[1:0]]     <= slot_ok[build_pending_symbol[1:0]];
                            mode_sym[build_prev[1:0]]               <= build_prev_mode_q;
                            mode_now                                <= build_prev_mode_q;
                            if (build_entry_q) begin
                                // entry to converge: initial gains, cleared estimate
                                valid_windows   <= '0;
                                avg_clear       <= 1'b1;
                                last_valid      <= 1'b0;
                                init_then_build <= 1'b1;
                                seq             <= SQ_INIT;
                            end else begin
                                seq <= SQ_BUILD_LOAD;
                            end
                        end
                    end else if (window_any) begin
                        w_symbol    <= desc_word[31:0];
                        w_half      <= window_pick;
                        w_phase     <= desc_word[79:56];
                        w_offset    <= desc_word[55:32];
                        w_usable    <= pick_usable;
                        w_meters_ok <= desc_word[80];
                        w_mode      <= pick_mode;
                        w_fll       <= pick_fll;
                        w_gain_en   <= pick_usable && !pick_fll;
                        w_mg        <= (pick_mode != MODE_CANCEL && valid_windows < gear_end) ? cfg_m_conv : cfg_m_track;
                        pass_frame  <= '0;
                        pass_phase  <= '0;
                        seq         <= SQ_SETUP;
                    end
                end

                SQ_SETUP: seq <= SQ_PASS;

                SQ_BUILD_LOAD: begin
                    load_count <= load_count + 4'd1;
                    if (load_count == 4'd9) begin
                        bin      <= '0;
                        segment  <= '0;
                        seg_left <= seg_length(7'd0);
                        seq      <= SQ_BUILD;
                    end
                end

                SQ_BUILD: begin
                    bin <= bin + 10'd1;
                    if (seg_left == 8'd1) begin
                        segment  <= segment + 7'd1;
                        seg_left <= seg_length(segment + 7'd1);
                    end else begin
                        seg_left <= seg_left - 8'd1;
                    end
                    if (bin == 10'd1023) begin
                        drain_count <= '0;
                        seq         <= SQ_BUILD_DRAIN;
                    end
                end

                SQ_BUILD_DRAIN: begin
                    drain_count <= drain_count + 3'd1;
                    if (drain_count == 3'd5) begin
                        build_done          <= 1'b1;
                        build_ok            <= build_record_ok;
                        stat_record_invalid <= !build_record_ok;
                        seq                 <= SQ_IDLE;
                    end
                end

                SQ_PASS: begin
                    case (pass_phase)
                        3'd1:    pass_phase <= 3'd5;
                        3'd5:    pass_phase <= 3'd2;
                        3'd4:    pass_phase <= 3'd0;
                        default: pass_phase <= pass_phase + 3'd1;
                    endcase
                    if (pass_phase == 3'd4) pass_frame <= pass_frame + 7'd1;
                    if (pass_phase == 3'd4 && pass_frame == 7'd71) begin
                        if (w_usable) seq <= SQ_ALU;
                        else          seq <= SQ_UPDATE;
                        alu_start  <= w_usable;
                        upd_dtheta <= '0;
                        upd_df     <= '0;
                        upd_dpos   <= '0;
                        upd_drho   <= '0;
                        upd_dnu    <= '0;
                    end
                end

                SQ_ALU: begin
                    if (wr_dtheta) upd_dtheta <= alu_result[31:0];
                    if (wr_df)     upd_df     <= alu_result[31:0];
                    if (wr_dpos)   upd_dpos   <= step_limited;
                    if (wr_drho)   upd_drho   <= step_limited[31:0];
                    if (wr_dnu)    upd_dnu    <= step_limited[23:0];
                    if (alu_done) seq <= SQ_UPDATE;
                end

                SQ_UPDATE: begin
                    upd_valid   <= 1'b1;
                    upd_symbol  <= w_plus2;
                    upd_mode    <= upd_mode_next;
                    done_any    <= 1'b1;
                    done_symbol <= w_symbol[7:0];
                    last_valid  <= w_usable;
                    intent_tag[w_plus2[1:0]]    <= w_plus2[5:2];
                    intent_enter[w_plus2[1:0]]  <= enter_cancel;
                    intent_leave[w_plus2[1:0]]  <= leave_cancel;
                    if (w_usable && valid_windows != 13'h1fff)
                        valid_windows <= valid_windows + 13'd1;
                    seq <= SQ_IDLE;
                end

                default: seq <= SQ_IDLE;
            endcase

            if (fault || !cfg_enable) mode_now <= MODE_PASS;

            // A fault discards the stream, so the first build after it starts
            // a new sequence even when its symbol follows the last one. The
            // window two back was discarded and would never release it.
            if (build_req) build_seen <= 1'b1;
            if (fault || !cfg_enable) build_seen <= 1'b0;
            if (sequence_break) begin
                built_any    <= '0;
                intent_enter <= '0;
                intent_leave <= '0;
                done_any     <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------
    assign stat_mode   = fault ? MODE_PASS : mode_now;
    assign stat_supp_b = b_avg[47:16];
    assign stat_supp_a = a_avg[47:16];

`ifndef SYNTHESIS
    // ------------------------------------------------------------------------
    // Full-width tag shadows
    // ------------------------------------------------------------------------
    logic [3:0][31:0] slot_full, built_full, intent_full;
    logic [31:0]      w_next_full, back2_full, prev_full;
    assign w_next_full = w_symbol + 32'd1;
    assign back2_full  = build_pending_symbol - 32'd2;
    assign prev_full   = build_pending_symbol - 32'd1;

    always_ff @(posedge clk_proc) begin
        if (!rst) begin
            if (!fetch_busy && want_valid && !slot_has(slot_tag, slot_done, want_symbol[5:0]))
                slot_full[want_symbol[1:0]] <= want_symbol;
            if (seq == SQ_IDLE && !sequence_break && build_hold && build_go)
                built_full[build_pending_symbol[1:0]] <= build_pending_symbol;
            if (seq == SQ_UPDATE) intent_full[w_plus2[1:0]] <= w_plus2;
        end
    end

    function automatic logic far_from(input logic [31:0] tag, input logic [31:0] symbol);
        logic [31:0] distance;
        distance = symbol - tag;
        return $signed(distance) >= 32 || $signed(distance) <= -32;
    endfunction

    // A request that breaks the sequence moves the pending symbol a cycle
    // before the break clears the slots, and nothing looks a tag up in that
    // cycle, so the checks skip it. A front-end outage moves the build by
    // hundreds of symbols at once.
    always @(posedge clk_proc) begin
        if (!rst && build_seen && !sequence_break) begin
            for (int i = 0; i < 4; i++) begin
                if (slot_done[i] && far_from(slot_full[i], build_pending_symbol))
                    $error("gy_track: record slot %0d tag %0d is 32 or more symbols from build %0d",
                           i, slot_full[i], build_pending_symbol);
                if (built_any[i] && far_from(built_full[i], build_pending_symbol))
                    $error("gy_track: build slot %0d tag %0d is 32 or more symbols from build %0d",
                           i, built_full[i], build_pending_symbol);
                if ((intent_enter[i] || intent_leave[i]) && far_from(intent_full[i], build_pending_symbol))
                    $error("gy_track: decision slot %0d tag %0d is 32 or more symbols from build %0d",
                           i, intent_full[i], build_pending_symbol);
            end
            if (build_tracked2 != (built_full[back2_full[1:0]] == back2_full && built_any[back2_full[1:0]]
                                   && !built_unit[back2_full[1:0]] && built_ok[back2_full[1:0]]))
                $error("gy_track: short tag compare differs for build %0d", back2_full);
            if (build_entry != (!build_pending_unit && !(built_full[prev_full[1:0]] == prev_full
                                && built_any[prev_full[1:0]] && !built_unit[prev_full[1:0]])))
                $error("gy_track: short tag compare differs for build %0d", prev_full);
        end
        if (!rst && seq == SQ_UPDATE
            && built_good(built_tag, built_any, built_ok, w_next)
               != (built_full[w_next_full[1:0]] == w_next_full && built_any[w_next_full[1:0]]
                   && built_ok[w_next_full[1:0]]))
            $error("gy_track: short tag compare differs for window %0d", w_symbol);
        if (!rst && seq == SQ_UPDATE
            && intent_of(intent_tag, intent_enter | intent_leave, w_next)
               != (intent_full[w_next_full[1:0]] == w_next_full
                   && (intent_enter[w_next_full[1:0]] || intent_leave[w_next_full[1:0]])))
            $error("gy_track: short tag compare differs for decision %0d", w_next_full);
        if (!rst && seq == SQ_PASS && w_usable && res_is_pilot && capture_waddr[8] == w_half)
            $error("gy_track: pilot %0d captured into the half that the pass reads", res_offset / 3);
        if (!rst && seq == SQ_PASS && state_we && state_waddr == state_raddr
            && (pass_phase == 3'd5 || pass_phase == 3'd2))
            $error("gy_track: state write meets the state read at pilot %0d", pilot1);
        if (!rst && seq == SQ_PASS && w_usable && fetch_busy && pf_symbol[1:0] == w_symbol[1:0])
            $error("gy_track: record slot %0d fetched while the pass reads it", w_symbol[1:0]);
        if (!rst && (seq == SQ_BUILD_LOAD || seq == SQ_BUILD) && fetch_busy && pf_symbol[1:0] == build_sym[1:0])
            $error("gy_track: record slot %0d fetched while the build reads it", build_sym[1:0]);
        if (!rst && seq == SQ_PASS && gain_we && gain_waddr == table_raddr)
            $error("gy_track: gain write meets the gain read at pilot %0d", pilot1);
        if (!rst && (seq == SQ_BUILD_LOAD || seq == SQ_BUILD) && (gain_we || step_we))
            $error("gy_track: gain table written during a build");
        if (!rst && seq == SQ_IDLE && !sequence_break && window_any && slot_done[pick_symbol[1:0]]
            && (slot_tag[pick_symbol[1:0]] == pick_symbol[5:2]) != (slot_full[pick_symbol[1:0]] == desc_word[31:0]))
            $error("gy_track: short tag compare differs for window %0d", desc_word[31:0]);
    end
`endif

endmodule
