module sic_clock_gate (
    input  clk,
    input  enable,
    input  test_enable,
    output gated_clk
);

    reg enable_latched;

    // latch open while the clock is low, as in the integrated gate cell
    always @(*) begin
        if (!clk)
            enable_latched = enable | test_enable;
    end

    assign gated_clk = clk & enable_latched;

endmodule
