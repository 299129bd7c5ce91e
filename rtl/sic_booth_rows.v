module sic_booth_rows #(
    parameter A_WIDTH = 16,
    parameter DIGITS  = 8,
    parameter WIDTH   = 32
) (
    input  [A_WIDTH-1:0]      multiplicand,
    input  [3*DIGITS-1:0]     digits,
    output [DIGITS*WIDTH-1:0] rows,
    output                    negative_last
);

    wire [A_WIDTH:0] single = {multiplicand[A_WIDTH-1], multiplicand};
    wire [A_WIDTH:0] double = {multiplicand, 1'b0};

    // digit times multiplicand, sign bit inverted
    // the caller adds the constant that restores the signs
    genvar digit;
    genvar position;
    generate
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : row
            wire             one      = digits[3 * digit];
            wire             two      = digits[3 * digit + 1];
            wire             negative = digits[3 * digit + 2];
            wire [A_WIDTH:0] product  = ({(A_WIDTH + 1){one}} & single) | ({(A_WIDTH + 1){two}} & double);
            wire [A_WIDTH:0] signed_product = product ^ {(A_WIDTH + 1){negative}};
            wire [A_WIDTH:0] field = {~signed_product[A_WIDTH], signed_product[A_WIDTH-1:0]};

            // increment of the previous row in a free bit
            for (position = 0; position < WIDTH; position = position + 1) begin : slot
                if (position >= 2 * digit && position <= 2 * digit + A_WIDTH) begin : field_bit
                    assign rows[digit * WIDTH + position] = field[position - 2 * digit];
                end else if (digit > 0 && position == 2 * digit - 2) begin : increment
                    assign rows[digit * WIDTH + position] = digits[3 * digit - 1];
                end else begin : empty
                    assign rows[digit * WIDTH + position] = 1'b0;
                end
            end
        end
    endgenerate

    assign negative_last = digits[3 * DIGITS - 1];

endmodule
