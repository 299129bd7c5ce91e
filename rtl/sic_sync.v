module sic_sync (
    input  clk,
    input  rst_n,
    input  data_in,
    output data_out
);

    reg stage_1;
    reg stage_2;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_1 <= 1'b0;
            stage_2 <= 1'b0;
        end else begin
            stage_1 <= data_in;
            stage_2 <= stage_1;
        end
    end

    assign data_out = stage_2;

endmodule
