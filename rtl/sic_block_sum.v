module sic_block_sum #(
    parameter WIDTH     = 32,
    parameter LOW       = 15,
    parameter LOW_BLOCK = 15,
    parameter BLOCK     = 4,
    parameter BLOCKS    = 6
) (
    input  [WIDTH-1:0]     sum_in,
    input  [WIDTH-1:0]     carry_in,
    output [BLOCKS-2:0]    carry_0,
    output [BLOCKS-2:0]    carry_1,
    output [WIDTH-LOW-1:0] high_0,
    output [WIDTH-LOW-1:0] high_1
);

    localparam LOW_BLOCKS = (LOW + LOW_BLOCK - 1) / LOW_BLOCK;

    function integer block_start;
        input integer block;
        begin
            if (block < LOW_BLOCKS)
                block_start = block * LOW_BLOCK;
            else
                block_start = LOW + (block - LOW_BLOCKS) * BLOCK;
        end
    endfunction

    function integer block_end;
        input integer block;
        begin
            if (block < LOW_BLOCKS)
                block_end = ((block + 1) * LOW_BLOCK < LOW) ? (block + 1) * LOW_BLOCK : LOW;
            else
                block_end = (block_start(block) + BLOCK < WIDTH) ? block_start(block) + BLOCK : WIDTH;
        end
    endfunction

    // block sums for carry in 0 and 1
    genvar block;
    generate
        for (block = 0; block < BLOCKS; block = block + 1) begin : part
            localparam START = block_start(block);
            localparam SIZE  = block_end(block) - START;

            if (block < BLOCKS - 1) begin : inner
                wire [SIZE:0] plain       = {1'b0, sum_in[START +: SIZE]} + {1'b0, carry_in[START +: SIZE]};
                wire [SIZE:0] incremented = {1'b0, sum_in[START +: SIZE]} + {1'b0, carry_in[START +: SIZE]} + 1'b1;

                assign carry_0[block] = plain[SIZE];
                assign carry_1[block] = incremented[SIZE];

                if (block >= LOW_BLOCKS) begin : high
                    assign high_0[START - LOW +: SIZE] = plain[SIZE-1:0];
                    assign high_1[START - LOW +: SIZE] = incremented[SIZE-1:0];
                end
            end else begin : top
                assign high_0[START - LOW +: SIZE] = sum_in[START +: SIZE] + carry_in[START +: SIZE];
                assign high_1[START - LOW +: SIZE] = sum_in[START +: SIZE] + carry_in[START +: SIZE] + 1'b1;
            end
        end
    endgenerate

endmodule
