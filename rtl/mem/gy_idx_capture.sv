// ============================================================================
// gy_idx_capture.sv : index bus framing, checks and schedule lock
// ============================================================================

module gy_idx_capture #(
    parameter int PERIOD       = 4608,
    parameter int RECORD_BYTES = 842,
    parameter int LOCK_RECORDS = 8
) (
    input  logic        clk,
    input  logic        rst,

    input  logic [7:0]  idx_data,
    input  logic        idx_valid,
    input  logic        idx_sor,
    input  logic [1:0]  idx_carrier,
    input  logic [15:0] late_threshold,

    output logic        locked,
    output logic        late,

    output logic        stamp,
    output logic [1:0]  stamp_carrier,
    output logic [31:0] stamp_symbol,

    input  logic        space_ok,
    output logic        word_valid,
    output logic [15:0] word,

    output logic        descriptor_valid,
    output logic [48:0] descriptor
);

    // ---- pin registers -----------------------------------------------------
    // Every pin is taken on the falling edge of idx_clk, in the middle of the
    // eye, by a register in the IOLOGIC of its pad with no input delay. It is
    // written as a falling-edge register marked syn_useioff, which nextpnr
    // packs into the IOLOGIC with CLKIMUX INV. An IFS1P3DX on an inverted
    // SCLK would leave the inverter in a LUT on the clock.
    //
    // The next rising edge takes the word into the fabric with no logic
    // between. nextpnr times this half cycle as a full one, because it takes
    // every IOLOGIC register as rising-edge, so the routed path is bounded by
    // the half-cycle check of the sign-off instead.
    //
    // Valid and start are masked for the cycle after a reset cycle, so that
    // no reset term enters the half-cycle path.
    (* syn_useioff *) logic [11:0] pins_falling;
    logic [11:0] pins, pins_q;
    logic [7:0]  data_q;
    logic        valid_q, sor_q;
    logic [1:0]  carrier_q;
    logic        rst_q;

    assign pins = {idx_carrier, idx_sor, idx_valid, idx_data};

    always_ff @(negedge clk)
        pins_falling <= pins;

    always_ff @(posedge clk) begin
        pins_q <= pins_falling;
        rst_q  <= rst;
    end

    assign data_q    = pins_q[7:0];
    assign valid_q   = pins_q[8] && !rst_q;
    assign sor_q     = pins_q[9] && !rst_q;
    assign carrier_q = pins_q[11:10];

    // ---- schedule ----------------------------------------------------------
    // While locked, each start is matched to the slot that the schedule
    // expects next. A record fits when it carries the slot's carrier and
    // opens in the slot's window, within late_threshold cycles of one PERIOD
    // after the slot's last record. A misfit in the window still takes the
    // slot, an early one leaves the schedule alone, and a second misfit in
    // a row drops the lock and opens a new run.
    //
    // The window opens late_threshold cycles early as well, because the ASIC
    // keeps its own grid: a record that comes late is followed by one on
    // time, which is early by as much against the late one.
    logic [16:0] since [4];
    logic [3:0]  open;
    logic [3:0]  at_due;
    logic [1:0]  last_carrier;
    logic        open_slot;
    logic [3:0]  streak;
    logic        misfit_last;
    logic [1:0]  slot;
    logic [1:0]  carrier_now;
    logic        start, fits, use_slot, restart;
    logic        run_sequence;
    logic [16:0] due_limit, window_first;
    logic [3:0]  slot_open, restarted;

    assign start       = valid_q && sor_q;
    assign fits        = slot_open[carrier_q];
    assign use_slot    = locked && (fits || !misfit_last);
    assign restart     = !use_slot || open_slot;
    assign carrier_now = use_slot ? slot : carrier_q;

    // restarted[c] is start && restart && carrier_now == c, written so that
    // it waits on no other decision. Unlocked, or after a misfit, a start
    // restarts the carrier on its pins: after a misfit, a record that fits
    // carries the slot's carrier anyway. Locked after a fit, it restarts the
    // slot's carrier when the slot's window is open.
    always_comb
        for (int c = 0; c < 4; c++)
            restarted[c] = start && ((!locked || misfit_last) ? carrier_q == 2'(c) : slot_open[c]);

    // The window flags are registered a cycle ahead of the counts they
    // describe, to keep the compares out of the carrier choice. The limits
    // follow late_threshold a cycle later. So that the carrier choice and
    // the lock start from registers alone, the slot (last_carrier + 1), its
    // window flag (open[slot]), that flag on the slot's carrier's bit alone
    // (slot_open[c] = open_slot && slot == c, so that fits is one selection
    // by the pins) and each count's due flag (since[c] == due_limit) are
    // registers too, each set from the values that its sources take at the
    // same edge; the assertions below hold them equal, and restarted equal
    // to what it stands for.
    logic [16:0] due_before;
    logic [3:0]  open_next;

    assign due_before = 17'(PERIOD - 1) + 17'(late_threshold);

    always_comb
        for (int c = 0; c < 4; c++)
            open_next[c] = since[c] >= window_first && since[c] < due_limit && !restarted[c];

    always_ff @(posedge clk) begin
        due_limit    <= 17'(PERIOD) + 17'(late_threshold);
        window_first <= (late_threshold >= 16'(PERIOD - 1)) ? '0 : 17'(PERIOD - 1) - 17'(late_threshold);
        late         <= 1'b0;
        open         <= open_next;
        open_slot    <= (start && restart) ? open_next[carrier_now + 2'd1] : open_next[slot];
        for (int c = 0; c < 4; c++) begin
            slot_open[c] <= open_next[c] && ((start && restart) ? carrier_now + 2'd1 == 2'(c) : slot == 2'(c));
            // A restart sets the count to 1, which is below every due_limit.
            if (restarted[c])
                since[c] <= 17'd1;
            else if (since[c] != '1)
                since[c] <= since[c] + 1'b1;
            at_due[c] <= since[c] == due_before && !restarted[c];
        end

        if (start) begin
            if (restart) begin
                last_carrier       <= carrier_now;
                slot               <= carrier_now + 2'd1;
            end
            misfit_last <= use_slot && !fits;
            if (locked && !use_slot) begin
                locked <= 1'b0;
                late   <= 1'b1;
                streak <= 4'd1;
            end else if (!locked) begin
                if (carrier_q == slot && (streak < 4 || (open_slot && run_sequence))) begin
                    streak <= streak + 1'b1;
                    if (streak + 1'b1 == 4'(LOCK_RECORDS))
                        locked <= 1'b1;
                end else
                    streak <= 4'd1;
            end
        end

        if (locked)
            for (int c = 0; c < 4; c++)
                if (at_due[c] && !restarted[c]) begin
                    locked      <= 1'b0;
                    late        <= 1'b1;
                    streak      <= '0;
                    misfit_last <= 1'b0;
                end

        if (rst) begin
            for (int c = 0; c < 4; c++)
                since[c] <= '1;
            open         <= '0;
            open_slot    <= 1'b0;
            slot_open    <= '0;
            at_due       <= '0;
            last_carrier <= 2'd3;
            slot         <= 2'd0;
            streak       <= '0;
            misfit_last  <= 1'b0;
            locked       <= 1'b0;
            late         <= 1'b0;
        end
    end

`ifndef SYNTHESIS
    // The registered copies equal what they stand for, on every cycle from
    // the first reset on. open and last_carrier are kept for these checks
    // alone; synthesis drops them.
    /* verilator lint_off PROCASSINIT */
    logic seen_reset = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk) begin
        if (rst)
            seen_reset <= 1'b1;
        if (seen_reset) begin
            if (slot != last_carrier + 2'd1)
                $error("gy_idx_capture: slot %0d, last carrier %0d", slot, last_carrier);
            if (open_slot != open[last_carrier + 2'd1])
                $error("gy_idx_capture: open_slot %0b, open[%0d] %0b", open_slot, last_carrier + 2'd1,
                       open[last_carrier + 2'd1]);
            for (int c = 0; c < 4; c++)
                if (slot_open[c] != (open_slot && slot == 2'(c)))
                    $error("gy_idx_capture: slot_open %4b, open_slot %0b, slot %0d", slot_open, open_slot, slot);
            if (restarted != (start && restart ? 4'b0001 << carrier_now : 4'b0000))
                $error("gy_idx_capture: restarted %4b, start %0b, restart %0b, carrier %0d", restarted, start,
                       restart, carrier_now);
            for (int c = 0; c < 4; c++)
                if (at_due[c] != (since[c] == due_limit))
                    $error("gy_idx_capture: at_due[%0d] %0b, count %0d, due_limit %0d", c, at_due[c], since[c],
                           due_limit);
        end
    end
`endif

    // ---- record state ------------------------------------------------------
    logic        active, keep, complete;
    logic [9:0]  count;
    logic [3:0]  phase;
    logic [7:0]  parity, low_byte;
    logic [8:0]  words;
    logic [1:0]  carrier;
    logic [31:0] symbol;
    logic        carrier_ok, sequence_ok, pilots_ok;
    logic        in_slot, early;
    logic        close, length_ok, checksum_ok;
    logic        is_pilot, corner;

    // ---- symbol number -----------------------------------------------------
    // A record that takes its slot while locked is numbered one more than
    // the last record of its carrier, whatever either record's checks, so a
    // damaged sequence byte costs that record alone. An early misfit is
    // numbered as its slot's record will be, without moving the number, so
    // the record that takes the slot writes over its row.
    //
    // Before the lock the number follows the sequence byte forward from the
    // reference, the last record of the carrier with a good checksum, and
    // steps by one over a record whose checksum failed. The first record of
    // a carrier after power-up or a reset of the domain passes the sequence
    // check and sets the reference whatever its checksum. Its number follows
    // on from the last one, because carriers that run on through the reset
    // hold positions in those numbers. A record that opens in the cycle in
    // which a record of the same carrier closes sees the number from before
    // that close.
    //
    // The numbers are kept as a packed array, so that synthesis builds
    // registers and two plain multiplexers rather than one shared memory
    // read port, which would put the misfit decision ahead of its address.
    logic [3:0][31:0] expected_symbol;
    /* verilator lint_off PROCASSINIT */
    logic [3:0]  have_last = '0;
    /* verilator lint_on PROCASSINIT */
    logic [3:0]  checked;
    logic [31:0] symbol_now, run_symbol;
    logic [7:0]  run_skip;
    logic        sequence_now;

    // The sequence checks compare each carrier's expected byte with data_q
    // directly, so that the lock does not wait on a subtraction.
    logic [3:0]  byte_due;

    always_comb
        for (int c = 0; c < 4; c++)
            byte_due[c] = data_q == expected_symbol[c][7:0];

    assign run_skip     = data_q - expected_symbol[carrier_q][7:0];
    assign run_symbol   = have_last[carrier_q] ? expected_symbol[carrier_q] + 32'(run_skip) : {24'd0, data_q};
    assign run_sequence = !checked[carrier_q] || byte_due[carrier_q];
    assign symbol_now   = use_slot ? expected_symbol[slot] : run_symbol;
    assign sequence_now = use_slot ? byte_due[slot] : run_sequence;

    // ---- record ------------------------------------------------------------

    assign is_pilot = (count <= 10'd420) ? (phase == 4'd6) : (phase == 4'd5);
    assign corner   = (data_q[7:4] == 4'h0 || data_q[7:4] == 4'hF) &&
                      (data_q[3:0] == 4'h0 || data_q[3:0] == 4'hF);

    always_comb begin
        close       = 1'b0;
        length_ok   = 1'b0;
        if (active) begin
            if (complete) begin
                close     = 1'b1;
                length_ok = !valid_q || sor_q;
            end else if (!valid_q || sor_q)
                close = 1'b1;
        end
    end

    assign checksum_ok = complete && parity == 8'd0;

    always_ff @(posedge clk) begin
        word_valid <= 1'b0;
        stamp      <= 1'b0;

        if (active && valid_q && !sor_q && !complete) begin
            count  <= count + 1'b1;
            parity <= parity ^ data_q;
            phase  <= (phase == 4'd11) ? 4'd0 : phase + 1'b1;
            if (is_pilot && !corner)
                pilots_ok <= 1'b0;
            if (count == 10'(RECORD_BYTES - 1))
                complete <= 1'b1;
            else if (count[0])
                low_byte <= data_q;
            else begin
                word_valid <= keep;
                word       <= {data_q, low_byte};
                words      <= words + 1'b1;
            end
        end

        // Close
        if (close) begin
            active <= 1'b0;
            if (keep && count[0] == 1'b0 && !complete) begin
                word_valid <= 1'b1;
                word       <= {8'd0, low_byte};
            end
            descriptor_valid <= keep;
            descriptor       <= {carrier, symbol,
                                 pilots_ok && complete, checksum_ok, sequence_ok,
                                 carrier_ok, length_ok,
                                 length_ok && carrier_ok && sequence_ok && checksum_ok && pilots_ok && complete,
                                 words + 9'((keep && count[0] == 1'b0 && !complete) ? 1 : 0)};
            if (!rst) begin
                have_last[carrier] <= 1'b1;
                checked[carrier]   <= 1'b1;
                if (!early)
                    expected_symbol[carrier] <= (in_slot || checksum_ok || !checked[carrier] ? symbol
                                                                                          : expected_symbol[carrier]) + 1'b1;
            end
        end else
            descriptor_valid <= 1'b0;

        // Open. A record that opens before the schedule has locked fails the
        // carrier check and is stored invalid, because the bus counts as lost
        // until the lock. So does a misfit, under the carrier of its slot.
        if (start) begin
            active        <= 1'b1;
            keep          <= space_ok;
            complete      <= 1'b0;
            count         <= 10'd1;
            phase         <= 4'd0;
            parity        <= data_q;
            words         <= '0;
            carrier       <= carrier_now;
            symbol        <= symbol_now;
            carrier_ok    <= locked && fits;
            in_slot       <= use_slot && open_slot;
            early         <= use_slot && !open_slot;
            sequence_ok   <= sequence_now;
            pilots_ok     <= 1'b1;
            stamp         <= 1'b1;
            stamp_carrier <= carrier_now;
            stamp_symbol  <= symbol_now;
        end

        if (rst) begin
            active           <= 1'b0;
            checked          <= '0;
            word_valid       <= 1'b0;
            descriptor_valid <= 1'b0;
            stamp            <= 1'b0;
        end
    end

endmodule
