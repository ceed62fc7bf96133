// ============================================================================
// gy_host_regs.sv : register file, faults, counters and outage timer
// ============================================================================

module gy_host_regs
    import gy_host_pkg::*;
#(
    parameter logic [31:0] VERSION = 32'h0000_0100,
    parameter bit          GOLDEN  = 1'b0
) (
    input  logic                          clk,
    input  logic                          rst,

    input  logic                          write_valid,
    input  logic [15:0]                   write_address,
    input  logic [31:0]                   write_data,
    input  logic                          read_valid,
    input  logic [15:0]                   read_address,
    output logic [31:0]                   read_data,

    input  logic                          status_valid,
    output logic                          status_ready,
    input  logic [1:0]                    status_carrier,
    input  logic [3:0]                    status_index,
    input  logic [31:0]                   status_data,
    input  logic                          status_begin,
    input  logic                          status_commit,
    output logic [3:0]                    status_arrived,

    input  logic                          idx_bus_up,
    input  logic                          fe_clock_good,
    input  logic                          holdover_active,
    input  logic                          pll_f_lock,
    input  logic                          pll_h_lock,
    input  logic                          sdram_ready,
    input  logic                          record_stored,
    input  logic                          record_invalid,
    input  logic                          prefetch_miss,
    input  logic                          sample_fifo_error,
    input  logic [3:0]                    watchdog_expired,
    input  logic [3:0]                    carrier_restart,
    input  logic                          result_valid,
    input  logic [1:0]                    result_carrier,
    input  logic [3:0][31:0]              result_words,
    input  logic [2:0]                    corr_owner,

    output logic [1:0]                    control,
    input  logic                          config_read,
    input  logic [1:0]                    config_carrier,
    input  logic [3:0]                    config_offset,
    output logic                          config_granted,
    output logic [31:0]                   config_data,
    output logic [3:0]                    carrier_enabled,
    output logic [3:0]                    config_written,
    output logic [15:0]                   idx_late,
    output logic                          idx_late_written,
    output logic [31:0]                   reacq_rate,
    output logic [31:0]                   outage,
    output logic                          global_written,
    output logic                          irq_n
);

    // The golden image has no carriers, no index capture and no correlator,
    // so their registers ignore writes and keep their reset values, and no
    // watchdog or loss flag waits on a carrier.
    function automatic logic built(input logic [2:0] region, input logic [4:0] offset);
        return !GOLDEN || (region == 3'd0 && offset != REG_IDX_LATE && offset != REG_REACQ_RATE);
    endfunction

    // ---- address decode ----------------------------------------------------
    function automatic logic [2:0] region_of(input logic [15:5] upper);
        if (upper[15:11] != 5'd0 || upper[7:5] != 3'd0 || upper[10:8] > 3'd4)
            return 3'd7;
        return upper[10:8];
    endfunction

    logic [2:0] write_region;
    logic [4:0] write_offset;
    logic       write_global, write_carrier;
    logic [1:0] write_carrier_index;

    // The address is complete 32 SPI bits before the data, so its decode is
    // registered to keep it out of the write path.
    always_ff @(posedge clk)
        write_region <= region_of(write_address[15:5]);

    assign write_offset  = write_address[4:0];
    assign write_carrier_index = write_region[1:0] - 2'd1;
    assign write_global  = write_valid && write_region == 3'd0 && built(write_region, write_offset);
    assign write_carrier = write_valid && write_region != 3'd0 && write_region != 3'd7
                           && (write_offset <= CAR_THRESH || write_offset == CAR_RATE) && !GOLDEN;

    // ---- readback memory ---------------------------------------------------
    // Writable registers, the carrier status copies, the acquisition results
    // and the event counters are read back from one block RAM. It is refilled
    // with reset values for 160 cycles after reset, well before a read
    // address can complete, so a carrier's status reads zero until its first
    // copy after a mem reset.
    //
    // Each carrier's status has three banks: the one shown, the latest
    // complete copy and the one being written. Bank 0 is the carrier's own
    // block. Banks 1 and 2 hold CAR_SUPP_B to CAR_STATUS in regions 5 and 7
    // and CAR_RATE_EST in region 6. Unmapped host addresses decode to region
    // 7, but their reads return zero and their writes are dropped.
    (* ram_style = "block" *) logic [31:0] mirror [256];

    function automatic logic [7:0] bank_address(input logic bank_two, input logic [1:0] carrier,
                                                input logic [3:0] index);
        return index[3] ? {3'd6, carrier, 2'd0, bank_two} : {1'b1, bank_two, 1'b1, carrier, index[2:0]};
    endfunction

    logic [3:0][1:0] shown_bank, latest_bank, filling_bank;
    logic [1:0]      read_bank, status_bank;

    logic        ready;
    logic [7:0]  fill_index;
    logic        mirror_write, host_write, status_write;
    logic [4:0]  status_offset;
    logic [7:0]  mirror_write_index;
    logic [31:0] mirror_write_data;
    logic [31:0] mirror_read;
    logic        read_pending, read_wait, select_pending;
    logic [2:0]  read_region;
    logic [4:0]  read_offset;
    logic        read_first;
    logic        count_write, count_adding, count_writing;
    logic [3:0]  count_target;
    logic [31:0] count_base, count_sum;
    logic        result_write;
    logic [1:0]  result_word;

    assign status_bank = filling_bank[status_carrier];
    assign host_write  = write_valid && mirrored(write_region, write_offset) && built(write_region, write_offset);

    always_comb begin
        mirror_write       = 1'b1;
        mirror_write_index = fill_index;
        mirror_write_data  = mirror_reset(fill_index[7:5], fill_index[4:0]);
        if (ready) begin
            mirror_write       = host_write || count_write || result_write || status_write;
            mirror_write_index = {write_region, write_offset};
            mirror_write_data  = write_data & mirror_mask(write_region, write_offset);
            if (count_write) begin
                mirror_write_index = counter_address(count_target);
                mirror_write_data  = count_sum;
            end else if (result_write) begin
                mirror_write_index = {3'(result_carrier) + 3'd1, CAR_ACQ_PEAK + 5'(result_word)};
                mirror_write_data  = result_words[result_word];
            end else if (!write_valid) begin
                mirror_write_index = status_bank == 2'd0 ? {3'(status_carrier) + 3'd1, status_offset}
                                                         : bank_address(status_bank[1], status_carrier, status_index);
                mirror_write_data  = status_data;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            ready      <= 1'b0;
            fill_index <= '0;
        end else if (!ready) begin
            fill_index <= fill_index + 8'd1;
            if (fill_index == 8'd159)
                ready <= 1'b1;
        end
    end

    // The configuration stream reads the memory in every cycle that the host
    // neither reads it nor writes, so it never meets a write to its address.
    logic [7:0]  mirror_read_index;
    logic        config_age_pick;
    logic [31:0] config_age;
    logic        count_read;
    logic [3:0]  count_pick;
    logic [7:0]  count_address;

    assign config_granted    = config_read && ready && !read_pending && !write_valid && !count_read;
    logic [2:0] host_region;
    logic [1:0] host_carrier;
    logic       host_status;

    assign host_region  = region_of(read_address[15:5]);
    assign host_carrier = host_region[1:0] - 2'd1;
    assign host_status  = host_region != 3'd0 && host_region <= 3'd4
                          && ((read_address[4:0] >= CAR_STATUS && read_address[4:0] <= CAR_PRES)
                              || read_address[4:0] == CAR_RATE_EST);

    // The memory takes a host address only from the second pending cycle
    // on, so the address is decoded from its registered copy. CAR_STATUS is
    // word 7 of a bank and CAR_SUPP_B to CAR_PRES are words 0 to 6, which is
    // the offset plus 6 in three bits. CAR_RATE_EST is word 8.
    logic       read_status;
    logic [1:0] read_carrier_index;
    logic [3:0] read_word;

    always_ff @(posedge clk)
        if (read_valid) begin
            read_status        <= host_status;
            read_carrier_index <= host_carrier;
            read_word          <= read_address[4:0] == CAR_RATE_EST ? 4'd8 : {1'b0, 3'(read_address[4:0] + 5'd6)};
        end

    assign read_bank         = shown_bank[read_carrier_index];
    assign mirror_read_index = count_read     ? count_address
                             : config_granted ? {3'(config_carrier) + 3'd1, config_offset_of(int'(config_offset))}
                             : (read_status && read_bank != 2'd0)
                                              ? bank_address(read_bank[1], read_carrier_index, read_word)
                                              : {read_region, read_offset};
    assign config_data       = config_age_pick ? config_age : mirror_read;

    always_ff @(posedge clk) begin
        if (mirror_write)
            mirror[mirror_write_index] <= mirror_write_data;
        mirror_read <= mirror[mirror_read_index];
    end

    // ---- status copies -----------------------------------------------------
    // A copy arrives as words 0 to 8 of one carrier, CAR_STATUS and then
    // CAR_RATE_EST last, and a word waits while the host reads or writes the
    // memory.
    logic [1:0] arrived_mode;

    assign status_offset = (status_index == 4'd8) ? CAR_RATE_EST
                         : (status_index == 4'd7) ? CAR_STATUS : CAR_SUPP_B + 5'(status_index);
    assign status_ready  = ready && !write_valid && !read_pending && !count_writing && !result_write;
    assign status_write  = status_valid && status_ready;

    always_ff @(posedge clk) begin
        status_arrived <= '0;
        if (!rst && status_commit)
            status_arrived[status_carrier] <= 1'b1;
        if (status_write && status_index == 4'd7)
            arrived_mode <= status_data[1:0];
    end

    // ---- status banks ------------------------------------------------------
    // A copy is written into the bank that neither is shown nor holds the
    // latest complete copy, picked as the copy begins. Once complete it is
    // fresh, and it is shown as soon as no block read holds the carrier. A
    // read of CAR_STATUS shows the latest complete copy and holds it until
    // CAR_PRES of the same carrier is read, so the words of one block read
    // come from one copy.
    //
    // A block read opens and closes in the first pending cycle of its read,
    // from the registered address, which keeps the address decode off the
    // bank enables. A CAR_STATUS read therefore changes its bank a cycle
    // before the memory takes its address, and no other read ever sees its
    // bank change.
    logic [3:0] status_fresh, status_hold, block_open, block_close;

    always_comb
        for (int c = 0; c < 4; c++) begin
            block_open[c]  = read_first && read_status && read_carrier_index == 2'(c) && read_offset == CAR_STATUS;
            block_close[c] = read_first && read_status && read_carrier_index == 2'(c) && read_offset == CAR_PRES;
        end

    always_ff @(posedge clk) begin
        if (rst) begin
            shown_bank   <= '0;
            latest_bank  <= '0;
            filling_bank <= '0;
            status_fresh <= '0;
            status_hold  <= '0;
        end else begin
            for (int c = 0; c < 4; c++) begin
                if (status_fresh[c] && (block_open[c] || (!status_hold[c] && !read_pending))) begin
                    shown_bank[c]   <= latest_bank[c];
                    status_fresh[c] <= 1'b0;
                end

                // Banks are 0 to 2, so the one left over is 3 ^ shown ^ latest.
                if (status_begin && status_carrier == 2'(c))
                    filling_bank[c] <= status_fresh[c] ? ~(shown_bank[c] ^ latest_bank[c])
                                                       : {1'b0, shown_bank[c] == 2'd0};
                if (status_commit && status_carrier == 2'(c)) begin
                    latest_bank[c]  <= filling_bank[c];
                    status_fresh[c] <= 1'b1;
                end

                if (block_open[c])
                    status_hold[c] <= 1'b1;
                if (block_close[c])
                    status_hold[c] <= 1'b0;
            end
        end
    end

    // ---- writable registers ------------------------------------------------
    logic [FAULT_BITS-1:0] irq_mask;
    logic [3:0]            enabled, cancelling;

    always_ff @(posedge clk) begin
        config_written   <= '0;
        idx_late_written <= 1'b0;

        if (rst) begin
            control    <= '0;
            irq_mask   <= '0;
            idx_late   <= 16'(global_reset(REG_IDX_LATE));
            reacq_rate <= global_reset(REG_REACQ_RATE);
            enabled    <= '0;
        end else begin
            if (write_global) begin
                case (write_offset)
                    REG_CONTROL:    control    <= write_data[1:0];
                    REG_IRQ_MASK:   irq_mask   <= write_data[FAULT_BITS-1:0];
                    REG_IDX_LATE:   idx_late   <= write_data[15:0];
                    REG_REACQ_RATE: reacq_rate <= write_data;
                    default: ;
                endcase
                idx_late_written <= write_offset == REG_IDX_LATE;
            end

            if (write_carrier) begin
                if (write_offset == CAR_CONTROL)
                    enabled[write_carrier_index] <= write_data[0];
                config_written[write_carrier_index] <= 1'b1;
            end
        end
    end

    assign carrier_enabled = enabled;

    // ---- age of CAR_DELAY --------------------------------------------------
    // Every carrier counts from its last CAR_DELAY write on one shared
    // prescaler, so the first unit after a write is short by up to a unit.
    // One incrementer serves the carriers in turn a few cycles after each
    // tick, reading the count a cycle ahead, and a write in between owes the
    // carrier no count. The write clears the count a cycle later, which
    // keeps the host's write decode off the enables of the 128 count bits.
    // The host read and the set copied for transfer share one selection,
    // which the read port's arbitration keeps apart. The set takes the age
    // as its last word, in place of the word that the readback memory holds
    // at that offset.
    logic [18:0]      age_prescale;
    logic             age_tick;
    logic [3:0][31:0] age;
    logic [3:0]       age_owed;
    logic [3:0]       age_clear;
    logic [3:0]       age_due;
    logic [1:0]       age_turn;
    logic [31:0]      age_base;
    logic [31:0]      age_pick;

    always_ff @(posedge clk) begin
        if (rst) begin
            age_prescale <= '0;
            age_tick     <= 1'b0;
        end else begin
            age_tick     <= age_prescale == 19'(AGE_PRESCALE - 1);
            age_prescale <= (age_prescale == 19'(AGE_PRESCALE - 1)) ? '0 : age_prescale + 19'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            age_clear <= '0;
            age_owed  <= '0;
            age_due   <= '0;
            age_turn  <= '0;
        end else begin
            for (int c = 0; c < 4; c++)
                age_clear[c] <= write_carrier && write_offset == CAR_DELAY && write_carrier_index == 2'(c);
            age_turn <= age_turn + 2'd1;
            age_base <= age[age_turn];
            age_due  <= '0;
            if (age_owed[age_turn] && !age_clear[age_turn] && !(&age[age_turn]))
                age_due[age_turn] <= 1'b1;
            for (int c = 0; c < 4; c++)
                if (age_clear[c] || (age_turn == 2'(c)))
                    age_owed[c] <= age_tick && !age_clear[c];
                else if (age_tick)
                    age_owed[c] <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        for (int c = 0; c < 4; c++) begin
            if (rst || GOLDEN || age_clear[c])
                age[c] <= '0;
            else if (age_due[c])
                age[c] <= age_base + 32'd1;
        end
    end

    assign age_pick = age[read_pending ? read_region[1:0] - 2'd1 : config_carrier];

    always_ff @(posedge clk) begin
        config_age_pick <= config_granted && config_offset == 4'(CONFIG_AGE);
        config_age      <= age_pick;
    end

    assign cancelling      = status_arrived & {4{arrived_mode == 2'd3}};

    // ---- loss tracking -----------------------------------------------------
    // A loss flag stays raised until the loss has ended and every enabled
    // carrier has reported cancel mode in a status copied after it ended.
    logic       idx_up_last, fe_good_last, holdover_last;
    logic       idx_loss_event, fe_loss_event, fe_loss_active;
    logic       idx_recovering, fe_recovering;
    logic [3:0] idx_seen, fe_seen;

    assign idx_loss_event = idx_up_last && !idx_bus_up && !control[1];
    assign fe_loss_active = holdover_active || !fe_clock_good;
    assign fe_loss_event  = (fe_good_last && !fe_clock_good)
                            || (!holdover_last && holdover_active && fe_clock_good);

    always_ff @(posedge clk) begin
        if (rst) begin
            idx_up_last    <= 1'b0;
            fe_good_last   <= 1'b0;
            holdover_last  <= 1'b0;
            idx_recovering <= 1'b0;
            fe_recovering  <= 1'b0;
            idx_seen       <= '0;
            fe_seen        <= '0;
        end else begin
            idx_up_last   <= idx_bus_up;
            fe_good_last  <= fe_clock_good;
            holdover_last <= holdover_active;

            idx_seen <= idx_bus_up ? (idx_seen | cancelling) : '0;
            fe_seen  <= fe_loss_active ? '0 : (fe_seen | cancelling);

            if (idx_loss_event)
                idx_recovering <= 1'b1;
            else if (idx_bus_up && &(idx_seen | ~enabled))
                idx_recovering <= 1'b0;

            if (fe_loss_event)
                fe_recovering <= 1'b1;
            else if (!fe_loss_active && &(fe_seen | ~enabled))
                fe_recovering <= 1'b0;
        end
    end

    // ---- carriers recovering -----------------------------------------------
    // A carrier recovers from a loss, or from a restart of its own, until it
    // reports cancel mode in a later status copy or is disabled.
    logic [3:0] restart_recovering, recovering;

    always_ff @(posedge clk)
        if (rst)
            restart_recovering <= '0;
        else
            restart_recovering <= (restart_recovering | carrier_restart) & ~cancelling & enabled;

    assign recovering = enabled & (restart_recovering | ({4{idx_recovering}} & ~idx_seen)
                                   | ({4{fe_recovering}} & ~fe_seen));

    // ---- fault register ----------------------------------------------------
    // A hardware set wins over a write-1-to-clear of the same bit in the
    // same cycle.
    logic [FAULT_BITS-1:0] fault, fault_set, fault_clear;

    assign fault_set[FAULT_IDX_LOSS]    = idx_loss_event || idx_recovering;
    assign fault_set[FAULT_FE_LOSS]     = fe_loss_event || fe_recovering;
    assign fault_set[FAULT_INVALID]     = record_invalid;
    assign fault_set[FAULT_PREFETCH]    = prefetch_miss;
    assign fault_set[FAULT_SAMPLE_FIFO] = sample_fifo_error;
    assign fault_set[FAULT_WATCHDOG]    = |watchdog_expired;

    assign fault_clear = (write_global && write_offset == REG_FAULT) ? write_data[FAULT_BITS-1:0] : '0;

    // The interrupt is deasserted from configuration, as the global set/reset
    // leaves its register, and not only from the first reset edge.
    /* verilator lint_off PROCASSINIT */
    logic irq_q = 1'b1;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk) begin
        if (rst) begin
            fault <= '0;
            irq_q <= 1'b1;
        end else begin
            fault <= (fault & ~fault_clear) | fault_set;
            irq_q <= !(|(fault & irq_mask));
        end
    end

    assign irq_n = irq_q;

    // ---- acquisition results ---------------------------------------------
    // The four words of a correlator step are written in turn when the port
    // is free, and the step is counted with the last of them, so a host that
    // reads the same CAR_ACQ_STEPS before and after the words has one step.
    // The crossing holds the result until the next one arrives, which also
    // starts the words again, so they are written straight from it.
    logic result_writing;

    assign result_write = result_writing && ready && !write_valid && !count_writing && !read_pending;

    always_ff @(posedge clk) begin
        if (rst) begin
            result_writing <= 1'b0;
            result_word    <= '0;
        end else if (result_valid) begin
            result_writing <= 1'b1;
            result_word    <= '0;
        end else if (result_write) begin
            result_word <= result_word + 2'd1;
            if (result_word == 2'd3)
                result_writing <= 1'b0;
        end
    end

    // ---- event counters ----------------------------------------------------
    // The counters are kept in the readback memory. Events are owed in small
    // counts and added one at a time by a read-modify-write, which takes the
    // read port in a cycle that the host read leaves free and the write port
    // ahead of the result words and the status copies. A host read of a
    // counter waits until every event owed to it has been added.
    logic [COUNTERS-1:0] events, count_busy, read_select;
    logic [2:0]          owed [COUNTERS];
    logic                count_any;

    always_comb begin
        events = {carrier_restart, 4'h0, prefetch_miss, record_invalid, record_stored};
        if (result_write && result_word == 2'd3)
            events[COUNTER_STEPS + 32'(result_carrier)] = 1'b1;
    end

    // The counter to add is picked from the owed counts of the cycle before,
    // which keeps the priority encoder off the memory address. A counter
    // picked then is still owed, because an add is never followed by another
    // add in the next cycle.
    always_ff @(posedge clk) begin
        count_any <= 1'b0;
        for (int k = COUNTERS - 1; k >= 0; k--)
            if (owed[k] != 3'd0 && !rst) begin
                count_any     <= 1'b1;
                count_pick    <= 4'(k);
                count_address <= counter_address(4'(k));
            end
    end

    always_comb
        for (int k = 0; k < COUNTERS; k++)
            count_busy[k] = owed[k] != 3'd0 || ((count_adding || count_writing) && count_target == 4'(k));

    // The counter a host read names, decoded as its address completes
    always_ff @(posedge clk)
        if (read_valid)
            for (int k = 0; k < COUNTERS; k++)
                read_select[k] <= {host_region, read_address[4:0]} == counter_address(4'(k));

    assign count_read  = ready && count_any && !count_adding && !count_writing
                         && !(read_pending && !read_wait);
    assign count_write = count_writing && !write_valid;

    always_ff @(posedge clk) begin
        if (rst) begin
            for (int k = 0; k < COUNTERS; k++)
                owed[k] <= '0;
            count_adding  <= 1'b0;
            count_writing <= 1'b0;
            count_target  <= '0;
        end else begin
            for (int k = 0; k < COUNTERS; k++)
                owed[k] <= owed[k] + 3'(events[k]) - 3'(count_read && count_pick == 4'(k));
            count_adding <= count_read;
            if (count_read)
                count_target <= count_pick;
            if (count_adding)
                count_writing <= 1'b1;
            else if (count_write)
                count_writing <= 1'b0;
        end

        if (count_adding)
            count_base <= mirror_read;
    end

    // The memory output is registered before the increment, because the
    // block RAM's clock-to-output time and the 32-bit carry chain together
    // left clk_mem at 136.7 MHz.
    assign count_sum = count_base + 32'd1;

    // ---- outage timer ------------------------------------------------------
    // Only an outage that began with a loss event is timed, so the start-up
    // wait for the first good windows leaves OUTAGE at zero.
    logic        timing;
    logic [9:0]  outage_prescale;
    logic [31:0] outage_count;

    always_ff @(posedge clk) begin
        global_written <= write_global && write_offset == REG_REACQ_RATE;

        if (rst) begin
            timing          <= 1'b0;
            outage_prescale <= '0;
            outage_count    <= '0;
            outage          <= '0;
        end else if (fe_loss_event) begin
            timing          <= 1'b1;
            outage_prescale <= '0;
            outage_count    <= '0;
        end else if (timing) begin
            outage_prescale <= outage_prescale + 10'd1;
            if (&outage_prescale && !(&outage_count))
                outage_count <= outage_count + 32'd1;
            if (!fe_loss_active) begin
                timing         <= 1'b0;
                outage         <= outage_count;
                global_written <= 1'b1;
            end
        end
    end

    // ---- read pipeline -----------------------------------------------------
    logic        from_mirror;
    logic [31:0] global_value, live_bits;
    logic [5:0]  status_bits;

    assign status_bits = {sdram_ready, idx_bus_up, holdover_active, pll_h_lock, pll_f_lock, fe_clock_good};

    // A read always waits in its first pending cycle, and then for as long
    // as its counter was owed an event in the cycle before. Both are
    // registers, which keeps the owed counts out of the port arbitration,
    // and the first cycle already holds every event up to the address.
    logic read_counter, read_carrier, counter_owed;

    assign read_carrier = read_region != 3'd0 && read_region <= 3'd4;
    assign read_counter = |read_select;
    assign read_wait    = read_pending && (read_first || counter_owed);

    always_ff @(posedge clk) begin
        read_first   <= read_valid && !rst;
        counter_owed <= |(read_select & count_busy);
    end

    always_ff @(posedge clk) begin
        read_pending   <= (read_valid || read_wait) && !rst;
        select_pending <= read_pending && !read_wait && !rst;

        if (read_valid) begin
            read_region <= region_of(read_address[15:5]);
            read_offset <= read_address[4:0];
        end

        if (read_pending) begin
            from_mirror <= mirrored(read_region, read_offset) || read_counter
                           || (read_carrier && read_offset >= CAR_STATUS && read_offset <= CAR_PRES)
                           || (read_carrier && read_offset == CAR_RATE_EST)
                           || (read_carrier && acquisition_word(read_offset));
            live_bits   <= (read_carrier && read_offset == CAR_STATUS)
                           ? {28'h0, recovering[read_region[1:0] - 2'd1], 3'h0} : 32'h0;

            case (read_offset)
                REG_ID:            global_value <= DESIGN_ID;
                REG_VERSION:       global_value <= VERSION;
                REG_STATUS:        global_value <= 32'(status_bits);
                REG_FAULT:         global_value <= 32'(fault);
                REG_OUTAGE:        global_value <= outage;
                REG_CORR_OWNER:    global_value <= 32'(corr_owner);
                default:           global_value <= '0;
            endcase
            if (read_region != 3'd0)
                global_value <= (read_carrier && read_offset == CAR_DELAY_AGE) ? age_pick : '0;
        end

        if (select_pending)
            read_data <= (from_mirror ? mirror_read : global_value) | live_bits;
    end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && !ready && (read_valid || write_valid))
            $error("gy_host_regs: register access before the readback memory is filled");

    always @(posedge clk)
        for (int k = 0; k < COUNTERS; k++)
            if (!rst && events[k] && owed[k] == 3'd7)
                $fatal(1, "gy_host_regs: more than seven events owed to counter %0d", k);
`endif

endmodule
