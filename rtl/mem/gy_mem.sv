// ============================================================================
// gy_mem.sv : index capture, delay buffer and prefetch crossings
// ============================================================================

module gy_mem #(
    parameter int POWERUP = 20000
) (
    // Index bus
    input  logic         clk_idx,
    input  logic         rst_idx,
    input  logic [7:0]   idx_data,
    input  logic         idx_valid,
    input  logic         idx_sor,
    input  logic [1:0]   idx_carrier,
    input  logic [15:0]  idx_late,
    output logic         idx_locked,
    output logic         idx_late_event,
    output logic         rec_stamp,
    output logic [1:0]   rec_carrier,
    output logic [31:0]  rec_symbol,

    // Memory
    input  logic         clk_mem,
    input  logic         rst_mem,
    input  logic [3:0]   rst_rows,
    output logic         sdram_ready,
    output logic         stat_record,
    output logic         stat_invalid,
    output logic         stat_miss,
    output logic         sdram_busy,
    output logic         sdram_clk,
    output logic         sdram_cke,
    output logic         sdram_cs_n,
    output logic         sdram_ras_n,
    output logic         sdram_cas_n,
    output logic         sdram_we_n,
    output logic [1:0]   sdram_ba,
    output logic [12:0]  sdram_a,
    inout  wire  [15:0]  sdram_dq,
    output logic [1:0]   sdram_dqm,

    // Prefetch, processing side
    input  logic         clk_proc,
    input  logic         rst_proc,
    input  logic [3:0]   pf_req,
    input  logic [127:0] pf_symbol,
    output logic [3:0]   pf_word_valid,
    output logic [63:0]  pf_word,
    output logic [3:0]   pf_done,
    output logic [3:0]   pf_ok
);

    localparam int RECORD_DEPTH   = 1024;
    localparam int PREFETCH_DEPTH = 512;

    // ---- capture ---------------------------------------------------------------
    logic        space_ok, word_valid, descriptor_valid;
    logic [15:0] word;
    logic [48:0] descriptor;
    logic [10:0] record_wr_level, record_rd_level;
    logic [2:0]  descriptor_wr_level;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [2:0]  descriptor_rd_level;
    logic        descriptor_flushing;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        record_wr_ready, descriptor_wr_ready;

    // Room for a whole row is checked when a record starts, so a record is
    // either kept whole or dropped whole.
    assign space_ok = record_wr_ready && record_wr_level <= 11'(RECORD_DEPTH - 420) &&
                      descriptor_wr_ready && descriptor_wr_level <= 3'd3;

    // A flush of either FIFO by a mem reset clears the words already written,
    // so the rest of a record that meets one is dropped with its descriptor
    // to keep words and descriptors in step.
    logic word_valid_kept, descriptor_valid_kept, fifo_ready, record_drop, drop_now;

    assign fifo_ready            = record_wr_ready && descriptor_wr_ready;
    assign drop_now              = record_drop || !fifo_ready;
    assign word_valid_kept       = word_valid && !drop_now;
    assign descriptor_valid_kept = descriptor_valid && !drop_now;

    always_ff @(posedge clk_idx)
        if (rst_idx || rec_stamp)
            record_drop <= !fifo_ready;
        else if (!fifo_ready)
            record_drop <= 1'b1;

    gy_idx_capture capture (
        .clk(clk_idx), .rst(rst_idx),
        .idx_data(idx_data), .idx_valid(idx_valid), .idx_sor(idx_sor),
        .idx_carrier(idx_carrier), .late_threshold(idx_late),
        .locked(idx_locked), .late(idx_late_event),
        .stamp(rec_stamp), .stamp_carrier(rec_carrier), .stamp_symbol(rec_symbol),
        .space_ok(space_ok), .word_valid(word_valid), .word(word),
        .descriptor_valid(descriptor_valid), .descriptor(descriptor));

    // ---- record crossing ---------------------------------------------------
    logic        fifo_word_valid, fifo_word_ready, descriptor_out_valid, descriptor_pop;
    logic [15:0] fifo_word;
    logic [48:0] descriptor_out;

    logic        record_flushing;

    gy_cdc_fifo #(.WIDTH(16), .DEPTH(RECORD_DEPTH)) record_fifo (
        .wr_clk(clk_idx), .wr_rst(rst_idx), .wr_valid(word_valid_kept), .wr_ready(record_wr_ready),
        .wr_data(word), .wr_level(record_wr_level),
        .rd_clk(clk_mem), .rd_rst(rst_mem), .rd_valid(fifo_word_valid), .rd_ready(fifo_word_ready),
        .rd_data(fifo_word), .rd_level(record_rd_level), .rd_flushing(record_flushing));

    gy_cdc_fifo #(.WIDTH(49), .DEPTH(4)) descriptor_fifo (
        .wr_clk(clk_idx), .wr_rst(rst_idx), .wr_valid(descriptor_valid_kept), .wr_ready(descriptor_wr_ready),
        .wr_data(descriptor), .wr_level(descriptor_wr_level),
        .rd_clk(clk_mem), .rd_rst(rst_mem), .rd_valid(descriptor_out_valid), .rd_ready(descriptor_pop),
        .rd_data(descriptor_out), .rd_level(descriptor_rd_level), .rd_flushing(descriptor_flushing));

    // ---- record skid buffer ------------------------------------------------------
    // Two registered words between the FIFO and the write burst keep the
    // burst start out of the FIFO pointer enables. The level seen by the
    // controller is registered as well, which only delays a row by a cycle.
    logic        record_valid, record_pop, skid_push, skid_pop;
    logic [15:0] record_word;
    logic [15:0] skid_word [2];
    logic [1:0]  skid_count;
    logic        skid_head, skid_tail;
    logic [10:0] record_level;

    assign fifo_word_ready = skid_count != 2'd2;
    assign skid_push       = fifo_word_valid && fifo_word_ready;
    assign skid_pop        = record_pop && skid_count != 2'd0;
    assign skid_tail       = skid_head ^ (skid_count == 2'd1);
    assign record_valid    = skid_count != 2'd0;
    assign record_word     = skid_word[skid_head];

    // The words sit in a ring of two, so the pop, which comes late from the
    // burst start, moves only the head and the count and never reaches the
    // enables of the word registers beside the data pins. A word loaded where
    // the count says no word is kept is ignored. A flush of the record FIFO by
    // an idx reset empties the ring too, because its words belong to the
    // record that the reset cut or to one whose descriptor the flush dropped,
    // and kept words would shift every later row.
    always_ff @(posedge clk_mem) begin
        if (skid_count != 2'd2)
            skid_word[skid_tail] <= fifo_word;
        if (skid_pop)
            skid_head <= !skid_head;
        skid_count   <= skid_count + 2'(skid_push) - 2'(skid_pop);
        record_level <= record_rd_level + 11'(skid_count);
        if (rst_mem || record_flushing) begin
            skid_count   <= '0;
            skid_head    <= 1'b0;
            record_level <= '0;
        end
    end

    // ---- prefetch reset handshakes ---------------------------------------------
    // A processing reset is held towards the mem side until the controller
    // has dropped every read it took before it, and a request is sent only
    // after the acknowledge has fallen again. Requests from before and after
    // a reset therefore never meet in the controller.
    logic       flush_request, flush_seen, flush_acknowledge, flush_acknowledge_seen;
    logic [2:0] flush_age;
    logic       reads_idle, flush_blocked;

    always_ff @(posedge clk_proc)
        if (rst_proc)
            flush_request <= 1'b1;
        else if (flush_acknowledge_seen)
            flush_request <= 1'b0;

    gy_cdc_level flush_sync (.clk(clk_mem), .rst(rst_mem), .level_in(flush_request), .level_out(flush_seen));

    // The age covers the choice pipeline and a request already crossing
    always_ff @(posedge clk_mem) begin
        if (!flush_seen)
            flush_age <= '0;
        else if (flush_age != 3'd7)
            flush_age <= flush_age + 1'b1;
        flush_acknowledge <= flush_seen && flush_age == 3'd7 && reads_idle;
        if (rst_mem) begin
            flush_age         <= '0;
            flush_acknowledge <= 1'b0;
        end
    end

    gy_cdc_level acknowledge_sync (.clk(clk_proc), .rst(rst_proc), .level_in(flush_acknowledge),
                                   .level_out(flush_acknowledge_seen));

    assign flush_blocked = flush_request || flush_acknowledge_seen;

    // The mem side counts as up once the controller runs. A request held
    // for HOLD_LIMIT cycles is answered without a row, so the tracker never
    // waits for a controller that stays in reset.
    localparam int HOLD_LIMIT = 4095;

    logic serving, mem_up;

    always_ff @(posedge clk_mem)
        serving <= !rst_mem && sdram_ready;

    gy_cdc_level serving_sync (.clk(clk_proc), .rst(rst_proc), .level_in(serving), .level_out(mem_up));

    // ---- prefetch crossings ----------------------------------------------------
    logic [3:0]   request_valid, prefetch_room, prefetch_hold, prefetch_push, request_ready;
    logic [127:0] request_symbol;
    logic [17:0]  prefetch_word;

    for (genvar c = 0; c < 4; c++) begin : carrier
        logic [9:0]  wr_level;
        /* verilator lint_off UNUSEDSIGNAL */
        logic [9:0]  rd_level;
        logic        rows_flushing;
        /* verilator lint_on UNUSEDSIGNAL */
        logic        wr_ready, rd_valid;
        logic [17:0] rd_data;

        // Request port
        // Every request taken out of reset is answered by exactly one
        // pf_done. A request lost in a mem reset is answered with pf_ok clear.
        logic        held, sent, send, lost, row_done;
        logic [31:0] held_symbol;
        logic [11:0] held_age;

        assign send     = held && !flush_blocked && mem_up && request_ready[c];
        assign row_done = sent && rd_valid && rd_data[17];
        assign lost     = (sent && !mem_up && !row_done) || (held && held_age == 12'(HOLD_LIMIT));

        always_ff @(posedge clk_proc) begin
            if (send) begin
                held <= 1'b0;
                sent <= 1'b1;
            end
            if (row_done || lost) begin
                held <= 1'b0;
                sent <= 1'b0;
            end
            if (held) held_age <= held_age + 1'b1;
            if (pf_req[c]) begin
                held        <= 1'b1;
                held_symbol <= pf_symbol[32*c +: 32];
                held_age    <= '0;
            end
            if (rst_proc) begin
                held <= 1'b0;
                sent <= 1'b0;
            end
        end

        // Request crossing
        // The symbol stays in its hold register from pf_req until the request
        // is answered, so the controller takes it from there in the cycle of
        // request_valid rather than from copies in the crossing. A symbol
        // replaced after a lost request can only reach a controller that has
        // been reset, and its row is dropped because no request is out. The
        // request is never cleared by a reset, and in reset the acknowledge
        // follows it, so a request in flight is dropped and never delivered
        // twice.

        /* verilator lint_off PROCASSINIT */
        logic request     = 1'b0;
        logic acknowledge = 1'b0;

        (* async_reg = "true" *) logic [1:0] request_sync = 2'b00;
        (* async_reg = "true" *) logic [1:0] answer_sync  = 2'b00;
        /* verilator lint_on PROCASSINIT */

        always_ff @(posedge clk_proc) begin
            answer_sync <= {answer_sync[0], acknowledge};
            if (send)
                request <= 1'b1;
            else if (request && answer_sync[1])
                request <= 1'b0;
        end

        assign request_ready[c] = !rst_proc && !request && !answer_sync[1];

        always_ff @(posedge clk_mem) begin
            request_sync     <= {request_sync[0], request};
            request_valid[c] <= !rst_mem && request_sync[1] && !acknowledge;
            acknowledge      <= request_sync[1];
        end

        assign request_symbol[32*c +: 32] = held_symbol;

        // The row FIFO's block RAM lies with its carrier, so its write side
        // takes a reset copy of its own from the generator.
        gy_cdc_fifo #(.WIDTH(18), .DEPTH(PREFETCH_DEPTH)) rows (
            .wr_clk(clk_mem), .wr_rst(rst_rows[c]), .wr_valid(prefetch_push[c]), .wr_ready(wr_ready),
            .wr_data(prefetch_word), .wr_level(wr_level),
            .rd_clk(clk_proc), .rd_rst(rst_proc), .rd_valid(rd_valid), .rd_ready(1'b1),
            .rd_data(rd_data), .rd_level(rd_level), .rd_flushing(rows_flushing));

        // Room and hold are registered to keep the level arithmetic out of
        // the job choice. Room is one word stricter to cover the stale cycle.
        logic hold_now;

        assign hold_now = !wr_ready && wr_level != 10'(PREFETCH_DEPTH);

        always_ff @(posedge clk_mem) begin
            prefetch_hold[c] <= hold_now || rst_mem;
            prefetch_room[c] <= wr_level <= 10'(PREFETCH_DEPTH - 426);
        end

        // Words reach the tracker only while its request is out. The outputs
        // are registered, because the FIFO's block RAM has no output register
        // and the tracker sits across the device.
        always_ff @(posedge clk_proc) begin
            pf_word_valid[c]    <= !rst_proc && sent && rd_valid && !rd_data[17];
            pf_word[16*c +: 16] <= rd_data[15:0];
            pf_done[c]          <= !rst_proc && (row_done || lost);
            pf_ok[c]            <= !rst_proc && row_done && rd_data[16];
        end

`ifndef SYNTHESIS
        always @(posedge clk_proc)
            if (!rst_proc && pf_req[c] && (held || sent))
                $fatal(1, "gy_mem: prefetch request of carrier %0d before the last one was answered", c);
        always @(posedge clk_mem)
            if (prefetch_push[c] && !wr_ready && !hold_now && !prefetch_hold[c])
                $fatal(1, "gy_mem: prefetch FIFO of carrier %0d overflowed", c);
`endif
    end

    // ---- controller ------------------------------------------------------------
    logic [3:0]  pin_command;
    logic [1:0]  pin_bank;
    logic [12:0] pin_address;
    logic [15:0] pin_dq, dq_in_q;
    logic        pin_dq_oe;

    // The pin stage below adds one cycle to every command and to the read
    // return, so the controller takes the data a cycle later.
    gy_sdram_ctrl #(.POWERUP(POWERUP), .READ_LATENCY(5)) control (
        .clk(clk_mem), .rst(rst_mem), .ready(sdram_ready),
        .descriptor_valid(descriptor_out_valid), .descriptor(descriptor_out), .descriptor_pop(descriptor_pop),
        .record_valid(record_valid), .record_word(record_word), .record_level(record_level),
        .record_pop(record_pop), .record_flush(record_flushing),
        .request_valid(request_valid), .request_symbol(request_symbol),
        .prefetch_room(prefetch_room), .prefetch_hold(prefetch_hold),
        .proc_flush(flush_seen), .reads_idle(reads_idle),
        .prefetch_push(prefetch_push), .prefetch_word(prefetch_word),
        .stat_record(stat_record), .stat_invalid(stat_invalid), .stat_miss(stat_miss), .busy(sdram_busy),
        .pin_command(pin_command), .pin_bank(pin_bank), .pin_address(pin_address),
        .pin_dq(pin_dq), .pin_dq_oe(pin_dq_oe), .dq_in_q(dq_in_q));

    // ---- SDRAM pins ------------------------------------------------------------
    // Every SDRAM output leaves from an I/O register and the data bus enters
    // through one. nextpnr packs a register into the IOLOGIC only when its
    // output drives nothing but the pad, so the data pads are instantiated and
    // the output enable is registered once per bit, active low on T. The
    // command registers power up as command inhibit.
    //
    // The command pins and the data pins sit about 50 columns apart, so the
    // controller's outputs pass a fabric stage first, which takes the long
    // route in a cycle of its own. Each data bit has its own enable copy.
    // The stage powers up as command inhibit with the bus released, as the
    // I/O registers behind it do.
    /* verilator lint_off PROCASSINIT */
    logic [3:0]  stage_command = 4'b1111;
    logic [1:0]  stage_bank    = '0;
    logic [12:0] stage_address = '0;
    logic [15:0] stage_dq      = '0;
    logic [15:0] stage_dq_oe   = '0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk_mem) begin
        stage_command <= pin_command;
        stage_bank    <= pin_bank;
        stage_address <= pin_address;
        stage_dq      <= pin_dq;
    end

    for (genvar i = 0; i < 16; i++) begin : enable_copy
        (* keep *) always_ff @(posedge clk_mem)
            stage_dq_oe[i] <= pin_dq_oe;
    end

    OFS1P3BX cke_register  (.D(1'b1),             .SP(1'b1), .SCLK(clk_mem), .PD(1'b0), .Q(sdram_cke));
    OFS1P3BX cs_register   (.D(stage_command[3]), .SP(1'b1), .SCLK(clk_mem), .PD(1'b0), .Q(sdram_cs_n));
    OFS1P3BX ras_register  (.D(stage_command[2]), .SP(1'b1), .SCLK(clk_mem), .PD(1'b0), .Q(sdram_ras_n));
    OFS1P3BX cas_register  (.D(stage_command[1]), .SP(1'b1), .SCLK(clk_mem), .PD(1'b0), .Q(sdram_cas_n));
    OFS1P3BX we_register   (.D(stage_command[0]), .SP(1'b1), .SCLK(clk_mem), .PD(1'b0), .Q(sdram_we_n));

    for (genvar i = 0; i < 2; i++) begin : ba
        OFS1P3DX register (.D(stage_bank[i]), .SP(1'b1), .SCLK(clk_mem), .CD(1'b0), .Q(sdram_ba[i]));
    end

    for (genvar i = 0; i < 13; i++) begin : a
        OFS1P3DX register (.D(stage_address[i]), .SP(1'b1), .SCLK(clk_mem), .CD(1'b0), .Q(sdram_a[i]));
    end

    for (genvar i = 0; i < 2; i++) begin : dqm
        OFS1P3DX register (.D(1'b0), .SP(1'b1), .SCLK(clk_mem), .CD(1'b0), .Q(sdram_dqm[i]));
    end

    for (genvar i = 0; i < 16; i++) begin : dq
        logic out_q, off_q, pad_in;

        OFS1P3DX out_register (.D(stage_dq[i]), .SP(1'b1), .SCLK(clk_mem), .CD(1'b0), .Q(out_q));
        OFS1P3BX off_register (.D(!stage_dq_oe[i]), .SP(1'b1), .SCLK(clk_mem), .PD(1'b0), .Q(off_q));
        TRELLIS_IO #(.DIR("BIDIR")) pad (.B(sdram_dq[i]), .I(out_q), .T(off_q), .O(pad_in));
        IFS1P3DX in_register (.D(pad_in), .SP(1'b1), .SCLK(clk_mem), .CD(1'b0), .Q(dq_in_q[i]));
    end

`ifndef SYNTHESIS
    // Eligibility is judged on a level a few cycles old, so a write burst
    // must never find its record short of words. The one exception is the
    // cycle after a flush of the record FIFO is seen, before the controller
    // cuts the burst in hand (gy_sdram_ctrl). A cut burst takes no word, so
    // a burst that takes words while the skid buffer is empty at any other
    // time, or a word in the flush or in the cut that follows it, is an
    // error.
    logic flush_seen_q;

    always @(posedge clk_mem) begin
        flush_seen_q <= record_flushing;
        if (!rst_mem && control.take_record && !record_valid && !flush_seen_q)
            $fatal(1, "gy_mem: record words ran out inside a write burst of bank %0d", control.burst_bank);
        if (!rst_mem && skid_pop && (flush_seen_q || control.cut))
            $fatal(1, "gy_mem: a record word was taken in or just after a flush of the record FIFO");
    end
`endif

    // The clock leaves inverted, so the part samples commands in the middle
    // of the cycle in which the I/O registers drive them. Clock and commands
    // leave the same kind of IOLOGIC cell and share its clock-to-out.
    ODDRX1F sdram_clock (.D0(1'b0), .D1(1'b1), .SCLK(clk_mem), .RST(1'b0), .Q(sdram_clk));

endmodule
