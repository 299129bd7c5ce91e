module sic_rls_divider (
    input             clk,
    input             rst_n,
    input             start,
    input      [36:0] den,
    output reg [4:0]  shift,
    output     [16:0] reciprocal
);

    // normalise den, which is at least 2^20, to [2^39, 2^40)
    reg [4:0] lead;

    integer n;

    always @(*) begin
        lead = 5'd19;
        for (n = 1; n < 17; n = n + 1) begin
            if (den[20+n])
                lead = 5'd19 - n[4:0];
        end
    end

    wire [39:0] normalised = {3'b000, den} << lead;
    wire [39:0] first_rest = 40'd0 - normalised;

    // the top quotient bit is always set, so the remainder starts at
    // 2^40 - divisor. A divisor of exactly 2^39 keeps a remainder equal to
    // it and gives all ones, which is the clamp
    reg [39:0] divisor;
    reg [39:0] rest;
    reg [15:0] quotient;
    reg [4:0]  steps;

    wire [40:0] doubled = {rest, 1'b0};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [41:0] trial   = {1'b0, doubled} - {2'b00, divisor};
    /* verilator lint_on UNUSEDSIGNAL */
    wire        fits    = !trial[41];

    always @(posedge clk) begin
        if (!rst_n) begin
            shift    <= 5'd0;
            divisor  <= 40'd0;
            rest     <= 40'd0;
            quotient <= 16'd0;
            steps    <= 5'd0;
        end else if (start) begin
            shift    <= lead;
            divisor  <= normalised;
            rest     <= first_rest;
            quotient <= 16'd0;
            steps    <= 5'd16;
        end else if (steps != 5'd0) begin
            rest     <= fits ? trial[39:0] : doubled[39:0];
            quotient <= {quotient[14:0], fits};
            steps    <= steps - 5'd1;
        end
    end

    assign reciprocal = {1'b1, quotient};

endmodule
