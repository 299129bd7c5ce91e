module sic_booth_encode #(
    parameter WIDTH = 16
) (
    input  [WIDTH-1:0]         value,
    output [3*WIDTH/2-1:0]     digits
);

    wire [WIDTH:0] bits = {value, 1'b0};

    // radix-4 digits {negative, two, one}
    genvar digit;
    generate
        for (digit = 0; digit < WIDTH / 2; digit = digit + 1) begin : encode
            wire low    = bits[2 * digit];
            wire middle = bits[2 * digit + 1];
            wire high   = bits[2 * digit + 2];

            assign digits[3 * digit]     = middle ^ low;
            assign digits[3 * digit + 1] = (high & ~middle & ~low) | (~high & middle & low);
            assign digits[3 * digit + 2] = high;
        end
    endgenerate

endmodule
