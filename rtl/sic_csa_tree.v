module sic_csa_tree #(
    parameter ROWS     = 3,
    parameter WIDTH    = 8,
    parameter OUT_ROWS = 2
) (
    input  [ROWS*WIDTH-1:0]     rows_in,
    output [OUT_ROWS*WIDTH-1:0] rows_out
);

    // rows left after a number of 3:2 levels
    function integer rows_at;
        input integer level;
        integer step;
        begin
            rows_at = ROWS;
            for (step = 0; step < level; step = step + 1)
                if (rows_at > OUT_ROWS)
                    rows_at = 2 * (rows_at / 3) + rows_at % 3;
        end
    endfunction

    function integer level_count;
        input integer limit;
        integer level;
        begin
            level_count = 0;
            for (level = 0; level < limit; level = level + 1)
                if (rows_at(level) > OUT_ROWS)
                    level_count = level + 1;
        end
    endfunction

    function integer row_base;
        input integer level;
        integer step;
        begin
            row_base = 0;
            for (step = 0; step < level; step = step + 1)
                row_base = row_base + rows_at(step);
        end
    endfunction

    localparam LEVELS = level_count(ROWS);
    localparam TOTAL  = row_base(LEVELS + 1);

    wire [TOTAL*WIDTH-1:0] level_rows;

    assign level_rows[ROWS*WIDTH-1:0] = rows_in;

    // 3:2 adders, leftover rows passed on
    genvar level;
    genvar group;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : reduce
            localparam IN_BASE  = row_base(level);
            localparam IN_ROWS  = rows_at(level);
            localparam OUT_BASE = row_base(level + 1);
            localparam GROUPS   = IN_ROWS / 3;
            localparam REST     = IN_ROWS % 3;

            for (group = 0; group < GROUPS; group = group + 1) begin : adder
                wire [WIDTH-1:0] a = level_rows[(IN_BASE + 3 * group) * WIDTH +: WIDTH];
                wire [WIDTH-1:0] b = level_rows[(IN_BASE + 3 * group + 1) * WIDTH +: WIDTH];
                wire [WIDTH-1:0] c = level_rows[(IN_BASE + 3 * group + 2) * WIDTH +: WIDTH];
                wire [WIDTH-2:0] carry = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);

                assign level_rows[(OUT_BASE + 2 * group) * WIDTH +: WIDTH]     = a ^ b ^ c;
                assign level_rows[(OUT_BASE + 2 * group + 1) * WIDTH +: WIDTH] = {carry, 1'b0};
            end

            if (REST > 0) begin : pass
                assign level_rows[(OUT_BASE + 2 * GROUPS) * WIDTH +: REST * WIDTH] =
                    level_rows[(IN_BASE + 3 * GROUPS) * WIDTH +: REST * WIDTH];
            end
        end
    endgenerate

    assign rows_out = level_rows[row_base(LEVELS) * WIDTH +: OUT_ROWS * WIDTH];

endmodule
