module sic_clock_mux (
    input  clk_0,
    input  clk_1,
    input  select,
    output clk_out
);

    // select is static in each mode, so no glitch filter is needed
    assign clk_out = select ? clk_1 : clk_0;

endmodule
