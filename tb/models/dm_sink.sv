// ============================================================================
// dm_sink.sv : demodulator-side LVDS sample receiver
// ============================================================================

`timescale 1ns / 1ps

module dm_sink (
    input logic       dm_clk_p,
    input logic       dm_frame_p,
    input logic [3:0] dm_data_p
);

    localparam real BIT_NS = 1000.0 / 480.0;

    // ---- decoded samples ---------------------------------------------------
    event        done, started;
    logic [95:0] word;
    realtime     frame_at;
    int          count = 0;
    int          live = 0;

    // ---- clock quality -----------------------------------------------------
    realtime last_edge = 0.0;
    real     shortest = 1.0e9, longest = 0.0;
    int      short_pulses = 0, long_gaps = 0;
    bit      watch_clock = 1'b0;
    realtime longest_at = 0.0;

    // ---- framing -----------------------------------------------------------
    int          spacing = 0;
    int          bad_spacing = 0;
    int          bit_count = 99;
    logic        frame_last = 1'b0;
    logic [23:0] lane_bits [4];
    realtime     edge_at = 0.0;

    // The output clock changes with the data, so each bit is taken a third
    // of a bit after the clock edge that launched it.
    always @(dm_clk_p) begin : receive
        realtime now, interval;
        logic    frame_now;
        now = $realtime;
        interval = now - last_edge;
        last_edge = now;
        if (watch_clock) begin
            if (interval < shortest) shortest = interval;
            if (interval > longest) begin
                longest = interval;
                longest_at = now;
            end
            if (interval < 0.8 * BIT_NS) short_pulses++;
            if (interval > 1.3 * BIT_NS) long_gaps++;
        end

        #(0.35 * BIT_NS);
        frame_now = dm_frame_p;
        spacing++;
        if (frame_now && !frame_last) begin
            if (watch_clock && spacing != 24)
                bad_spacing++;
            spacing = 0;
            bit_count = 0;
            edge_at = now;
            -> started;
        end
        frame_last = frame_now;
        if (bit_count < 24) begin
            for (int lane = 0; lane < 4; lane++)
                lane_bits[lane][23 - bit_count] = dm_data_p[lane];
            bit_count++;
            if (bit_count == 24) begin
                for (int lane = 0; lane < 4; lane++)
                    word[24 * lane +: 24] = lane_bits[lane];
                frame_at = edge_at;
                count++;
                live = (word != '0) ? live + 1 : 0;
                -> done;
            end
        end
    end

    task automatic clear_clock_record();
        shortest = 1.0e9;
        longest = 0.0;
        short_pulses = 0;
        long_gaps = 0;
        bad_spacing = 0;
    endtask

endmodule
