// ============================================================================
// gy_track_nco.sv : NCO sine and cosine for the pilot rotation
// ============================================================================
module gy_track_nco #(
    parameter TABLE_DIR = "rtl/tables"
) (
    input  logic               clk_proc,
    input  logic [11:0]        index,
    output logic signed [17:0] cos_out,
    output logic signed [17:0] sin_out
);

    // Only the sine words of the first quadrant are addressed, and cos_i is
    // read as sin_(1024 - i). Both ports then share one table, so synthesis
    // keeps two block RAMs instead of four.
    logic [17:0] table_words [0:8191];
    initial $readmemh({TABLE_DIR, "/sincos4096.mem"}, table_words);

    logic [9:0]  mirror;
    logic [17:0] cos_word, sin_word;
    logic        cos_one;
    logic [1:0]  quadrant;

    assign mirror = 10'd0 - index[9:0];

    always_ff @(posedge clk_proc) begin
        sin_word <= table_words[{2'b00, index[9:0], 1'b1}];
        cos_word <= table_words[{2'b00, mirror, 1'b1}];
        cos_one  <= index[9:0] == 10'd0;
        quadrant <= index[11:10];
    end

    // cos_0 = 65536 lies outside the quadrant
    logic signed [17:0] cosine, sine;
    assign cosine = cos_one ? 18'sd65536 : $signed(cos_word);
    assign sine   = $signed(sin_word);

    // quadrant fold, each output a swap and a negation as the complement
    // plus one
    logic signed [17:0] cos_pick, sin_pick;
    logic               cos_negate, sin_negate;
    assign cos_pick   = quadrant[0] ? sine : cosine;
    assign sin_pick   = quadrant[0] ? cosine : sine;
    assign cos_negate = quadrant[0] ^ quadrant[1];
    assign sin_negate = quadrant[1];

    always_ff @(posedge clk_proc) begin
        cos_out <= (cos_pick ^ {18{cos_negate}}) + 18'(cos_negate);
        sin_out <= (sin_pick ^ {18{sin_negate}}) + 18'(sin_negate);
    end

endmodule
