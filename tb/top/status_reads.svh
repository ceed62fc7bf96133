// ============================================================================
// status_reads.svh : host status reads against the design's status copies
// ============================================================================

    // With +status_reread the host reads CAR_STATUS of carrier 0, which opens
    // a block, reads only the other carriers' status words for
    // REREAD_HOLD_NS, and then reads CAR_STATUS of carrier 0 again with its
    // address completing a chosen time after a status copy of carrier 0
    // begins. That time starts at REREAD_FIRST_NS and moves on by
    // REREAD_STEP_NS with each re-read, up to REREAD_LAST_NS, so the
    // re-reads sweep the whole copy.
    //
    // Every status word that the host reads is held against the copies that
    // the register file committed. A copy counts for a read when it commits
    // in or before the clk_mem cycle in which the read's address completes
    // (interface 6.4).
    localparam real REREAD_HOLD_NS  = 587000.0;
    localparam real REREAD_FIRST_NS = -20.0;
    localparam real REREAD_STEP_NS  = 20.0;
    localparam real REREAD_LAST_NS  = 320.0;
    localparam int  REREAD_IN_COPY  = 8;
    localparam int  HISTORY_COPIES  = 32;

    bit status_reread = 1'b0;

    // Words in the order of the copy: CAR_SUPP_B to CAR_PRES, CAR_STATUS,
    // CAR_RATE_EST
    typedef logic [8:0][31:0] status_words_t;

    function automatic int status_word_index(input logic [4:0] offset);
        if (offset == 5'h09) return 7;
        if (offset == 5'h19) return 8;
        if (offset >= 5'h0A && offset <= 5'h10) return int'(offset) - 10;
        return -1;
    endfunction

    typedef struct {
        logic [15:0] address;
        logic [31:0] expected;
        realtime     at;
        realtime     copy_age;
        bit          reread;
        bit          in_copy;
        bit          during_reread;
        real         offset_ns;
    } status_expect_t;

    status_expect_t status_expected [$];

    // ---- copies as the register file takes them ------------------------------
    status_words_t copy_taking [4];
    status_words_t copy_history [4][$];
    realtime       commit_history [4][$];
    bit            copy_running [4] = '{0, 0, 0, 0};
    realtime       copy_begun [4];
    realtime       begin_history [4][$];
    bit            copies_timed = 1'b0;
    real           copy_shortest = 1.0e9, copy_longest = 0.0;

    status_words_t block_copy [4];
    realtime       block_commit [4];
    bit            block_held [4] = '{0, 0, 0, 0};
    bit            block_reread [4] = '{0, 0, 0, 0};

    // Phase of each carrier's copies, for aiming a read at one
    realtime begin_reference [4] = '{-1.0, -1.0, -1.0, -1.0};
    realtime begin_latest [4] = '{-1.0, -1.0, -1.0, -1.0};
    real     begin_period [4] = '{57600.0, 57600.0, 57600.0, 57600.0};

    function automatic status_words_t latest_copy(input logic [1:0] c, output realtime committed);
        committed = commit_history[c].size() > 0 ? commit_history[c][$] : 0.0;
        return copy_history[c].size() > 0 ? copy_history[c][$] : '0;
    endfunction

    task automatic take_begin(input logic [1:0] c);
        realtime now;
        now = $realtime;
        copy_running[c] = 1'b1;
        copy_begun[c] = now;
        begin_history[c].push_back(now);
        if (begin_history[c].size() > 8)
            void'(begin_history[c].pop_front());

        // A copy made again within its symbol keeps the phase, and a begin
        // more than 1 us off the phase starts a new one.
        if (begin_latest[c] >= 0.0 && now - begin_latest[c] < 10000.0)
            return;
        if (begin_reference[c] >= 0.0) begin
            real cycles, off;
            cycles = $floor((now - begin_reference[c]) / begin_period[c] + 0.5);
            off = now - (begin_reference[c] + cycles * begin_period[c]);
            if (off > 1000.0 || off < -1000.0)
                begin_reference[c] = now;
            else if (cycles >= 1.0)
                begin_period[c] = (now - begin_reference[c]) / cycles;
        end else
            begin_reference[c] = now;
        begin_latest[c] = now;
    endtask

    function automatic realtime begin_after(input logic [1:0] c, input realtime from);
        real cycles;
        cycles = $ceil((from - begin_reference[c]) / begin_period[c]);
        return begin_reference[c] + cycles * begin_period[c];
    endfunction

    task automatic take_read(input logic [15:0] address);
        status_expect_t expect_entry;
        status_words_t  words;
        realtime        committed;
        int             c, index;

        c = int'(address[10:8]) - 1;
        index = status_word_index(address[4:0]);
        if (address[15:11] != 5'd0 || address[7:5] != 3'd0 || c < 0 || c > 3 || index < 0)
            return;

        expect_entry.address = address;
        expect_entry.at = $realtime;
        expect_entry.in_copy = copy_running[c];
        expect_entry.offset_ns = copy_running[c] ? $realtime - copy_begun[c] : 0.0;
        expect_entry.reread = 1'b0;
        if (index == 7) begin
            expect_entry.reread = block_held[c];
            block_reread[c] = block_held[c] && copy_running[c];
            block_held[c] = 1'b1;
            block_copy[c] = latest_copy(2'(c), committed);
            block_commit[c] = committed;
        end
        if (block_held[c]) begin
            words = block_copy[c];
            committed = block_commit[c];
        end else
            words = latest_copy(2'(c), committed);
        expect_entry.expected = words[index];
        expect_entry.copy_age = $realtime - committed;
        expect_entry.during_reread = block_held[c] && block_reread[c];
        if (index == 6)
            block_held[c] = 1'b0;
        status_expected.push_back(expect_entry);
    endtask

    // A commit in the read's own cycle is taken first, so that copy counts
    // for it.
    initial begin
        status_reread = $test$plusargs("status_reread");
        if (status_reread)
            forever begin
                @(posedge dut.clk_mem);
                if (`HOST.regs.rst) begin
                    for (int c = 0; c < 4; c++) begin
                        copy_history[c] = '{'0};
                        commit_history[c] = '{$realtime};
                        copy_running[c] = 1'b0;
                        block_held[c] = 1'b0;
                    end
                end else begin
                    logic [1:0] c;
                    c = `HOST.regs.status_carrier;
                    if (`HOST.regs.status_write)
                        copy_taking[c][`HOST.regs.status_index] = `HOST.regs.status_data;
                    if (`HOST.regs.status_begin)
                        take_begin(c);
                    if (`HOST.regs.status_commit) begin
                        if (copy_running[c] && copies_timed) begin
                            real length;
                            length = $realtime - copy_begun[c];
                            if (length < copy_shortest) copy_shortest = length;
                            if (length > copy_longest) copy_longest = length;
                        end
                        copy_running[c] = 1'b0;
                        copy_history[c].push_back(copy_taking[c]);
                        commit_history[c].push_back($realtime);
                        if (copy_history[c].size() > HISTORY_COPIES) begin
                            void'(copy_history[c].pop_front());
                            void'(commit_history[c].pop_front());
                        end
                    end
                    if (`HOST.regs.read_valid)
                        take_read(`HOST.regs.read_address);
                end
            end
    end

    // ---- host reads and their checks -------------------------------------------
    int  status_reads [2] = '{0, 0};
    int  status_wrong [2] = '{0, 0};
    int  status_unpaired = 0;
    int  rereads_in_copy = 0, rereads_outside = 0;
    real reread_nearest = 1.0e9, reread_farthest = -1.0e9;
    real read_latency = 2380.0;
    int  wrong_shown = 0;

    // Age of the newest committed copy whose word equals the value read
    function automatic string copy_of_value(input logic [1:0] c, input int index, input logic [31:0] value,
                                            input realtime at);
        for (int k = copy_history[c].size() - 1; k >= 0; k--)
            if ((copy_history[c][k][index] & (index == 7 ? 32'hFFFF_FFF7 : 32'hFFFF_FFFF)) == value)
                return $sformatf("the copy committed %0.3f us before the address", (at - commit_history[c][k]) / 1000.0);
        return "no copy kept";
    endfunction

    task automatic status_read(input logic [15:0] address, output logic [31:0] value,
                               output status_expect_t expect_entry, output bit wrong);
        realtime     started;
        bit          kind;
        int          index;
        logic [31:0] seen;
        string       where;

        host.read(address, value);
        started = host.started_at;
        wrong = 1'b1;
        expect_entry.address = address;
        expect_entry.at = $realtime;
        if (status_expected.size() == 0) begin
            status_unpaired++;
            $display("%0t: status read of %h not seen at the register file", $realtime, address);
            return;
        end
        expect_entry = status_expected.pop_front();
        if (expect_entry.address != address) begin
            status_unpaired++;
            $display("%0t: status read of %h paired with an address of %h", $realtime, address, expect_entry.address);
            return;
        end
        read_latency = 0.9 * read_latency + 0.1 * (expect_entry.at - started);

        // CAR_STATUS bit 3 is live, not part of the copy
        index = status_word_index(address[4:0]);
        seen = index == 7 ? value & 32'hFFFF_FFF7 : value;
        kind = expect_entry.during_reread;
        status_reads[kind]++;
        if (expect_entry.reread && expect_entry.in_copy) begin
            rereads_in_copy++;
            if (expect_entry.offset_ns < reread_nearest) reread_nearest = expect_entry.offset_ns;
            if (expect_entry.offset_ns > reread_farthest) reread_farthest = expect_entry.offset_ns;
        end else if (expect_entry.reread)
            rereads_outside++;
        wrong = seen !== expect_entry.expected;
        if (wrong) begin
            status_wrong[kind]++;
            if (wrong_shown < 40) begin
                wrong_shown++;
                where = expect_entry.during_reread ? ", in a block opened during a copy" : "";
                $display("%0t: carrier %0d word 0x%02h read %08h, expected %08h of the copy committed %0.3f us before the address, value from %s%s",
                         $realtime, int'(address[10:8]) - 1, address[4:0], seen, expect_entry.expected,
                         expect_entry.copy_age / 1000.0,
                         copy_of_value(2'(address[10:8] - 3'd1), index, seen, expect_entry.at), where);
            end
        end
    endtask

    // ---- re-reads of carrier 0 inside its block --------------------------------
    localparam logic [4:0] BLOCK_WORDS [9] = '{5'h09, 5'h0A, 5'h0B, 5'h0C, 5'h0D, 5'h0E, 5'h0F, 5'h19, 5'h10};

    // Signed time from the nearest begin of a copy of carrier c
    function automatic real from_begin(input logic [1:0] c, input realtime at);
        real nearest;
        nearest = 1.0e9;
        foreach (begin_history[c][k])
            if ((at - begin_history[c][k]) * (at - begin_history[c][k]) < nearest * nearest)
                nearest = at - begin_history[c][k];
        return nearest;
    endfunction

    task automatic status_reread_sequence();
        real            offset, word_ns;
        realtime        target, start, run_end, opened;
        int             other, other_word, step, words_wrong;
        logic [31:0]    value, position;
        status_expect_t reread, entry, position_entry;
        bit             wrong;
        string          during;

        // after the case's writes, with every carrier copying
        wait (written >= writes.size());
        for (int c = 0; c < 4; c++)
            wait (copy_history[c].size() >= 4);
        copies_timed = 1'b1;
        run_end = $realtime + real'(samples - front_end.stimulus_next) * SAMPLE_NS;
        $display("%0t: status re-reads start, copy period of carrier 0 %0.3f ns", $realtime, begin_period[0]);

        word_ns = 6650.0;
        other = 1;
        other_word = 0;
        step = 0;
        forever begin
            offset = REREAD_FIRST_NS + real'(step) * REREAD_STEP_NS;
            if (offset > REREAD_LAST_NS) begin
                step = 0;
                offset = REREAD_FIRST_NS;
            end
            target = begin_after(2'd0, $realtime + REREAD_HOLD_NS + read_latency - offset + 1000.0);
            if (target + offset + 12.0 * word_ns > run_end - 50000.0)
                break;

            // block opened
            #(target + offset - REREAD_HOLD_NS - read_latency - $realtime);
            status_read(16'h0109, value, entry, wrong);
            opened = entry.at;
            status_read(16'h010C, value, entry, wrong);

            // the other carriers' status words only
            while ($realtime + word_ns + 2000.0 < target + offset - read_latency) begin
                status_read(16'(16'h0100 * (other + 1) + 16'(BLOCK_WORDS[other_word])), value, entry, wrong);
                other_word++;
                if (other_word == 9) begin
                    other_word = 0;
                    other = other == 3 ? 1 : other + 1;
                end
            end

            // re-read aimed from the latest begin, then the block's words
            target = begin_after(2'd0, target - 0.5 * begin_period[0]);
            start = target + offset - read_latency;
            if (start > $realtime)
                #(start - $realtime);
            status_read(16'h0109, value, reread, wrong);
            words_wrong = int'(wrong);
            position_entry = reread;
            for (int w = 1; w < 9; w++) begin
                status_read({8'h01, 3'b000, BLOCK_WORDS[w]}, value, entry, wrong);
                words_wrong += int'(wrong);
                if (BLOCK_WORDS[w] == 5'h0C) begin
                    position = value;
                    position_entry = entry;
                end
            end
            during = reread.in_copy ? "during the copy" : "outside a copy";
            $display("%0t: carrier 0 CAR_STATUS re-read %0.0f ns from the begin of a copy (aimed at %0.0f), %s, block open %0.3f us, CAR_POSITION %0d, expected %0d, value from %s, %0d of 9 words wrong",
                     $realtime, from_begin(2'd0, reread.at), offset, during, (reread.at - opened) / 1000.0, position,
                     position_entry.expected, copy_of_value(2'd0, 2, position, reread.at), words_wrong);
            step++;
        end
    endtask

    initial
        if ($test$plusargs("status_reread")) begin
            wait (stimulus_first >= 0);
            status_reread_sequence();
        end

    task automatic report_status_reads();
        report("CAR_STATUS re-read inside its block during a copy returns the latest complete copy, as do the block's words",
               rereads_in_copy >= REREAD_IN_COPY && status_wrong[1] == 0,
               $sformatf("%0d re-reads during a copy of carrier 0, %0.0f to %0.0f ns after its begin, copies %0.0f to %0.0f ns long, %0d of %0d words wrong",
                         rereads_in_copy, reread_nearest, reread_farthest, copy_shortest, copy_longest,
                         status_wrong[1], status_reads[1]));
        report("every other status read returns the latest complete copy, or its block's copy",
               status_reads[0] > 0 && rereads_outside > 0 && status_wrong[0] == 0 && status_unpaired == 0
                   && status_expected.size() == 0,
               $sformatf("%0d words, %0d re-reads outside a copy, %0d wrong, %0d unpaired, %0d left", status_reads[0],
                         rereads_outside, status_wrong[0], status_unpaired, status_expected.size()));
    endtask
