// ============================================================================
// index_source.sv : modem ASIC index bus behavioural model
// ============================================================================

`timescale 1ns/1ps

package index_source_pkg;

typedef enum int {
    CLEAN, BAD_CHECKSUM, SHORT, LONG, GAP, BAD_SEQUENCE, LOST, BAD_CARRIER, BAD_PILOT,
    DAMAGED_SEQUENCE, STRAY_START
} fault_t;

typedef struct {
    int     carrier;
    int     carrier_field;
    int     serial;
    int     number;
    int     length;
    bit     gap;
    bit     pilots_good;
    bit     checksum_good;
    fault_t fault;
    byte    bytes [842];
    realtime start;
} record_t;

endpackage

module index_source
    import index_source_pkg::*;
 #(
    parameter real   PERIOD_NS   = 12.5,
    parameter real   DRIFT_PPM   = 50.0,
    parameter int    PERIOD      = 4608,
    parameter int    SPACING     = 1152,
    parameter string INDEX_FILE  = "",
    parameter int    FILE_RECORDS = 1,
    parameter int    SEED        = 1
) (
    output logic       idx_clk,
    output logic [7:0] idx_data,
    output logic       idx_valid,
    output logic       idx_sor,
    output logic [1:0] idx_carrier
);

    // ---- controls -------------------------------------------------------------
    bit     clock_on   = 1;
    bit     bus_on     = 1;
    int     stall [4]  = '{0, 0, 0, 0};
    fault_t fault [4]  = '{CLEAN, CLEAN, CLEAN, CLEAN};
    int     short_length = 400;
    int     sequence_byte [4] = '{-1, -1, -1, -1};

    // A stray start splits its record in two, each logged as sent
    localparam int STRAY_AT = 300;
    real    offset_ppm = 0.0;
    real    drift_ppm  = DRIFT_PPM;

    record_t sent [$];

    task automatic inject(input int carrier, input fault_t kind);
        fault[carrier] = kind;
    endtask

    task automatic delay_next(input int carrier, input int cycles);
        stall[carrier] = cycles;
    endtask

    // ---- clock --------------------------------------------------------------
    // The rate is offset_ppm off nominal and swings slowly by drift_ppm
    // around it. Each edge is placed at its ideal time, accumulated in whole
    // and fractional picoseconds and rounded once, because a half period
    // rounded on its own to the 1 ps time step loses offsets below 80 ppm.
    real    phase         = 0.0;
    real    wander_period = 3.927e6;
    longint edge_ps       = 0;
    real    edge_frac     = 0.0;

    // The schedule runs on tick, which never stops. With clock_on clear the
    // pin holds its level, and the records due meanwhile are lost unless the
    // testbench starts the clock again before they begin.
    logic tick = 1'b0;

    // The time is copied to a variable before any product, because a
    // product with $realtime itself takes whole time units in Verilator 5.046.
    initial begin
        idx_clk = 1'b0;
        forever begin
            realtime now;
            longint  whole;
            now = $realtime;
            edge_frac += 500.0 * PERIOD_NS
                         / (1.0 + (offset_ppm + drift_ppm * $sin(2.0 * 3.14159265358979 * now / wander_period
                                                                 + phase)) * 1.0e-6);
            whole = longint'($floor(edge_frac));
            edge_ps += whole;
            edge_frac -= real'(whole);
            #((real'(edge_ps) - now * 1000.0 + edge_frac) / 1000.0);
            tick = ~tick;
            if (clock_on) idx_clk = tick;
        end
    end

    // ---- indices -------------------------------------------------------------
    logic [7:0] file_bytes [FILE_RECORDS * 840];
    int         file_record = 0;
    int         random_state = SEED;

    initial
        if (INDEX_FILE != "")
            $readmemh(INDEX_FILE, file_bytes);

    function automatic bit is_pilot(input int a);
        return (a < 420) ? (a % 12 == 6) : (a % 12 == 5);
    endfunction

    function automatic byte next_index(input int a);
        int value;
        random_state = random_state * 1103515245 + 12345;
        value = (random_state >>> 16) & 32'hFF;
        if (is_pilot(a))
            value = ((value & 8'h80) ? 8'hF0 : 8'h00) | ((value & 8'h08) ? 8'h0F : 8'h00);
        return byte'(value);
    endfunction

    function automatic record_t build(input int carrier, input int serial);
        record_t r;
        byte     parity;
        r.carrier       = carrier;
        r.carrier_field = carrier;
        r.serial        = serial & 8'hFF;
        r.number        = serial;
        r.length        = 842;
        r.gap           = 0;
        r.pilots_good   = 1;
        r.checksum_good = 1;
        r.fault         = fault[carrier];
        r.bytes[0]      = byte'(serial);
        for (int a = 0; a < 840; a++)
            r.bytes[a + 1] = (INDEX_FILE != "") ? file_bytes[(file_record % FILE_RECORDS) * 840 + a]
                                                : next_index(a);
        if (INDEX_FILE != "") file_record++;
        case (r.fault)
            BAD_SEQUENCE: begin
                r.serial   = (sequence_byte[carrier] >= 0 ? sequence_byte[carrier] : serial + 5) & 8'hFF;
                r.bytes[0] = byte'(r.serial);
            end
            BAD_CARRIER:  r.carrier_field = (carrier + 2) % 4;
            BAD_PILOT:    begin r.bytes[1 + 18] = 8'h12; r.pilots_good = 0; end
            SHORT:        r.length = short_length;
            LONG:         r.length = 845;
            GAP:          r.gap = 1;
            default: ;
        endcase
        parity = 0;
        for (int b = 0; b < 841; b++) parity ^= r.bytes[b];
        r.bytes[841] = (r.fault == BAD_CHECKSUM) ? ~parity : parity;
        if (r.fault == BAD_CHECKSUM) r.checksum_good = 0;
        if (r.fault == DAMAGED_SEQUENCE) begin
            r.bytes[0]      = byte'(serial + 9);
            r.serial        = (serial + 9) & 8'hFF;
            r.checksum_good = 0;
        end
        return r;
    endfunction

    // ---- schedule ------------------------------------------------------------
    int      cycle = 0;
    int      serial [4] = '{0, 0, 0, 0};
    int      due [4];
    record_t current;
    int      position = -1;
    int      sent_count = 0;

    initial begin
        for (int c = 0; c < 4; c++) due[c] = 64 + SPACING * c;
        idx_valid   = 1'b0;
        idx_sor     = 1'b0;
        idx_data    = '0;
        idx_carrier = '0;
    end

    always @(posedge tick) begin
        cycle <= cycle + 1;

        // Starts
        if (position < 0)
            for (int c = 0; c < 4; c++)
                if (position < 0 && cycle >= due[c] + stall[c]) begin
                    due[c]   = due[c] + PERIOD;
                    stall[c] = 0;
                    if (bus_on) begin
                        current = build(c, serial[c]);
                        fault[c] = CLEAN;
                        serial[c] = serial[c] + 1;
                        if (current.fault == STRAY_START) begin
                            record_t head, tail;
                            head = current;
                            tail = current;
                            head.length = STRAY_AT;
                            head.checksum_good = 0;
                            head.pilots_good = 0;
                            for (int b = 0; b < 842 - STRAY_AT; b++)
                                tail.bytes[b] = current.bytes[STRAY_AT + b];
                            tail.serial = int'(current.bytes[STRAY_AT]) & 8'hFF;
                            tail.length = 842 - STRAY_AT;
                            tail.checksum_good = 0;
                            tail.pilots_good = 0;
                            head.start = $realtime;
                            tail.start = $realtime;
                            sent.push_back(head);
                            sent.push_back(tail);
                            sent_count += 2;
                            position = 0;
                        end else if (current.fault != LOST) begin
                            current.start = $realtime;
                            sent.push_back(current);
                            sent_count++;
                            position = 0;
                        end
                    end
                end

        // Bytes
        if (position >= 0 && position < current.length) begin
            idx_valid   <= !(current.gap && position == 300);
            idx_sor     <= (position == 0) || (current.fault == STRAY_START && position == STRAY_AT);
            idx_carrier <= 2'(current.carrier_field);
            idx_data    <= (position < 842) ? current.bytes[position] : 8'h5A;
            position    = position + 1;
        end else begin
            idx_valid <= 1'b0;
            idx_sor   <= 1'b0;
            idx_data  <= 8'hXX;
            position  = -1;
        end
    end

endmodule
