// ============================================================================
// lvds_inputs.sv : six front-end LVDS inputs into registers
// ============================================================================

module lvds_inputs (
    input  logic       fe_clk_p,
    input  logic       fe_frame_p,
    input  logic [3:0] fe_data_p,
    output logic [4:0] word
);

    always_ff @(posedge fe_clk_p)
        word <= {fe_frame_p, fe_data_p};

endmodule
