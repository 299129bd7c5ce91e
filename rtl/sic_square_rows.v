module sic_square_rows #(
    parameter N_WIDTH = 16,
    parameter WIDTH   = 32,
    parameter ROWS    = 9
) (
    input  [N_WIDTH-1:0]    value,
    output [ROWS*WIDTH-1:0] rows
);

    // column c holds x[i]x[j] for i < j and i + j + 1 = c, and x[c/2] for even c
    function integer first_pair;
        input integer column;
        begin
            first_pair = (column > N_WIDTH) ? column - N_WIDTH : 0;
        end
    endfunction

    function integer pair_count;
        input integer column;
        integer last;
        begin
            last = (column - 2) / 2;
            if (column < 2 || last < first_pair(column))
                pair_count = 0;
            else
                pair_count = last - first_pair(column) + 1;
        end
    endfunction

    function integer has_diagonal;
        input integer column;
        begin
            has_diagonal = (column % 2 == 0 && column / 2 < N_WIDTH) ? 1 : 0;
        end
    endfunction

    genvar row;
    genvar column;
    generate
        for (row = 0; row < ROWS; row = row + 1) begin : packed_row
            for (column = 0; column < WIDTH; column = column + 1) begin : bit_slot
                localparam PAIRS = pair_count(column);
                localparam LOW   = first_pair(column) + row;
                localparam HIGH  = column - 1 - LOW;

                if (row < PAIRS) begin : pair
                    assign rows[row * WIDTH + column] = value[LOW] & value[HIGH];
                end else if (row == PAIRS && has_diagonal(column) == 1) begin : diagonal
                    assign rows[row * WIDTH + column] = value[column / 2];
                end else begin : empty
                    assign rows[row * WIDTH + column] = 1'b0;
                end
            end
        end
    endgenerate

endmodule
