// ============================================================================
// gy_sdram_ctrl.sv : row-burst SDRAM controller and delay-buffer arbiter
// ============================================================================

module gy_sdram_ctrl #(
    parameter int POWERUP        = 20000,
    parameter int POWERUP_MARGIN = 16,
    parameter int INIT_REFRESHES = 2,
    parameter int REFRESH_EVERY  = 780,
    parameter int T_RCD          = 2,
    parameter int T_RP           = 2,
    parameter int T_RFC          = 7,
    parameter int T_MRD          = 2,
    parameter int T_RRD          = 2,
    parameter int T_STOP         = 8,
    parameter int TURNAROUND     = 4,
    parameter int READ_LATENCY   = 4,
    parameter int ROW_WORDS      = 424
) (
    input  logic         clk,
    input  logic         rst,
    output logic         ready,

    // Captured rows
    input  logic         descriptor_valid,
    input  logic [48:0]  descriptor,
    output logic         descriptor_pop,
    input  logic         record_valid,
    input  logic [15:0]  record_word,
    input  logic [10:0]  record_level,
    output logic         record_pop,
    input  logic         record_flush,

    // Prefetch
    input  logic [3:0]   request_valid,
    input  logic [127:0] request_symbol,
    input  logic [3:0]   prefetch_room,
    input  logic [3:0]   prefetch_hold,
    input  logic         proc_flush,
    output logic         reads_idle,
    output logic [3:0]   prefetch_push,
    output logic [17:0]  prefetch_word,

    // Counters
    output logic         stat_record,
    output logic         stat_invalid,
    output logic         stat_miss,
    output logic         busy,

    // I/O registers, next values out and captured data in
    output logic [3:0]   pin_command,
    output logic [1:0]   pin_bank,
    output logic [12:0]  pin_address,
    output logic [15:0]  pin_dq,
    output logic         pin_dq_oe,
    input  logic [15:0]  dq_in_q
);

    localparam logic [3:0] CMD_NOP   = 4'b0111, CMD_ACT  = 4'b0011, CMD_READ = 4'b0101,
                           CMD_WRITE = 4'b0100, CMD_BST  = 4'b0110, CMD_PRE  = 4'b0010,
                           CMD_REF   = 4'b0001, CMD_MODE = 4'b0000;

    // Full page, sequential, CAS latency 3, burst writes
    localparam logic [12:0] MODE_WORD = 13'h0037;
    localparam int          LAST      = ROW_WORDS - 1;

    typedef enum logic [2:0] {WAIT, STOP, PRECHARGE_ALL, REFRESHES, MODE, HOLD, RUN} init_t;

    // ---- pin registers ---------------------------------------------------------
    // The registers at the pins are I/O cells in gy_mem, fed with the next
    // values below. Fabric copies of command, bank, address and output enable
    // keep the value between loads and feed busy.
    logic [3:0]  command, command_next;
    logic [1:0]  bank_q, bank_next;
    logic [12:0] address_q, address_next;
    logic [15:0] dq_out_next;
    logic        dq_oe, dq_oe_next;

    assign pin_command = command_next;
    assign pin_bank    = bank_next;
    assign pin_address = address_next;
    assign pin_dq      = dq_out_next;
    assign pin_dq_oe   = dq_oe_next;

    // ---- initialization ------------------------------------------------------
    init_t       init;
    logic [14:0] init_count;
    logic [3:0]  init_refreshes;

    // The part stays powered through a mem reset, so its initialized state
    // and the refresh credit are kept from configuration onwards and a reset
    // restarts only the controller.
    /* verilator lint_off PROCASSINIT */
    logic       warm          = 1'b0;
    logic [9:0] refresh_timer = '0;
    logic [3:0] refresh_owed  = '0;
    /* verilator lint_on PROCASSINIT */
    logic       refresh_due, hold_refresh, rst_q;

    // ---- banks -----------------------------------------------------------------
    logic [3:0] bank_open;
    logic [2:0] bank_wait [4];
    logic [2:0] activate_gap;
    logic [2:0] refresh_wait;

    // ---- burst in progress -------------------------------------------------
    logic        burst_on, burst_write;
    logic [1:0]  burst_bank;
    logic [8:0]  burst_index;
    logic [31:0] burst_symbol;
    logic [5:0]  burst_flags;
    logic [8:0]  burst_words;
    logic        burst_short;
    logic [15:0] burst_parity;
    logic        close_pending;
    logic [1:0]  close_bank;
    logic [2:0]  turnaround;

    // ---- next job ------------------------------------------------------------
    logic        next_valid, next_write, next_open;
    logic [1:0]  next_bank;
    logic [12:0] next_row;
    logic [31:0] next_symbol;
    logic [5:0]  next_flags;
    logic [8:0]  next_words;
    logic [1:0]  next_wait;

    // ---- read requests ---------------------------------------------------------
    logic [3:0]  pending;
    logic [31:0] pending_symbol [4];
    logic [31:0] read_symbol [4];
    logic [1:0]  turn;

    // ---- read return ---------------------------------------------------------
    logic [READ_LATENCY:0] track_valid;
    logic [8:0]            track_index [READ_LATENCY + 1];
    logic [1:0]            track_carrier [READ_LATENCY + 1];
    logic [15:0]           check_parity;
    logic                  check_ok, row_ok, broken;
    logic [8:0]            return_index;
    logic [1:0]            return_carrier;

    // ---- job choice ------------------------------------------------------------
    // Sources 0 to 3 are the carriers' prefetches, taken in turn, and 4 is the
    // oldest captured row, which goes ahead of every read. A source in the
    // bank of the running burst is passed over while it runs, so that every
    // activate overlaps a burst. A row therefore waits for at most three
    // bursts and two refreshes (13.3 us), short of the 18.3 us after which a
    // second complete record would leave no room for a third.
    logic        write_eligible;
    logic [4:0]  eligible, eligible_now;
    logic        pick_valid, pick_valid_now, next_free;
    logic [2:0]  pick, pick_now;

    // The choice is pipelined over three registers. It is taken only after
    // the next-job slot has been free for a cycle, by which time every input
    // reflects the last job taken.
    always_ff @(posedge clk) begin
        write_eligible <= !rst && descriptor_valid && 11'(descriptor[8:0]) <= record_level;
        eligible       <= rst ? 5'd0 : eligible_now;
        pick_valid     <= !rst && pick_valid_now;
        pick           <= pick_now;
        next_free      <= !rst && !next_valid;
    end

    always_comb begin
        for (int s = 0; s < 4; s++)
            eligible_now[s] = pending[s] && prefetch_room[s] && !prefetch_hold[s] &&
                          !(burst_on && burst_bank == 2'(s));
        eligible_now[4] = write_eligible && !(burst_on && burst_bank == descriptor[48:47]);

        pick_valid_now = 1'b0;
        pick_now       = 3'd0;
        for (int step = 3; step >= 0; step--)
            if (eligible[{1'b0, turn + 2'(step)}]) begin
                pick_valid_now = 1'b1;
                pick_now       = {1'b0, turn + 2'(step)};
            end
        if (eligible[4]) begin
            pick_valid_now = 1'b1;
            pick_now       = 3'd4;
        end
    end

    // ---- command choice --------------------------------------------------------
    logic at_last, next_ready, boundary_issue, idle_issue, start_burst;
    logic do_precharge, do_activate, do_refresh, pick_take, banks_idle;

    assign at_last        = burst_on && burst_index == 9'(LAST);
    assign next_ready     = next_valid && next_open && next_wait == 0;
    // A write follows a read only after the turnaround, so a read with a
    // write behind it ends with a burst terminate.
    assign boundary_issue = at_last && next_ready && (burst_write || !next_write);
    assign idle_issue     = init == RUN && !burst_on && !close_pending && next_ready &&
                            (!next_write || turnaround == 0);
    assign start_burst    = boundary_issue || idle_issue;
    assign banks_idle     = bank_open == 4'd0 && bank_wait[0] == 0 && bank_wait[1] == 0 &&
                            bank_wait[2] == 0 && bank_wait[3] == 0;
    assign do_precharge   = init == RUN && !at_last && close_pending;
    assign do_activate    = init == RUN && !at_last && !close_pending && !idle_issue &&
                            next_valid && !next_open && !bank_open[next_bank] &&
                            bank_wait[next_bank] == 0 && activate_gap == 3'(T_RRD) &&
                            refresh_wait == 0 && (burst_on || !refresh_due);
    assign do_refresh     = init == RUN && !burst_on && !close_pending && !idle_issue && !do_activate &&
                            !next_open && refresh_owed != 0 && banks_idle && refresh_wait == 0 &&
                            (refresh_due || !next_valid);
    assign pick_take      = init == RUN && !next_valid && next_free && pick_valid && !refresh_due;
    assign refresh_due    = refresh_owed >= 4'd2;
    assign hold_refresh   = init == HOLD && rst && refresh_owed != 0 && init_count >= 15'(T_RFC);
    assign descriptor_pop = pick_take && pick == 3'd4;

    // ---- write data ------------------------------------------------------------
    // Column of the word driven next, kept one ahead of burst_index
    logic [8:0]  word_index;
    logic [15:0] write_word, first_word;
    logic        take_record;

    // ---- record FIFO flush -------------------------------------------------
    // A flush of the record FIFO by an idx reset drops the words of every
    // write job taken before it: the burst in hand, the next job, and a job
    // that the choice pipeline takes in the flush from an eligibility a few
    // cycles old. Each is cut for as long as the flush lasts and for
    // CUT_TAIL cycles after it, which covers the three registers of the
    // choice. A cut burst takes no further word and a cut job none at all,
    // so the words that arrive after the flush are left to their own row,
    // and both rows are stored invalid. The cut acts a cycle after the
    // flush is seen. Until then the skid buffer, emptied by the flush, and
    // the FIFO, held by it, have no word to give.
    localparam int CUT_TAIL = 4;

    logic       cut;
    logic [2:0] cut_count;

    always_ff @(posedge clk) begin
        if (rst)
            cut_count <= '0;
        else if (record_flush)
            cut_count <= 3'(CUT_TAIL + 1);
        else if (cut_count != 0)
            cut_count <= cut_count - 1'b1;
    end

    assign cut = cut_count != 0;

    assign first_word = (next_words != 0 && record_valid) ? record_word : 16'd0;

    always_comb begin
        write_word = 16'd0;
        if (word_index < burst_words)
            write_word = (record_valid && !burst_short) ? record_word : 16'd0;
        else if (word_index == 9'd420)
            write_word = burst_symbol[15:0];
        else if (word_index == 9'd421)
            write_word = burst_symbol[31:16];
        else if (word_index == 9'd422)
            write_word = {10'd0, burst_flags[5:1], burst_flags[0] && !burst_short};
        else if (word_index == 9'd423)
            write_word = burst_parity;
    end

    assign take_record = burst_on && burst_write && !burst_short && !at_last && word_index < burst_words;
    assign record_pop  = (start_burst && next_write && next_words != 0) || take_record;

    // ---- pin values --------------------------------------------------------------
    // Later assignments win, in the order that the engine used when it held
    // the pin registers itself.
    always_comb begin
        command_next = CMD_NOP;
        bank_next    = bank_q;
        address_next = address_q;
        dq_out_next  = write_word;
        dq_oe_next   = dq_oe;

        if (burst_on && !at_last) begin
            if (burst_write) dq_oe_next = 1'b1;
        end else
            dq_oe_next = 1'b0;

        if (at_last && !boundary_issue)
            command_next = CMD_BST;

        if (start_burst) begin
            command_next = next_write ? CMD_WRITE : CMD_READ;
            bank_next    = next_bank;
            address_next = 13'd0;
            if (next_write) begin
                dq_out_next = first_word;
                dq_oe_next  = 1'b1;
            end
        end

        if (do_precharge) begin
            command_next = CMD_PRE;
            bank_next    = close_bank;
            address_next = 13'd0;
        end

        if (do_activate) begin
            command_next = CMD_ACT;
            bank_next    = next_bank;
            address_next = next_row;
        end

        if (do_refresh)
            command_next = CMD_REF;

        // Initialization
        case (init)
            WAIT, STOP: if (init_count == 15'(init == WAIT ? POWERUP + POWERUP_MARGIN : T_STOP)) begin
                command_next = CMD_PRE;
                address_next = 13'h0400;
            end
            REFRESHES: if (init_count == 15'(T_RFC)) begin
                if (init_refreshes == 4'(INIT_REFRESHES)) begin
                    command_next = CMD_MODE;
                    address_next = MODE_WORD;
                    bank_next    = 2'd0;
                end else
                    command_next = CMD_REF;
            end
            HOLD: if (hold_refresh) command_next = CMD_REF;
            default: ;
        endcase

        // Reset
        if (rst && (!warm || !rst_q))
            command_next = burst_on ? CMD_BST : CMD_NOP;
        if (rst) begin
            if (!warm) begin
                bank_next    = '0;
                address_next = '0;
            end
            dq_oe_next = 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        command   <= command_next;
        bank_q    <= bank_next;
        address_q <= address_next;
        dq_oe     <= dq_oe_next;
    end

    // ---- engine ----------------------------------------------------------------
    always_ff @(posedge clk) begin
        stat_record  <= 1'b0;
        stat_invalid <= 1'b0;

        for (int b = 0; b < 4; b++)
            if (bank_wait[b] != 0) bank_wait[b] <= bank_wait[b] - 1'b1;
        if (activate_gap != 3'(T_RRD)) activate_gap <= activate_gap + 1'b1;
        if (refresh_wait != 0) refresh_wait <= refresh_wait - 1'b1;
        if (turnaround != 0) turnaround <= turnaround - 1'b1;
        if (next_wait != 0) next_wait <= next_wait - 1'b1;

        // Refresh credit
        if (refresh_timer == 10'(REFRESH_EVERY - 1))
            refresh_timer <= '0;
        else
            refresh_timer <= refresh_timer + 1'b1;
        refresh_owed <= refresh_owed + ((refresh_timer == 10'(REFRESH_EVERY - 1) && refresh_owed != 4'hF) ? 4'd1 : 4'd0)
                                     - ((do_refresh || hold_refresh) ? 4'd1 : 4'd0);

        // Requests
        for (int c = 0; c < 4; c++) begin
            if (request_valid[c]) begin
                pending[c]        <= 1'b1;
                pending_symbol[c] <= request_symbol[32*c +: 32];
            end
            if (proc_flush) pending[c] <= 1'b0;
        end

        // Next job
        if (pick_take) begin
            next_valid <= 1'b1;
            next_open  <= 1'b0;
            if (pick != 3'd4) turn <= pick[1:0] + 1'b1;
            if (pick == 3'd4) begin
                next_write  <= 1'b1;
                next_bank   <= descriptor[48:47];
                next_row    <= descriptor[27:15];
                next_symbol <= descriptor[46:15];
                next_flags  <= descriptor[14:9];
                next_words  <= descriptor[8:0];
            end else begin
                next_write             <= 1'b0;
                next_bank              <= pick[1:0];
                next_row               <= pending_symbol[pick[1:0]][12:0];
                read_symbol[pick[1:0]] <= pending_symbol[pick[1:0]];
                pending[pick[1:0]]     <= 1'b0;
                next_words             <= '0;
            end
        end

        // Running burst
        track_valid[0] <= 1'b0;
        if (burst_on && !at_last) begin
            burst_index <= word_index;
            word_index  <= word_index + 1'b1;
            if (burst_write) begin
                burst_parity <= burst_parity ^ write_word;
                if (take_record && !record_valid) burst_short <= 1'b1;
            end else begin
                track_valid[0]   <= 1'b1;
                track_index[0]   <= word_index;
                track_carrier[0] <= burst_bank;
            end
        end

        if (at_last) begin
            close_pending <= 1'b1;
            close_bank    <= burst_bank;
            stat_record   <= burst_write;
            stat_invalid  <= burst_write && !(burst_flags[0] && !burst_short);
            if (!boundary_issue) begin
                burst_on   <= 1'b0;
                turnaround <= burst_write ? 3'd0 : 3'(TURNAROUND - 1);
            end
        end

        // New burst
        if (start_burst) begin
            burst_on     <= 1'b1;
            burst_write  <= next_write;
            burst_bank   <= next_bank;
            burst_symbol <= next_symbol;
            burst_flags  <= next_flags;
            burst_words  <= next_words;
            burst_index  <= '0;
            word_index   <= 9'd1;
            burst_short  <= next_write && next_words != 0 && !record_valid;
            burst_parity <= next_write ? first_word : 16'd0;
            next_valid   <= 1'b0;
            next_open    <= 1'b0;
            if (!next_write) begin
                track_valid[0]   <= 1'b1;
                track_index[0]   <= '0;
                track_carrier[0] <= next_bank;
            end
        end

        // Cut jobs: the running write burst stops taking words and stores
        // its row invalid, and the next write job takes none.
        if (cut) begin
            if (burst_on && burst_write && !at_last && word_index < burst_words)
                burst_short <= 1'b1;
            if (next_valid && next_write && !start_burst) begin
                next_words    <= '0;
                next_flags[0] <= 1'b0;
            end
        end

        if (do_precharge) begin
            bank_open[close_bank] <= 1'b0;
            bank_wait[close_bank] <= 3'(T_RP - 1);
            close_pending         <= 1'b0;
        end

        if (do_activate) begin
            bank_open[next_bank] <= 1'b1;
            next_open    <= 1'b1;
            next_wait    <= 2'(T_RCD - 1);
            activate_gap <= '0;
        end

        if (do_refresh)
            refresh_wait <= 3'(T_RFC - 1);

        // Initialization
        if (init != RUN) begin
            init_count <= init_count + 1'b1;
            case (init)
                WAIT, STOP: if (init_count == 15'(init == WAIT ? POWERUP + POWERUP_MARGIN : T_STOP)) begin
                    init       <= PRECHARGE_ALL;
                    init_count <= '0;
                end
                PRECHARGE_ALL: if (init_count == 15'(T_RP)) begin
                    init       <= REFRESHES;
                    if (warm) init <= HOLD;
                    init_count <= '0;
                end
                REFRESHES: if (init_count == 15'(T_RFC)) begin
                    init_count <= '0;
                    if (init_refreshes == 4'(INIT_REFRESHES))
                        init <= MODE;
                    else
                        init_refreshes <= init_refreshes + 1'b1;
                end
                HOLD: if (hold_refresh)
                    init_count <= '0;
                else if (!rst && init_count >= 15'(T_RFC))
                    init <= RUN;
                MODE: if (init_count == 15'(T_MRD)) begin
                    init          <= RUN;
                    warm          <= 1'b1;
                    refresh_owed  <= '0;
                    refresh_timer <= '0;
                end
                default: init <= WAIT;
            endcase
        end

        // A burst cut by the reset is terminated in its first cycle. A warm
        // part then gets a precharge of all banks after T_STOP cycles, which
        // cover tWR, tRAS and tRFC of the commands before the reset, and is
        // refreshed on its credit for as long as the reset lasts.
        rst_q <= rst;
        if (rst && (!warm || !rst_q)) begin
            init       <= WAIT;
            if (warm) init <= STOP;
            init_count <= '0;
        end
        if (rst) begin
            if (!warm) begin
                init_refreshes <= '0;
                refresh_owed   <= '0;
                refresh_timer  <= '0;
                burst_write    <= 1'b0;
            end
            bank_open      <= '0;
            for (int b = 0; b < 4; b++) bank_wait[b] <= '0;
            activate_gap   <= 3'(T_RRD);
            refresh_wait   <= '0;
            turnaround     <= '0;
            burst_on       <= 1'b0;
            close_pending  <= 1'b0;
            next_valid     <= 1'b0;
            next_open      <= 1'b0;
            pending        <= '0;
            turn           <= '0;
            stat_record    <= 1'b0;
            stat_invalid   <= 1'b0;
            track_valid[0] <= 1'b0;
        end
    end

    assign ready      = (init == RUN);
    assign reads_idle = pending == 0 && !(next_valid && !next_write) && !(burst_on && !burst_write) &&
                        track_valid == 0;
    assign busy  = burst_on || next_open || close_pending || refresh_wait != 0 || command != CMD_NOP;

    // ---- read return -----------------------------------------------------------

    always_ff @(posedge clk) begin
        for (int k = 1; k <= READ_LATENCY; k++) begin
            track_valid[k]   <= track_valid[k - 1] && !rst;
            track_index[k]   <= track_index[k - 1];
            track_carrier[k] <= track_carrier[k - 1];
        end
    end

    assign return_index   = track_index[READ_LATENCY];
    assign return_carrier = track_carrier[READ_LATENCY];
    assign row_ok         = check_ok && check_parity == dq_in_q;

    // A prefetch stream that meets a flush of its FIFO or a processing reset
    // is dropped to its end, so the processing side never sees a row it did
    // not ask for.
    logic drop;

    assign drop = prefetch_hold[return_carrier] || proc_flush;

    always_ff @(posedge clk) begin
        prefetch_push <= '0;
        stat_miss     <= 1'b0;
        if (track_valid[READ_LATENCY]) begin
            if (return_index == 0) begin
                check_parity <= dq_in_q;
                check_ok     <= 1'b1;
                broken       <= drop;
            end else begin
                check_parity <= check_parity ^ dq_in_q;
                if (drop) broken <= 1'b1;
            end
            if (return_index == 9'd420 && dq_in_q != read_symbol[return_carrier][15:0])  check_ok <= 1'b0;
            if (return_index == 9'd421 && dq_in_q != read_symbol[return_carrier][31:16]) check_ok <= 1'b0;
            if (return_index == 9'd422 && !dq_in_q[0])                                    check_ok <= 1'b0;

            if (return_index < 9'd420) begin
                prefetch_word <= {2'b00, dq_in_q};
                prefetch_push[return_carrier] <= !drop && !(broken && return_index != 0);
            end else if (return_index == 9'(LAST)) begin
                prefetch_word <= {1'b1, row_ok, 16'd0};
                prefetch_push[return_carrier] <= !drop && !broken;
                stat_miss <= !row_ok;
            end
        end
        if (rst) begin
            prefetch_push <= '0;
            stat_miss     <= 1'b0;
            broken        <= 1'b0;
        end
    end

`ifndef SYNTHESIS
    // The part times its power-up wait on the forwarded clock, so the first
    // command after a cold reset must still come late enough with clk_mem
    // 50 ppm fast and 20 ns of forwarding delay.
    realtime cold_release;

    always @(posedge clk) begin
        if (rst && !warm)
            cold_release <= $realtime;
        if (!rst && !warm && init == PRECHARGE_ALL && command == CMD_PRE &&
                $realtime - cold_release < POWERUP * 10ns * (1.0 + 50.0e-6) + 20ns)
            $fatal(1, "gy_sdram_ctrl: first command %0t after reset, short of the power-up wait with margin",
                   $realtime - cold_release);
    end

`endif

endmodule
