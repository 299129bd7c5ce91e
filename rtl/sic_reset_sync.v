module sic_reset_sync (
    input  clk,
    input  rst_n_in,
    input  test_mode,
    output rst_n_out
);

    reg stage_1;
    reg stage_2;

    // the flops have no asynchronous reset, so assertion also takes two edges
    always @(posedge clk) begin
        stage_1 <= rst_n_in;
        stage_2 <= stage_1;
    end

    // in test the reset comes straight from the pin so that scan controls it
    assign rst_n_out = test_mode ? rst_n_in : stage_2;

endmodule
