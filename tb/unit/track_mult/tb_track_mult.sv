// ============================================================================
// tb_track_mult.sv : tracker multiplier against a two-stage reference
// ============================================================================

module tb_track_mult;

    logic               clk = 1'b0;
    logic               load;
    logic signed [17:0] a_next, b_next;
    logic signed [35:0] product;

    gy_track_mult dut (.clk(clk), .load(load), .a_next(a_next), .b_next(b_next), .product(product));

    // Reference: operands a cycle after they are offered, the product a
    // cycle later, held while load is low
    logic signed [17:0] a_ref, b_ref;
    logic signed [35:0] product_ref;
    logic               started = 1'b0;
    int                 checked = 0, wrong = 0, held = 0;

    always #5 clk = ~clk;

    always @(posedge clk) begin
        a_ref <= a_next;
        b_ref <= b_next;
        if (load) product_ref <= a_ref * b_ref;
    end

    initial begin
        load = 1'b1;
        a_next = '0;
        b_next = '0;
        repeat (4) @(negedge clk);
        started = 1'b1;
        for (int i = 0; i < 20000; i++) begin
            @(negedge clk);
            if (product !== product_ref) begin
                wrong++;
                if (wrong <= 5) $display("cycle %0d: product %0d, reference %0d", i, product, product_ref);
            end
            checked++;
            if (!load) held++;
            a_next = (i % 97 == 0) ? -18'sd131072 : 18'($urandom);
            b_next = (i % 89 == 0) ? -18'sd131072 : 18'($urandom);
            load   = ($urandom % 4) != 0;
        end
        if (wrong == 0 && held > 1000)
            $display("PASS  product equals the reference in %0d cycles, %0d of them held", checked, held);
        else
            $display("FAIL  %0d of %0d products differ from the reference, %0d held", wrong, checked, held);
        $display("%0d passed, %0d failed", wrong == 0 && held > 1000, !(wrong == 0 && held > 1000));
        $finish;
    end

endmodule
