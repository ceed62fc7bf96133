// ============================================================================
// tb_idx_capture.sv : index capture testbench against the bus model
// ============================================================================

`timescale 1ns/1ps

module tb_idx_capture;

    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) passed++;
        else begin
            failed++;
            $display("FAIL %0t %s", $time, what);
        end
    endtask

    // ---- bus model and capture ---------------------------------------------
    logic       idx_clk, idx_valid, idx_sor;
    logic [7:0] idx_data;
    logic [1:0] idx_carrier;

    index_source #(.SEED(7)) source (
        .idx_clk(idx_clk), .idx_data(idx_data), .idx_valid(idx_valid),
        .idx_sor(idx_sor), .idx_carrier(idx_carrier));

    logic        rst = 1;
    logic [15:0] late_threshold = 16'd64;
    logic        locked, late, stamp, word_valid, descriptor_valid;
    logic [1:0]  stamp_carrier;
    logic [31:0] stamp_symbol;
    logic [15:0] word;
    logic [48:0] descriptor;
    logic        space_ok = 1;

    gy_idx_capture dut (
        .clk(idx_clk), .rst(rst),
        .idx_data(idx_data), .idx_valid(idx_valid), .idx_sor(idx_sor),
        .idx_carrier(idx_carrier), .late_threshold(late_threshold),
        .locked(locked), .late(late),
        .stamp(stamp), .stamp_carrier(stamp_carrier), .stamp_symbol(stamp_symbol),
        .space_ok(space_ok), .word_valid(word_valid), .word(word),
        .descriptor_valid(descriptor_valid), .descriptor(descriptor));

    // ---- reference ----------------------------------------------------------
    typedef struct {
        int          carrier;
        longint      symbol;
        logic [5:0]  flags;
        int          words;
        bit          kept;
        int          index;
        bit          unlocked;
        bit          clean;
        int          after_reset;
    } expect_t;

    longint     next_symbol [4];
    bit         have_last [4];
    bit         checked [4];
    int         consumed = 0;
    expect_t    pending [$];
    logic [15:0] words_seen [$];
    int         records = 0, stamps = 0, lates = 0, dropped = 0;
    int         since_reset = 0;
    int         fault_seen [11];

    // Lead-in of bad checksums after a reset, and records opened before lock
    bit         lead_in = 0;
    int         early_window = 0;
    int         early_records = 0, early_sequence_fails = 0;
    int         unlocked_records = 0, unlocked_clean = 0, unlocked_valid = 0;

    always @(negedge idx_clk)
        if (lead_in)
            for (int c = 0; c < 4; c++) source.inject(c, index_source_pkg::BAD_CHECKSUM);

    task automatic end_lead_in();
        lead_in = 0;
        for (int c = 0; c < 4; c++) source.inject(c, index_source_pkg::CLEAN);
    endtask

    // ---- schedule reference ---------------------------------------------------
    // The slot that the lock expects and each carrier's due count are kept
    // here in idx_clk cycles, apart from the capture's own. The lock itself
    // is read from the capture and checked at the points where it must change.
    localparam int PERIOD = 4608;

    longint     cycle = 0;
    longint     slot_start [4] = '{default: -1};
    int         last_slot = 3;
    bit         misfit_last = 0;

    // Every record start seen by the capture is matched to the next record
    // that the model put on the bus.
    always @(posedge idx_clk) begin
        cycle++;
        // The numbers run on through a reset, and the first record of each
        // carrier after it passes the sequence check.
        if (rst) begin
            for (int c = 0; c < 4; c++) begin
                checked[c]    = 0;
                slot_start[c] = -1;
            end
            last_slot   = 3;
            misfit_last = 0;
            pending.delete();
            words_seen.delete();
            since_reset = 0;
            consumed = source.sent.size();
        end else if (dut.start) begin
            index_source_pkg::record_t r;
            expect_t e;
            int     skip, effective, slot, field;
            longint since;
            bit     complete, length_ok, carrier_ok, sequence_ok, checksum_ok, pilots_ok;
            bit     open, fits, use_slot;

            r = source.sent[consumed];
            consumed++;
            since_reset++;
            field       = r.carrier_field;
            slot        = (last_slot + 1) % 4;
            since       = slot_start[slot] < 0 ? longint'(1) << 20 : cycle - slot_start[slot];
            open        = since >= PERIOD - int'(late_threshold) && since <= PERIOD + int'(late_threshold);
            fits        = field == slot && open;
            use_slot    = dut.locked && (fits || !misfit_last);
            misfit_last = use_slot && !fits;

            e.carrier   = use_slot ? slot : field;
            e.kept      = space_ok;
            e.index     = consumed - 1;
            e.unlocked  = !dut.locked;
            e.clean     = r.fault == index_source_pkg::CLEAN;
            e.after_reset = since_reset;
            if (use_slot) begin
                e.symbol    = next_symbol[e.carrier];
                sequence_ok = r.serial == int'(next_symbol[e.carrier] & 255);
            end else if (have_last[e.carrier]) begin
                skip        = (r.serial - int'(next_symbol[e.carrier] & 255)) & 255;
                e.symbol    = next_symbol[e.carrier] + skip;
                sequence_ok = (skip == 0) || !checked[e.carrier];
            end else begin
                e.symbol    = r.serial;
                sequence_ok = 1;
            end
            if (!use_slot || open) begin
                slot_start[e.carrier] = cycle;
                last_slot             = e.carrier;
            end

            effective   = r.gap ? 300 : (r.length > 842 ? 842 : r.length);
            complete    = (effective == 842);
            length_ok   = (r.length == 842) && !r.gap;
            carrier_ok  = dut.locked && fits;
            checksum_ok = complete && r.checksum_good;
            pilots_ok   = complete && r.pilots_good;
            e.flags     = {pilots_ok, checksum_ok, sequence_ok, carrier_ok, length_ok,
                           length_ok && carrier_ok && sequence_ok && checksum_ok && pilots_ok};
            e.words     = (effective / 2 > 420) ? 420 : effective / 2;

            // An early misfit leaves the number for the record of its slot
            if (!use_slot || open)
                next_symbol[e.carrier] = ((use_slot || checksum_ok || !have_last[e.carrier] || !checked[e.carrier])
                                          ? e.symbol : next_symbol[e.carrier]) + 1;
            have_last[e.carrier] = 1;
            checked[e.carrier]   = 1;
            fault_seen[r.fault]++;
            pending.push_back(e);
            if (!e.kept) dropped++;
        end
    end

    always @(posedge idx_clk) begin
        if (!rst && word_valid)
            words_seen.push_back(word);

        if (!rst && stamp) begin
            expect_t e;
            e = pending[pending.size() - 1];
            stamps++;
            check(stamp_carrier == 2'(e.carrier) && stamp_symbol == 32'(e.symbol),
                  $sformatf("stamp %0d:%0h, expected %0d:%0h", stamp_carrier, stamp_symbol, e.carrier, e.symbol));
        end

        if (!rst && descriptor_valid) begin
            expect_t e;
            index_source_pkg::record_t r;
            bit words_ok;
            while (pending.size() > 0 && !pending[0].kept) void'(pending.pop_front());
            e = pending.pop_front();
            r = source.sent[e.index];
            records++;
            stored[e.index] = descriptor;
            check(descriptor[48:47] == 2'(e.carrier), $sformatf("record %0d carrier %0d", records, descriptor[48:47]));
            check(descriptor[46:15] == 32'(e.symbol), $sformatf("record %0d symbol %0h expected %0h", records, descriptor[46:15], e.symbol));
            check(descriptor[14:9] == e.flags, $sformatf("record %0d fault %s flags %b expected %b", records, r.fault.name(), descriptor[14:9], e.flags));
            check(int'(descriptor[8:0]) == e.words && words_seen.size() == e.words,
                  $sformatf("record %0d words %0d pushed %0d expected %0d", records, descriptor[8:0], words_seen.size(), e.words));
            words_ok = 1;
            for (int i = 0; i < words_seen.size() && i < e.words; i++) begin
                logic [7:0] high;
                high = (2 * i + 2 < (r.gap ? 300 : r.length)) ? r.bytes[2 * i + 2] : 8'h00;
                if (words_seen[i] != {high, r.bytes[2 * i + 1]}) words_ok = 0;
            end
            check(words_ok, $sformatf("record %0d index words", records));
            words_seen.delete();

            // The lead-in and the records after it up to the window must pass
            // the sequence check, numbered from the bus alone after power-up
            // and on from the numbers before a reset.
            if (e.after_reset <= early_window) begin
                early_records++;
                if (!descriptor[12] || descriptor[46:15] != 32'(e.symbol)) early_sequence_fails++;
            end
            if (e.unlocked) begin
                unlocked_records++;
                if (e.clean) unlocked_clean++;
                if (descriptor[9]) unlocked_valid++;
            end
        end

        if (!rst && late) lates++;
    end

    // ---- sequence ------------------------------------------------------------
    task automatic wait_records(input int n);
        repeat (n) @(posedge idx_clk iff dut.start);
    endtask

    task automatic wait_carrier(input int carrier);
        @(posedge idx_clk iff dut.start && dut.carrier_q == 2'(carrier));
    endtask

    // Descriptors by their index in the list of records sent
    logic [48:0] stored [int];

    function automatic int sent_of(input int carrier, input int from, input int nth);
        int seen;
        seen = 0;
        for (int i = from; i < source.sent.size(); i++)
            if (source.sent[i].carrier == carrier) begin
                if (seen == nth) return i;
                seen++;
            end
        return -1;
    endfunction

    function automatic int last_of(input int carrier, input int limit);
        for (int i = limit - 1; i >= 0; i--)
            if (source.sent[i].carrier == carrier) return i;
        return -1;
    endfunction

    function automatic bit stored_valid(input int index);
        return index >= 0 && stored.exists(index) && stored[index][9];
    endfunction

    function automatic longint stored_symbol(input int index);
        return (index >= 0 && stored.exists(index)) ? longint'(stored[index][46:15]) : -1;
    endfunction

    // Every record from the list index on, up to the last one closed, stored
    // valid in the bank of its own carrier
    function automatic bit all_valid_from(input int from, input int count);
        for (int i = from; i < from + count; i++)
            if (!stored_valid(i) || stored[i][48:47] != 2'(source.sent[i].carrier)) return 0;
        return 1;
    endfunction

    int lates_before;
    int mark, first, second, third, index;
    bit ok;
    longint stop_cycle;

    initial begin
        // Sequence numbers start just short of the wrap, and the first two
        // periods carry bad checksums.
        #1;
        for (int c = 0; c < 4; c++) source.serial[c] = 250 + c;
        lead_in = 1;
        early_window = 12;
        repeat (20) @(posedge idx_clk);
        rst <= 0;

        // Lock after two periods
        wait_records(7);
        @(posedge idx_clk);
        check(!locked, "locked before eight records");
        wait_records(1);
        @(posedge idx_clk);
        #1 check(locked, "locked after eight records");
        end_lead_in();

        // Each check alone
        source.inject(1, index_source_pkg::BAD_CHECKSUM);
        source.inject(2, index_source_pkg::SHORT);
        source.inject(3, index_source_pkg::LONG);
        wait_records(4);
        source.inject(0, index_source_pkg::GAP);
        source.inject(1, index_source_pkg::BAD_SEQUENCE);
        source.inject(2, index_source_pkg::BAD_CARRIER);
        source.inject(3, index_source_pkg::BAD_PILOT);
        wait_records(4);
        source.inject(2, index_source_pkg::DAMAGED_SEQUENCE);
        wait_records(8);
        check(locked && lates == 0, "lock kept through record faults");

        // A lost record is late
        source.inject(1, index_source_pkg::LOST);
        wait_records(2);
        check(lates == 1 && !locked, "lost record declared late");
        wait_records(8);
        #1 check(locked, "relocked after a lost record");

        // Lateness inside and beyond the threshold
        lates_before = lates;
        mark = source.sent.size();
        source.delay_next(2, 60);
        wait_records(13);
        check(lates == lates_before && locked, "record 60 cycles late kept the lock");
        check(stored_valid(sent_of(2, mark, 0)) && stored_valid(sent_of(2, mark, 1)),
              "record 60 cycles late and the one on time after it stored valid");
        wait_carrier(0);
        source.delay_next(3, 70);
        wait_records(3);
        check(lates == lates_before + 1 && !locked, "record 70 cycles late declared");

        // The late record breaks the first streak, so the lock takes three periods
        repeat (12) if (!locked) wait_records(1);
        #1 check(locked, "relocked after lateness");

        // Bus loss and return
        lates_before = lates;
        source.bus_on = 0;
        repeat (6000) @(posedge idx_clk);
        check(lates == lates_before + 1 && !locked, "bus loss declared once");
        source.bus_on = 1;
        wait_records(9);
        check(locked, "relocked after bus loss");

        // Numbering while locked: a wrong sequence byte with a consistent
        // checksum costs its own record, and the next three of the carrier
        // are stored valid under their own numbers.
        mark = source.sent.size();
        source.inject(1, index_source_pkg::BAD_SEQUENCE);
        wait_records(18);
        first = sent_of(1, mark, 0);
        ok = first >= 0 && stored.exists(first) && !stored[first][12] && !stored[first][9]
             && stored_symbol(first) == stored_symbol(last_of(1, first)) + 1;
        for (int k = 1; k <= 3; k++)
            ok &= stored_valid(sent_of(1, mark, k)) && stored_symbol(sent_of(1, mark, k)) == stored_symbol(first) + k;
        check(ok, "wrong sequence byte with a good checksum costs that record alone");

        // Wrong sequence byte, then a gap in idx_valid, then a clean record
        mark = source.sent.size();
        source.inject(1, index_source_pkg::BAD_SEQUENCE);
        wait (source.fault[1] == index_source_pkg::CLEAN);
        source.inject(1, index_source_pkg::GAP);
        wait_records(14);
        first  = sent_of(1, mark, 0);
        second = sent_of(1, mark, 1);
        third  = sent_of(1, mark, 2);
        check(second >= 0 && stored.exists(second) && stored[second][12] && !stored[second][10]
              && stored_valid(third) && stored_symbol(third) == stored_symbol(first) + 2,
              "record after a wrong sequence byte and a gap stored valid under its own number");

        // A stray start inside a record of carrier 1: the cut record fails its
        // length, the stray one is stored invalid under the number of the next
        // record of carrier 2, which is stored valid over it, and the lock holds.
        lates_before = lates;
        mark = source.sent.size();
        source.inject(1, index_source_pkg::STRAY_START);
        wait_records(14);
        first  = sent_of(1, mark, 0);
        second = first + 1;
        third  = sent_of(2, second + 1, 0);
        check(first >= 0 && stored.exists(first) && stored.exists(second)
              && !stored[first][10] && stored[first][48:47] == 2'd1
              && stored[second][48:47] == 2'd2 && !stored[second][11] && !stored[second][9]
              && stored_valid(third) && stored_symbol(third) == stored_symbol(second),
              "stray start stored invalid under the number of the slot's record");
        check(locked && lates == lates_before && all_valid_from(third, 8), "lock kept through a stray start");

        // One wrong idx_carrier alone is tolerated, two in a row drop the
        // lock, and the second opens a new run: carrier 2's record, read as
        // carrier 0, then carrier 3 breaks that run and opens the one that locks.
        lates_before = lates;
        wait_carrier(0);
        source.inject(1, index_source_pkg::BAD_CARRIER);
        source.inject(2, index_source_pkg::BAD_CARRIER);
        wait_records(1);
        #1 check(locked && lates == lates_before, "one wrong idx_carrier keeps the lock");
        wait_records(1);
        @(posedge idx_clk);
        #1 check(!locked && lates == lates_before + 1,
                 $sformatf("two misfits in a row drop the lock, locked %b, lates %0d", locked, lates - lates_before));
        wait_records(7);
        #1 check(!locked, "not locked before the eighth record of the new run");
        wait_records(1);
        #1 check(locked, "locked at the eighth record of the new run");

        // A record that opens early is stored invalid and leaves its slot
        // open, so the next record misfits too and the lock drops.
        lates_before = lates;
        wait_carrier(0);
        mark = source.sent.size();
        source.delay_next(2, -100);
        wait_records(2);
        #1 check(locked && lates == lates_before, "early record alone keeps the lock");
        wait_records(1);
        @(posedge idx_clk);
        #1 check(!locked && lates == lates_before + 1,
                 $sformatf("early record and the next one drop the lock, locked %b, lates %0d", locked, lates - lates_before));
        wait_records(6);
        #1 check(!locked, "not locked before the eighth record after an early one");
        wait_records(1);
        #1 check(locked, "locked at the eighth record after an early one");
        first = sent_of(2, mark, 0);
        check(stored.exists(first) && stored[first][48:47] == 2'd2 && !stored[first][11]
              && stored_symbol(first) == stored_symbol(last_of(2, first)) + 1,
              "early record stored invalid under its slot's number");

        // Lock rule: after a lost record the relock run starts at carrier 2,
        // and a wrong sequence byte with a consistent checksum on its sixth
        // record breaks it. That record sets the reference, so the fifth of
        // the next run fails too, and the lock comes with the 17th record.
        lates_before = lates;
        wait_carrier(0);
        source.inject(1, index_source_pkg::LOST);
        wait_carrier(3);
        #1 check(!locked && lates == lates_before + 1, "lost record drops the lock");
        source.inject(3, index_source_pkg::BAD_SEQUENCE);
        wait_records(14);
        #1 check(!locked, "no lock on a run with a wrong sequence byte");
        wait_records(1);
        #1 check(locked, "locked at the 17th record after a wrong sequence byte in the run");

        // idx_clk stops after a record of carrier 1 for two slots while the
        // schedule runs on. Without a reset, the record of carrier 0 lands in
        // the slot of carrier 2 and that of carrier 1 in the slot of carrier 3,
        // which drops the lock, and the capture relocks on the records after.
        wait_records(8);
        lates_before = lates;
        wait_carrier(1);
        stop_cycle = source.cycle;
        source.inject(2, index_source_pkg::LOST);
        source.inject(3, index_source_pkg::LOST);
        wait (source.cycle >= stop_cycle + 880);
        source.clock_on = 0;
        wait (source.cycle >= stop_cycle + 880 + 2304);
        source.clock_on = 1;
        mark = source.sent.size();
        wait_records(2);
        @(posedge idx_clk);
        #1 check(!locked && lates == lates_before + 1,
                 $sformatf("schedule shifted by two slots drops the lock, locked %b, lates %0d", locked, lates - lates_before));
        wait_records(6);
        #1 check(!locked, "not locked before the eighth record of the run after the stop");
        wait_records(1);
        #1 check(locked, "relocked at the ninth record after the stop");
        wait_records(13);
        check(all_valid_from(mark + 9, 12), "records after the relock stored valid in their own banks");

        // A stop too short for the clock monitor makes no reset, and the
        // records after it open early by its length, inside their window.
        lates_before = lates;
        wait_carrier(1);
        stop_cycle = source.cycle;
        wait (source.cycle >= stop_cycle + 880);
        source.clock_on = 0;
        wait (source.cycle >= stop_cycle + 880 + 13);
        source.clock_on = 1;
        mark = source.sent.size();
        wait_records(12);
        check(locked && lates == lates_before && all_valid_from(mark, 11),
              "stop of 13 cycles between records keeps the lock");

        // The same stop with the idx reset that the loss of idx_clk raises:
        // the capture relocks from scratch on the eight records after the
        // return, and the first record of each carrier passes the sequence
        // check, carriers 2 and 3 numbered on over their lost records.
        early_window = 0;
        wait_carrier(1);
        stop_cycle = source.cycle;
        index = source.sent.size() - 1;
        source.inject(2, index_source_pkg::LOST);
        source.inject(3, index_source_pkg::LOST);
        wait (source.cycle >= stop_cycle + 880);
        source.clock_on = 0;
        wait (source.cycle >= stop_cycle + 880 + 2304);
        source.clock_on = 1;
        repeat (3) @(posedge idx_clk);
        rst <= 1;
        repeat (20) @(posedge idx_clk);
        rst <= 0;
        mark = source.sent.size();
        wait_records(7);
        #1 check(!locked, "not locked before the eighth record after the reset");
        wait_records(1);
        #1 check(locked, "relocked at the eighth record after the reset");
        wait_records(9);
        ok = 1;
        for (int k = 0; k < 8; k++)
            ok &= stored.exists(mark + k) && stored[mark + k][12];
        for (int c = 0; c < 4; c++)
            ok &= stored_symbol(sent_of(c, mark, 0))
                  == stored_symbol(last_of(c, index + 1)) + ((c == 0 || c == 1) ? 1 : 2);
        check(ok && all_valid_from(mark + 8, 8), "records after the reset numbered on and stored valid after the lock");

        // No room in the record FIFO
        @(posedge idx_clk iff dut.start) space_ok <= 0;
        @(posedge idx_clk iff dut.start) space_ok <= 1;
        wait_records(3);

        // Reset in mid-record, released on the first byte of a record
        wait (dut.active && dut.count == 10'd200);
        @(posedge idx_clk) rst <= 1;
        repeat (5) @(posedge idx_clk);
        lead_in = 1;
        early_window = 12;
        while (!(source.position < 0 && source.cycle == source.due[0] - 1)) @(posedge idx_clk);
        @(posedge idx_clk) rst <= 0;
        @(posedge idx_clk);
        @(posedge idx_clk);
        #1 check(dut.active && dut.count == 10'd1, $sformatf("record in the first cycle after reset %b %0d", dut.active, dut.count));
        wait_records(3);
        end_lead_in();
        wait_records(12);
        check(locked, "locked after reset");

        // Two more periods with a drifting clock at the other extreme
        source.drift_ppm = -100.0;
        wait_records(8);
        repeat (1200) @(posedge idx_clk);

        check(pending.size() == 0 || (pending.size() == 1 && dut.active), "every record closed");
        check(fault_seen[index_source_pkg::LOST] == 0 && records > 60, "record count");
        check(early_records == 24 && early_sequence_fails == 0,
              $sformatf("bad-checksum lead-in after reset: %0d of %0d records failed the sequence check or numbering",
                        early_sequence_fails, early_records));
        check(unlocked_records > 0 && unlocked_clean > 0 && unlocked_valid == 0,
              $sformatf("records opened before lock: %0d (%0d clean), %0d stored valid",
                        unlocked_records, unlocked_clean, unlocked_valid));
        $display("records %0d, stamps %0d, dropped %0d, late %0d, opened before lock %0d",
                 records, stamps, dropped, lates, unlocked_records);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1);
        $finish;
    end

    initial begin
        #20ms;
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1);
    end

endmodule
