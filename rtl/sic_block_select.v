module sic_block_select #(
    parameter WIDTH     = 32,
    parameter LOW       = 15,
    parameter LOW_BLOCK = 15,
    parameter BLOCK     = 4,
    parameter BLOCKS    = 6
) (
    input  [BLOCKS-2:0]    carry_0,
    input  [BLOCKS-2:0]    carry_1,
    input  [WIDTH-LOW-1:0] high_0,
    input  [WIDTH-LOW-1:0] high_1,
    output [WIDTH-LOW-1:0] high
);

    localparam LOW_BLOCKS = (LOW + LOW_BLOCK - 1) / LOW_BLOCK;

    wire [BLOCKS-1:0] carry;

    assign carry[0] = 1'b0;

    // block carry chain
    genvar block;
    generate
        for (block = 0; block < BLOCKS - 1; block = block + 1) begin : chain
            assign carry[block + 1] = carry[block] ? carry_1[block] : carry_0[block];
        end

        for (block = LOW_BLOCKS; block < BLOCKS; block = block + 1) begin : part
            localparam START = (block - LOW_BLOCKS) * BLOCK;
            localparam SIZE  = (START + BLOCK < WIDTH - LOW) ? BLOCK : WIDTH - LOW - START;

            assign high[START +: SIZE] = carry[block] ? high_1[START +: SIZE] : high_0[START +: SIZE];
        end
    endgenerate

endmodule
