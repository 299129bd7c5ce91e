module sic_rls_round (
    /* verilator lint_off UNUSEDSIGNAL */
    input  [50:0] value,
    /* verilator lint_on UNUSEDSIGNAL */
    input  [4:0]  amount,
    output [41:0] floor,
    output [41:0] result
);

    // round(value, 10 + amount) is ceil(floor / 2) of the value shifted by
    // one bit less, which is also given out for the P update
    wire signed [41:0] coarse = value[50:9];

    /* verilator lint_off UNUSEDSIGNAL */
    wire [42:0] bumped = {floor[41], floor} + 43'd1;
    /* verilator lint_on UNUSEDSIGNAL */

    assign floor  = coarse >>> amount;
    assign result = bumped[42:1];

endmodule
