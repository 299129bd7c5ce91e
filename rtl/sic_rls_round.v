module sic_rls_round (
    /* verilator lint_off UNUSEDSIGNAL */
    input  [50:0] value,
    /* verilator lint_on UNUSEDSIGNAL */
    input  [3:0]  select_low,
    input  [3:0]  select_middle,
    input         select_high,
    output [33:0] floor,
    output [33:0] result,
    output        overflow
);

    // round(value, 10 + s) is ceil(floor / 2) of the value shifted by one
    // bit less, which is also given out for the P update. The selects are
    // one-hot and give s = low + 4 middle + 16 high
    wire [41:0] coarse = value[50:9];
    wire        sign   = coarse[41];

    // shift by 0 to 3, by 0, 4, 8 or 12 and by 0 or 16
    wire [44:0] source = {{3{sign}}, coarse};

    reg [41:0] step_low;
    reg [41:0] step_middle;

    integer n;
    integer k;

    always @(*) begin
        for (n = 0; n < 42; n = n + 1) begin
            step_low[n] = 1'b0;
            for (k = 0; k < 4; k = k + 1)
                step_low[n] = step_low[n] | (select_low[k] & source[n+k]);
        end
    end

    wire [53:0] source_middle = {{12{sign}}, step_low};

    always @(*) begin
        for (n = 0; n < 42; n = n + 1) begin
            step_middle[n] = 1'b0;
            for (k = 0; k < 4; k = k + 1)
                step_middle[n] = step_middle[n] | (select_middle[k] & source_middle[n+4*k]);
        end
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire [49:0] source_high = {{8{sign}}, step_middle};
    wire [34:0] bumped      = {floor[33], floor} + 35'd1;
    /* verilator lint_on UNUSEDSIGNAL */

    assign floor  = select_high ? source_high[49:16] : step_middle[33:0];
    assign result = bumped[34:1];

    // a shifted value beyond 34 bits saturates every use, so only that fact
    // is kept, found from the unshifted bits to keep the shifter narrow
    reg [7:0] uniform;
    reg       mismatch;

    always @(*) begin
        uniform[7] = (coarse[40] == sign);
        for (n = 6; n >= 0; n = n - 1)
            uniform[n] = uniform[n+1] & (coarse[33+n] == sign);

        mismatch = 1'b0;
        for (n = 0; n < 8; n = n + 1)
            mismatch = mismatch | (select_low[n%4] & select_middle[n/4] & !uniform[n]);
    end

    assign overflow = mismatch & !select_high;

endmodule
