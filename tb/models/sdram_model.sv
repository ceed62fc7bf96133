// ============================================================================
// sdram_model.sv : x16 SDR SDRAM behavioural model with timing checks
// ============================================================================

`timescale 1ns/1ps

module sdram_model #(
    parameter real INPUT_DELAY_NS = 5.0,
    parameter real T_AC_NS        = 5.4,
    parameter real T_OH_NS        = 2.7,
    parameter int  CAS_LATENCY    = 3,
    parameter int  T_RCD          = 2,
    parameter int  T_RP           = 2,
    parameter int  T_RAS          = 5,
    parameter int  T_RC           = 7,
    parameter int  T_RFC          = 7,
    parameter int  T_RRD          = 2,
    parameter int  T_WR           = 2,
    parameter int  T_MRD          = 2,
    parameter int  POWERUP        = 20000,
    parameter int  INIT_REFRESHES = 2,
    parameter real REFRESH_CYCLES = 781.25,
    parameter int  REFRESH_SLACK  = 8,
    parameter bit  FATAL          = 1
) (
    input  wire        clk,
    input  wire        cke,
    input  wire        cs_n,
    input  wire        ras_n,
    input  wire        cas_n,
    input  wire        we_n,
    input  wire [1:0]  ba,
    input  wire [12:0] a,
    inout  wire [15:0] dq,
    input  wire [1:0]  dqm
);

    // ---- errors ----------------------------------------------------------
    int    errors = 0;
    string last_error = "";
    string error_log [$];

    longint last_error_cycle = -10;

    // A condition that lasts is reported once.
    // A command that breaks a rule is reported once and then ignored.
    bit rejected;

    task automatic fail(input string what);
        rejected = 1;
        if (last_error_cycle == cycle || (what == last_error && cycle - last_error_cycle <= 1)) begin
            last_error_cycle = cycle;
            return;
        end
        last_error_cycle = cycle;
        errors++;
        last_error = what;
        error_log.push_back(what);
        if (FATAL) $fatal(1, "sdram_model: %s at %0t", what, $time);
        else $display("sdram_model: %s at %0t (expected by the testbench)", what, $time);
    endtask

    // ---- pins as the part sees them ----------------------------------------
    // Clock, command and write data all leave the FPGA through the same kind
    // of output register, so they are delayed alike. Read data is driven back
    // without delay, so INPUT_DELAY_NS is also the read round trip.
    logic        clk_d = 0, cke_d = 0, cs_n_d = 1, ras_n_d = 1, cas_n_d = 1, we_n_d = 1;
    logic [1:0]  ba_d, dqm_d;
    logic [12:0] a_d;
    logic [15:0] dq_d;

    // The clock's half period is as long as the delay, and Verilator drops an
    // edge of a delayed nonblocking assignment that lands on the next change,
    // so each edge is scheduled on its own.
    always @(posedge clk) fork #(INPUT_DELAY_NS) clk_d = 1'b1; join_none
    always @(negedge clk) fork #(INPUT_DELAY_NS) clk_d = 1'b0; join_none
    always @(cke)   cke_d   <= #(INPUT_DELAY_NS) cke;
    always @(cs_n)  cs_n_d  <= #(INPUT_DELAY_NS) cs_n;
    always @(ras_n) ras_n_d <= #(INPUT_DELAY_NS) ras_n;
    always @(cas_n) cas_n_d <= #(INPUT_DELAY_NS) cas_n;
    always @(we_n)  we_n_d  <= #(INPUT_DELAY_NS) we_n;
    always @(ba)    ba_d    <= #(INPUT_DELAY_NS) ba;
    always @(a)     a_d     <= #(INPUT_DELAY_NS) a;
    always @(dq)    dq_d    <= #(INPUT_DELAY_NS) dq;
    always @(dqm)   dqm_d   <= #(INPUT_DELAY_NS) dqm;

    initial begin
        #(INPUT_DELAY_NS);
        {clk_d, cke_d, cs_n_d, ras_n_d, cas_n_d, we_n_d} = {clk, cke, cs_n, ras_n, cas_n, we_n};
        {ba_d, a_d, dq_d, dqm_d} = {ba, a, dq, dqm};
    end

    // ---- storage -----------------------------------------------------------
    logic [15:0] cells [int];

    function automatic logic [15:0] peek(input int bank, input int row, input int column);
        int key;
        key = (bank << 22) | (row << 9) | column;
        if (cells.exists(key)) return cells[key];
        return 16'(key * 40503 + 17);
    endfunction

    task automatic poke(input int bank, input int row, input int column, input logic [15:0] value, input logic [1:0] mask);
        int key;
        logic [15:0] old;
        key = (bank << 22) | (row << 9) | column;
        old = peek(bank, row, column);
        cells[key] = {mask[1] ? old[15:8] : value[15:8], mask[0] ? old[7:0] : value[7:0]};
    endtask

    // ---- state ------------------------------------------------------------------
    typedef enum int {NOP, ACTIVE, READ, WRITE, TERMINATE, PRECHARGE, REFRESH, MODE, INHIBIT} command_t;

    longint cycle = 0;
    longint last_activate [4], last_precharge [4], last_write [4];
    longint last_activate_any = -100, last_refresh = -100, last_mode = -100, last_precharge_all = -100;
    bit     open_bank [4];
    int     open_row [4];
    int     init_step = 0;
    int     init_refreshes = 0;
    longint refreshes = 0, refresh_start = 0;
    longint cke_cycles = 0;

    // Burst in progress
    bit     reading = 0, writing = 0;
    int     burst_bank, burst_column;

    // Read data pipeline, slot k is driven k cycles from now and valid at
    // the edge after
    bit          pipe_valid [8];
    logic [15:0] pipe_data [8];

    // ---- command trace ---------------------------------------------------
    // Every command the part accepts while trace_on is set, with the row
    // that a column command reaches
    typedef struct {
        longint  cycle;
        realtime at;
        string   command;
        int      bank;
        int      row;
        int      column;
    } trace_t;

    bit     trace_on = 0;
    trace_t trace [$];

    initial
        for (int b = 0; b < 4; b++) begin
            last_activate[b]  = -100;
            last_precharge[b] = -100;
            last_write[b]     = -100;
            open_bank[b]      = 0;
        end

    function automatic command_t decode();
        if (cs_n_d) return INHIBIT;
        case ({ras_n_d, cas_n_d, we_n_d})
            3'b111: return NOP;
            3'b011: return ACTIVE;
            3'b101: return READ;
            3'b100: return WRITE;
            3'b110: return TERMINATE;
            3'b010: return PRECHARGE;
            3'b001: return REFRESH;
            default: return MODE;
        endcase
    endfunction

    function automatic bit since(input longint then, input int limit);
        return cycle - then >= limit;
    endfunction

    // ---- data out ----------------------------------------------------------
    logic [15:0] dq_out;
    logic        dq_drive = 0;

    assign dq = dq_drive ? dq_out : 16'hzzzz;

    task automatic launch(input bit valid, input logic [15:0] data);
        fork
            begin
                #(T_OH_NS);
                dq_out = 16'hxxxx;
                if (!valid) dq_drive = 0;
            end
            begin
                #(T_AC_NS);
                if (valid) begin
                    dq_drive = 1;
                    dq_out   = data;
                end
            end
        join_none
    endtask

    always @(posedge clk_d) begin
        if (dq_drive && dq !== dq_out && dq_out !== 16'hxxxx)
            fail("data bus driven from both ends");
    end

    // ---- command decode --------------------------------------------------------
    always @(posedge clk_d) begin
        command_t command;
        cycle++;
        command  = decode();
        rejected = 0;

        // Power-up
        if (cke_d !== 1'b1) begin
            if (init_step > 0) fail("CKE low after power-up, power-down is not modelled");
        end else begin
            cke_cycles++;
            if (init_step == 0 && command != NOP && command != INHIBIT) begin
                if (cke_cycles < POWERUP) begin
                    fail("command before the 200 us power-up wait");
                    command = NOP;
                end else
                    init_step = 1;
            end
        end

        // Read data leaves the pipeline
        launch(pipe_valid[1], pipe_data[1]);
        for (int k = 1; k < 7; k++) begin
            pipe_valid[k] = pipe_valid[k + 1];
            pipe_data[k]  = pipe_data[k + 1];
        end
        pipe_valid[7] = 0;

        // Bursts stop on any new column command, terminate or precharge of the bank
        if ((reading || writing) && (command == READ || command == WRITE || command == TERMINATE ||
                                     (command == PRECHARGE && (a_d[10] || ba_d == 2'(burst_bank))))) begin
            reading = 0;
            writing = 0;
        end

        if (init_step >= 1) case (command)
            ACTIVE: begin
                if (init_step < 4) fail("ACTIVE before the mode register is set");
                if (open_bank[ba_d]) fail($sformatf("ACTIVE to open bank %0d", ba_d));
                if (!since(last_activate[ba_d], T_RC)) fail("tRC violated");
                if (!since(last_precharge[ba_d], T_RP) || !since(last_precharge_all, T_RP)) fail("tRP violated by ACTIVE");
                if (!since(last_activate_any, T_RRD)) fail("tRRD violated");
                if (!since(last_refresh, T_RFC)) fail("tRFC violated by ACTIVE");
                if (!since(last_mode, T_MRD)) fail("tMRD violated");
                if (!rejected) begin
                    open_bank[ba_d]     = 1;
                    open_row[ba_d]      = a_d;
                    last_activate[ba_d] = cycle;
                    last_activate_any   = cycle;
                end
            end

            READ, WRITE: begin
                if (!open_bank[ba_d]) fail($sformatf("%s to idle bank %0d", command.name(), ba_d));
                if (!since(last_activate[ba_d], T_RCD)) fail($sformatf("tRCD violated by %s", command.name()));
                if (a_d[10]) fail("auto-precharge is not used by this design");
                if (!rejected) begin
                    burst_bank   = ba_d;
                    burst_column = a_d[8:0];
                    reading      = (command == READ);
                    writing      = (command == WRITE);
                end
            end

            PRECHARGE: begin
                for (int b = 0; b < 4; b++)
                    if (a_d[10] || ba_d == 2'(b)) begin
                        if (open_bank[b] && !since(last_activate[b], T_RAS)) fail("tRAS violated");
                        if (!since(last_write[b], T_WR)) fail("tWR violated");
                    end
                if (!rejected) begin
                    for (int b = 0; b < 4; b++)
                        if (a_d[10] || ba_d == 2'(b)) begin
                            open_bank[b]      = 0;
                            last_precharge[b] = cycle;
                        end
                    if (a_d[10]) last_precharge_all = cycle;
                    if (init_step == 1 && a_d[10]) init_step = 2;
                end
            end

            REFRESH: begin
                if (init_step < 2) fail("REFRESH before the first PRECHARGE ALL");
                for (int b = 0; b < 4; b++) begin
                    if (open_bank[b]) fail($sformatf("REFRESH with bank %0d open", b));
                    if (!since(last_precharge[b], T_RP)) fail("tRP violated by REFRESH");
                end
                if (!since(last_refresh, T_RFC)) fail("tRFC violated by REFRESH");
                if (!rejected) begin
                    last_refresh = cycle;
                    if (init_step == 2) init_refreshes++;
                    if (init_step >= 4) refreshes++;
                end
            end

            MODE: begin
                if (init_step < 2 || init_refreshes < INIT_REFRESHES) fail("MODE before the power-up refreshes");
                for (int b = 0; b < 4; b++)
                    if (open_bank[b]) fail("MODE with a bank open");
                if (!since(last_refresh, T_RFC)) fail("tRFC violated by MODE");
                if (ba_d != 0 || a_d[12:10] != 0 || a_d[9] != 0 || a_d[8:7] != 0 ||
                    a_d[6:4] != 3'(CAS_LATENCY) || a_d[3] != 0 || a_d[2:0] != 3'b111)
                    fail($sformatf("mode %h is not full page, sequential, CL %0d", a_d, CAS_LATENCY));
                if (!rejected) begin
                    last_mode     = cycle;
                    init_step     = 4;
                    refresh_start = cycle;
                    refreshes     = 0;
                end
            end

            TERMINATE, NOP, INHIBIT: ;
        endcase

        if (trace_on && !rejected && command != NOP && command != INHIBIT) begin
            trace_t entry;
            entry.cycle   = cycle;
            entry.at      = $realtime;
            entry.command = command.name();
            entry.bank    = int'(ba_d);
            entry.row     = (command == READ || command == WRITE) ? open_row[ba_d] : int'(a_d);
            entry.column  = int'(a_d[8:0]);
            trace.push_back(entry);
        end

        // Refresh rate, at most REFRESH_SLACK refreshes behind
        if (init_step >= 4 && real'(cycle - refresh_start) / REFRESH_CYCLES - real'(refreshes) > real'(REFRESH_SLACK))
        begin
            fail("refresh interval exceeded");
            refreshes = refreshes + 1;
        end

        // Burst data
        if (writing) begin
            if (!open_bank[burst_bank]) fail("write burst to a closed bank");
            if ($isunknown(dq_d) && dqm_d != 2'b11) fail("unknown write data");
            poke(burst_bank, open_row[burst_bank], burst_column, dq_d, dqm_d);
            last_write[burst_bank] = cycle;
            burst_column = (burst_column + 1) % 512;
        end
        if (reading) begin
            pipe_valid[CAS_LATENCY - 1] = 1;
            pipe_data[CAS_LATENCY - 1]  = peek(burst_bank, open_row[burst_bank], burst_column);
            burst_column = (burst_column + 1) % 512;
        end
    end

endmodule
