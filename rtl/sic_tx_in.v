module sic_tx_in (
    input             clk,
    input             rst_n,
    input             restart,
    input      [31:0] tx_data,
    input             tx_valid,
    output reg [31:0] sample_data,
    output reg        sample_valid,
    output reg        sample_odd
);

    reg running;

    // the port goes straight into its register, because the 850 ps input
    // delay leaves little of the cycle
    always @(posedge clk) begin
        if (!rst_n)
            sample_data <= 32'd0;
        else
            sample_data <= tx_data;
    end

    // numbering from the restart edge
    always @(posedge clk) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
            running      <= 1'b0;
        end else begin
            sample_valid <= tx_valid & (running | restart);
            running      <= running | restart;
        end
    end

    // parity of the registered sample
    always @(posedge clk) begin
        if (!rst_n || restart)
            sample_odd <= 1'b0;
        else
            sample_odd <= sample_odd ^ sample_valid;
    end

endmodule
