module sic_basis (
    input         clk,
    input         rst_n,
    input         restart,
    input         scan_en,
    input         d2_tick,
    input  [31:0] sample_data,
    input         sample_valid,
    input         sample_odd,
    output [31:0] term_1,
    output [31:0] term_3,
    output [31:0] term_5,
    output [15:0] term_power,
    output        term_valid,
    output        term_odd
);

    localparam STAGES = 8;

    // a 32-bit carry-propagate add does not fit one stage, so each is split
    // into registered block sums and a block carry select; below bit 15
    // only the carry is kept
    localparam LOW_BLOCK     = 15;
    localparam BLOCK         = 4;
    localparam BLOCKS        = 6;
    localparam SQUARE_BLOCKS = 5;

    // sign constant, rounding half and last increment of 17-bit rows
    function [31:0] product_constant;
        input negative_last;
        reg [63:0] signs;
        integer digit;
        begin
            signs = 64'd0;
            for (digit = 0; digit < 8; digit = digit + 1)
                signs = signs + (64'd1 << (17 + 2 * digit));
            product_constant = ~signs[31:0] + 32'd1;
            product_constant[15:14] = {negative_last, ~negative_last};
        end
    endfunction

    function [15:0] round_saturate;
        input [16:0] value;
        begin
            if (value[16] == value[15])
                round_saturate = value[15:0];
            else
                round_saturate = {value[16], {15{~value[16]}}};
        end
    endfunction

    reg [STAGES-1:0] stage_valid;
    reg [STAGES-1:0] stage_odd;

    wire capture = d2_tick & sample_valid;

    // valid and parity of each stage
    always @(posedge clk) begin
        if (!rst_n || restart) begin
            stage_valid <= {STAGES{1'b0}};
            stage_odd   <= {STAGES{1'b0}};
        end else begin
            stage_valid <= {stage_valid[STAGES-2:0], capture};
            stage_odd   <= {stage_odd[STAGES-2:0], sample_odd};
        end
    end

    // stage clock gates
    wire [STAGES-1:0] stage_load = {stage_valid[STAGES-2:0], capture};
    wire [STAGES-1:0] stage_clk;

    genvar stage;
    generate
        for (stage = 0; stage < STAGES; stage = stage + 1) begin : gate
            sic_clock_gate u_gate (
                .clk         (clk),
                .enable      (stage_load[stage] | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (stage_clk[stage])
            );
        end
    endgenerate

    // capture from clk_d2
    // the sign is folded into a ones' complement magnitude here, the only
    // gate on this crossing, so that the squares start from registers
    reg [31:0] magnitude_0;

    always @(posedge stage_clk[0]) begin
        if (!rst_n)
            magnitude_0 <= 32'd0;
        else
            magnitude_0 <= {sample_data[31], sample_data[30:16] ^ {15{sample_data[31]}},
                            sample_data[15], sample_data[14:0] ^ {15{sample_data[15]}}};
    end

    // |x|^2 as m^2 + s(2m + 1) with m = x ^ s
    // the sum is kept to 31 bits because only x = (-32768, -32768) reaches
    // 2^31, and that case is flagged
    wire        sign_i      = magnitude_0[31];
    wire        sign_q      = magnitude_0[15];
    wire [14:0] magnitude_i = magnitude_0[30:16];
    wire [14:0] magnitude_q = magnitude_0[14:0];

    wire [8*31-1:0] square_rows_i;
    wire [8*31-1:0] square_rows_q;
    wire [2*31-1:0] power_tree;

    sic_square_rows #(.N_WIDTH(15), .WIDTH(31), .ROWS(8)) u_square_i (
        .value (magnitude_i),
        .rows  (square_rows_i)
    );

    sic_square_rows #(.N_WIDTH(15), .WIDTH(31), .ROWS(8)) u_square_q (
        .value (magnitude_q),
        .rows  (square_rows_q)
    );

    sic_csa_tree #(.ROWS(18), .WIDTH(31)) u_power_tree (
        .rows_in  ({{15'd0, {magnitude_q, 1'b1} & {16{sign_q}}},
                    {15'd0, {magnitude_i, 1'b1} & {16{sign_i}}},
                    square_rows_q,
                    square_rows_i}),
        .rows_out (power_tree)
    );

    reg [31:0] sample_1;
    reg [30:0] power_sum_1;
    reg [30:0] power_carry_1;
    reg        power_saturate_1;

    always @(posedge stage_clk[1]) begin
        if (!rst_n) begin
            sample_1         <= 32'd0;
            power_sum_1      <= 31'd0;
            power_carry_1    <= 31'd0;
            power_saturate_1 <= 1'b0;
        end else begin
            sample_1         <= {sign_i, magnitude_i ^ {15{sign_i}}, sign_q, magnitude_q ^ {15{sign_q}}};
            power_sum_1      <= power_tree[30:0];
            power_carry_1    <= power_tree[61:31];
            power_saturate_1 <= (magnitude_0 == 32'hffffffff);
        end
    end

    // |x|^2 block sums
    wire [SQUARE_BLOCKS-2:0] power_carry_0_1;
    wire [SQUARE_BLOCKS-2:0] power_carry_1_1;
    wire [15:0]              power_high_0_1;
    wire [15:0]              power_high_1_1;

    sic_block_sum #(.WIDTH(31), .LOW(15), .LOW_BLOCK(LOW_BLOCK), .BLOCK(BLOCK), .BLOCKS(SQUARE_BLOCKS)) u_power_sum (
        .sum_in   (power_sum_1),
        .carry_in (power_carry_1),
        .carry_0  (power_carry_0_1),
        .carry_1  (power_carry_1_1),
        .high_0   (power_high_0_1),
        .high_1   (power_high_1_1)
    );

    reg [31:0]              sample_2;
    reg [SQUARE_BLOCKS-2:0] power_carry_0_2;
    reg [SQUARE_BLOCKS-2:0] power_carry_1_2;
    reg [15:0]              power_high_0_2;
    reg [15:0]              power_high_1_2;
    reg                     power_saturate_2;

    always @(posedge stage_clk[2]) begin
        if (!rst_n) begin
            sample_2         <= 32'd0;
            power_carry_0_2  <= {(SQUARE_BLOCKS - 1){1'b0}};
            power_carry_1_2  <= {(SQUARE_BLOCKS - 1){1'b0}};
            power_high_0_2   <= 16'd0;
            power_high_1_2   <= 16'd0;
            power_saturate_2 <= 1'b0;
        end else begin
            sample_2         <= sample_1;
            power_carry_0_2  <= power_carry_0_1;
            power_carry_1_2  <= power_carry_1_1;
            power_high_0_2   <= power_high_0_1;
            power_high_1_2   <= power_high_1_1;
            power_saturate_2 <= power_saturate_1;
        end
    end

    // p16
    wire [15:0] power_high_2;

    sic_block_select #(.WIDTH(31), .LOW(15), .LOW_BLOCK(LOW_BLOCK), .BLOCK(BLOCK), .BLOCKS(SQUARE_BLOCKS)) u_power_select (
        .carry_0 (power_carry_0_2),
        .carry_1 (power_carry_1_2),
        .high_0  (power_high_0_2),
        .high_1  (power_high_1_2),
        .high    (power_high_2)
    );

    // digits of x for b3
    wire [23:0] digits_i_2;
    wire [23:0] digits_q_2;

    sic_booth_encode #(.WIDTH(16)) u_digits_i_2 (.value(sample_2[31:16]), .digits(digits_i_2));
    sic_booth_encode #(.WIDTH(16)) u_digits_q_2 (.value(sample_2[15:0]),  .digits(digits_q_2));

    reg [15:0] power_3;
    reg [31:0] sample_3;
    reg [23:0] digits_i_3;
    reg [23:0] digits_q_3;

    always @(posedge stage_clk[3]) begin
        if (!rst_n) begin
            power_3    <= 16'd0;
            sample_3   <= 32'd0;
            digits_i_3 <= 24'd0;
            digits_q_3 <= 24'd0;
        end else begin
            power_3    <= power_high_2 | {16{power_saturate_2}};
            sample_3   <= sample_2;
            digits_i_3 <= digits_i_2;
            digits_q_3 <= digits_q_2;
        end
    end

    // p16^2 plus the rounding half, in a free slot of column 14
    wire [9*31-1:0]          square_rows;
    wire [2*31-1:0]          square_tree;
    wire [SQUARE_BLOCKS-2:0] square_carry_0_3;
    wire [SQUARE_BLOCKS-2:0] square_carry_1_3;
    wire [15:0]              square_high_0_3;
    wire [15:0]              square_high_1_3;

    sic_square_rows #(.N_WIDTH(16), .WIDTH(31), .ROWS(9)) u_square (
        .value (power_3),
        .rows  (square_rows)
    );

    sic_csa_tree #(.ROWS(9), .WIDTH(31)) u_square_tree (
        .rows_in  (square_rows | ({{(9 * 31 - 1){1'b0}}, 1'b1} << (8 * 31 + 14))),
        .rows_out (square_tree)
    );

    sic_block_sum #(.WIDTH(31), .LOW(15), .LOW_BLOCK(LOW_BLOCK), .BLOCK(BLOCK), .BLOCKS(SQUARE_BLOCKS)) u_square_sum (
        .sum_in   (square_tree[30:0]),
        .carry_in (square_tree[61:31]),
        .carry_0  (square_carry_0_3),
        .carry_1  (square_carry_1_3),
        .high_0   (square_high_0_3),
        .high_1   (square_high_1_3)
    );

    // x * p16 plus the half
    wire [8*32-1:0]   third_rows_i;
    wire [8*32-1:0]   third_rows_q;
    wire              third_last_i;
    wire              third_last_q;
    wire [2*32-1:0]   third_tree_i;
    wire [2*32-1:0]   third_tree_q;
    wire [BLOCKS-2:0] third_carry_0_i_3;
    wire [BLOCKS-2:0] third_carry_1_i_3;
    wire [16:0]       third_high_0_i_3;
    wire [16:0]       third_high_1_i_3;
    wire [BLOCKS-2:0] third_carry_0_q_3;
    wire [BLOCKS-2:0] third_carry_1_q_3;
    wire [16:0]       third_high_0_q_3;
    wire [16:0]       third_high_1_q_3;

    sic_booth_rows #(.A_WIDTH(17), .DIGITS(8), .WIDTH(32)) u_third_rows_i (
        .multiplicand  ({1'b0, power_3}),
        .digits        (digits_i_3),
        .rows          (third_rows_i),
        .negative_last (third_last_i)
    );

    sic_booth_rows #(.A_WIDTH(17), .DIGITS(8), .WIDTH(32)) u_third_rows_q (
        .multiplicand  ({1'b0, power_3}),
        .digits        (digits_q_3),
        .rows          (third_rows_q),
        .negative_last (third_last_q)
    );

    sic_csa_tree #(.ROWS(9), .WIDTH(32)) u_third_tree_i (
        .rows_in  ({product_constant(third_last_i), third_rows_i}),
        .rows_out (third_tree_i)
    );

    sic_csa_tree #(.ROWS(9), .WIDTH(32)) u_third_tree_q (
        .rows_in  ({product_constant(third_last_q), third_rows_q}),
        .rows_out (third_tree_q)
    );

    sic_block_sum #(.WIDTH(32), .LOW(15), .LOW_BLOCK(LOW_BLOCK), .BLOCK(BLOCK), .BLOCKS(BLOCKS)) u_third_sum_i (
        .sum_in   (third_tree_i[31:0]),
        .carry_in (third_tree_i[63:32]),
        .carry_0  (third_carry_0_i_3),
        .carry_1  (third_carry_1_i_3),
        .high_0   (third_high_0_i_3),
        .high_1   (third_high_1_i_3)
    );

    sic_block_sum #(.WIDTH(32), .LOW(15), .LOW_BLOCK(LOW_BLOCK), .BLOCK(BLOCK), .BLOCKS(BLOCKS)) u_third_sum_q (
        .sum_in   (third_tree_q[31:0]),
        .carry_in (third_tree_q[63:32]),
        .carry_0  (third_carry_0_q_3),
        .carry_1  (third_carry_1_q_3),
        .high_0   (third_high_0_q_3),
        .high_1   (third_high_1_q_3)
    );

    reg [31:0]              sample_4;
    reg [15:0]              power_4;
    reg                     square_saturate_4;
    reg [SQUARE_BLOCKS-2:0] square_carry_0_4;
    reg [SQUARE_BLOCKS-2:0] square_carry_1_4;
    reg [15:0]              square_high_0_4;
    reg [15:0]              square_high_1_4;
    reg [BLOCKS-2:0]        third_carry_0_i_4;
    reg [BLOCKS-2:0]        third_carry_1_i_4;
    reg [16:0]              third_high_0_i_4;
    reg [16:0]              third_high_1_i_4;
    reg [BLOCKS-2:0]        third_carry_0_q_4;
    reg [BLOCKS-2:0]        third_carry_1_q_4;
    reg [16:0]              third_high_0_q_4;
    reg [16:0]              third_high_1_q_4;

    // q16 saturates once p16^2 + 2^14 reaches 2^31, that is from p16 = 46341
    always @(posedge stage_clk[4]) begin
        if (!rst_n) begin
            sample_4          <= 32'd0;
            power_4           <= 16'd0;
            square_saturate_4 <= 1'b0;
            square_carry_0_4  <= {(SQUARE_BLOCKS - 1){1'b0}};
            square_carry_1_4  <= {(SQUARE_BLOCKS - 1){1'b0}};
            square_high_0_4   <= 16'd0;
            square_high_1_4   <= 16'd0;
            third_carry_0_i_4 <= {(BLOCKS - 1){1'b0}};
            third_carry_1_i_4 <= {(BLOCKS - 1){1'b0}};
            third_high_0_i_4  <= 17'd0;
            third_high_1_i_4  <= 17'd0;
            third_carry_0_q_4 <= {(BLOCKS - 1){1'b0}};
            third_carry_1_q_4 <= {(BLOCKS - 1){1'b0}};
            third_high_0_q_4  <= 17'd0;
            third_high_1_q_4  <= 17'd0;
        end else begin
            sample_4          <= sample_3;
            power_4           <= power_3;
            square_saturate_4 <= (power_3 >= 16'd46341);
            square_carry_0_4  <= square_carry_0_3;
            square_carry_1_4  <= square_carry_1_3;
            square_high_0_4   <= square_high_0_3;
            square_high_1_4   <= square_high_1_3;
            third_carry_0_i_4 <= third_carry_0_i_3;
            third_carry_1_i_4 <= third_carry_1_i_3;
            third_high_0_i_4  <= third_high_0_i_3;
            third_high_1_i_4  <= third_high_1_i_3;
            third_carry_0_q_4 <= third_carry_0_q_3;
            third_carry_1_q_4 <= third_carry_1_q_3;
            third_high_0_q_4  <= third_high_0_q_3;
            third_high_1_q_4  <= third_high_1_q_3;
        end
    end

    // q16 and b3
    wire [15:0] square_high_4;
    wire [16:0] third_high_i_4;
    wire [16:0] third_high_q_4;

    sic_block_select #(.WIDTH(31), .LOW(15), .LOW_BLOCK(LOW_BLOCK), .BLOCK(BLOCK), .BLOCKS(SQUARE_BLOCKS)) u_square_select (
        .carry_0 (square_carry_0_4),
        .carry_1 (square_carry_1_4),
        .high_0  (square_high_0_4),
        .high_1  (square_high_1_4),
        .high    (square_high_4)
    );

    sic_block_select #(.WIDTH(32), .LOW(15), .LOW_BLOCK(LOW_BLOCK), .BLOCK(BLOCK), .BLOCKS(BLOCKS)) u_third_select_i (
        .carry_0 (third_carry_0_i_4),
        .carry_1 (third_carry_1_i_4),
        .high_0  (third_high_0_i_4),
        .high_1  (third_high_1_i_4),
        .high    (third_high_i_4)
    );

    sic_block_select #(.WIDTH(32), .LOW(15), .LOW_BLOCK(LOW_BLOCK), .BLOCK(BLOCK), .BLOCKS(BLOCKS)) u_third_select_q (
        .carry_0 (third_carry_0_q_4),
        .carry_1 (third_carry_1_q_4),
        .high_0  (third_high_0_q_4),
        .high_1  (third_high_1_q_4),
        .high    (third_high_q_4)
    );

    // digits of x for b5
    wire [23:0] digits_i_4;
    wire [23:0] digits_q_4;

    sic_booth_encode #(.WIDTH(16)) u_digits_i_4 (.value(sample_4[31:16]), .digits(digits_i_4));
    sic_booth_encode #(.WIDTH(16)) u_digits_q_4 (.value(sample_4[15:0]),  .digits(digits_q_4));

    reg [15:0] square_5;
    reg [31:0] sample_5;
    reg [15:0] power_5;
    reg [31:0] third_5;
    reg [23:0] digits_i_5;
    reg [23:0] digits_q_5;

    always @(posedge stage_clk[5]) begin
        if (!rst_n) begin
            square_5   <= 16'd0;
            sample_5   <= 32'd0;
            power_5    <= 16'd0;
            third_5    <= 32'd0;
            digits_i_5 <= 24'd0;
            digits_q_5 <= 24'd0;
        end else begin
            square_5   <= square_high_4 | {16{square_saturate_4}};
            sample_5   <= sample_4;
            power_5    <= power_4;
            third_5    <= {round_saturate(third_high_i_4), round_saturate(third_high_q_4)};
            digits_i_5 <= digits_i_4;
            digits_q_5 <= digits_q_4;
        end
    end

    // x * q16 plus the half
    wire [8*32-1:0]   fifth_rows_i;
    wire [8*32-1:0]   fifth_rows_q;
    wire              fifth_last_i;
    wire              fifth_last_q;
    wire [2*32-1:0]   fifth_tree_i;
    wire [2*32-1:0]   fifth_tree_q;
    wire [BLOCKS-2:0] fifth_carry_0_i_5;
    wire [BLOCKS-2:0] fifth_carry_1_i_5;
    wire [16:0]       fifth_high_0_i_5;
    wire [16:0]       fifth_high_1_i_5;
    wire [BLOCKS-2:0] fifth_carry_0_q_5;
    wire [BLOCKS-2:0] fifth_carry_1_q_5;
    wire [16:0]       fifth_high_0_q_5;
    wire [16:0]       fifth_high_1_q_5;

    sic_booth_rows #(.A_WIDTH(17), .DIGITS(8), .WIDTH(32)) u_fifth_rows_i (
        .multiplicand  ({1'b0, square_5}),
        .digits        (digits_i_5),
        .rows          (fifth_rows_i),
        .negative_last (fifth_last_i)
    );

    sic_booth_rows #(.A_WIDTH(17), .DIGITS(8), .WIDTH(32)) u_fifth_rows_q (
        .multiplicand  ({1'b0, square_5}),
        .digits        (digits_q_5),
        .rows          (fifth_rows_q),
        .negative_last (fifth_last_q)
    );

    sic_csa_tree #(.ROWS(9), .WIDTH(32)) u_fifth_tree_i (
        .rows_in  ({product_constant(fifth_last_i), fifth_rows_i}),
        .rows_out (fifth_tree_i)
    );

    sic_csa_tree #(.ROWS(9), .WIDTH(32)) u_fifth_tree_q (
        .rows_in  ({product_constant(fifth_last_q), fifth_rows_q}),
        .rows_out (fifth_tree_q)
    );

    sic_block_sum #(.WIDTH(32), .LOW(15), .LOW_BLOCK(LOW_BLOCK), .BLOCK(BLOCK), .BLOCKS(BLOCKS)) u_fifth_sum_i (
        .sum_in   (fifth_tree_i[31:0]),
        .carry_in (fifth_tree_i[63:32]),
        .carry_0  (fifth_carry_0_i_5),
        .carry_1  (fifth_carry_1_i_5),
        .high_0   (fifth_high_0_i_5),
        .high_1   (fifth_high_1_i_5)
    );

    sic_block_sum #(.WIDTH(32), .LOW(15), .LOW_BLOCK(LOW_BLOCK), .BLOCK(BLOCK), .BLOCKS(BLOCKS)) u_fifth_sum_q (
        .sum_in   (fifth_tree_q[31:0]),
        .carry_in (fifth_tree_q[63:32]),
        .carry_0  (fifth_carry_0_q_5),
        .carry_1  (fifth_carry_1_q_5),
        .high_0   (fifth_high_0_q_5),
        .high_1   (fifth_high_1_q_5)
    );

    reg [31:0]       sample_6;
    reg [15:0]       power_6;
    reg [31:0]       third_6;
    reg [BLOCKS-2:0] fifth_carry_0_i_6;
    reg [BLOCKS-2:0] fifth_carry_1_i_6;
    reg [16:0]       fifth_high_0_i_6;
    reg [16:0]       fifth_high_1_i_6;
    reg [BLOCKS-2:0] fifth_carry_0_q_6;
    reg [BLOCKS-2:0] fifth_carry_1_q_6;
    reg [16:0]       fifth_high_0_q_6;
    reg [16:0]       fifth_high_1_q_6;

    always @(posedge stage_clk[6]) begin
        if (!rst_n) begin
            sample_6          <= 32'd0;
            power_6           <= 16'd0;
            third_6           <= 32'd0;
            fifth_carry_0_i_6 <= {(BLOCKS - 1){1'b0}};
            fifth_carry_1_i_6 <= {(BLOCKS - 1){1'b0}};
            fifth_high_0_i_6  <= 17'd0;
            fifth_high_1_i_6  <= 17'd0;
            fifth_carry_0_q_6 <= {(BLOCKS - 1){1'b0}};
            fifth_carry_1_q_6 <= {(BLOCKS - 1){1'b0}};
            fifth_high_0_q_6  <= 17'd0;
            fifth_high_1_q_6  <= 17'd0;
        end else begin
            sample_6          <= sample_5;
            power_6           <= power_5;
            third_6           <= third_5;
            fifth_carry_0_i_6 <= fifth_carry_0_i_5;
            fifth_carry_1_i_6 <= fifth_carry_1_i_5;
            fifth_high_0_i_6  <= fifth_high_0_i_5;
            fifth_high_1_i_6  <= fifth_high_1_i_5;
            fifth_carry_0_q_6 <= fifth_carry_0_q_5;
            fifth_carry_1_q_6 <= fifth_carry_1_q_5;
            fifth_high_0_q_6  <= fifth_high_0_q_5;
            fifth_high_1_q_6  <= fifth_high_1_q_5;
        end
    end

    // b5
    wire [16:0] fifth_high_i_6;
    wire [16:0] fifth_high_q_6;

    sic_block_select #(.WIDTH(32), .LOW(15), .LOW_BLOCK(LOW_BLOCK), .BLOCK(BLOCK), .BLOCKS(BLOCKS)) u_fifth_select_i (
        .carry_0 (fifth_carry_0_i_6),
        .carry_1 (fifth_carry_1_i_6),
        .high_0  (fifth_high_0_i_6),
        .high_1  (fifth_high_1_i_6),
        .high    (fifth_high_i_6)
    );

    sic_block_select #(.WIDTH(32), .LOW(15), .LOW_BLOCK(LOW_BLOCK), .BLOCK(BLOCK), .BLOCKS(BLOCKS)) u_fifth_select_q (
        .carry_0 (fifth_carry_0_q_6),
        .carry_1 (fifth_carry_1_q_6),
        .high_0  (fifth_high_0_q_6),
        .high_1  (fifth_high_1_q_6),
        .high    (fifth_high_q_6)
    );

    // terms, held until the next sample
    reg [31:0] term_1_7;
    reg [31:0] term_3_7;
    reg [31:0] term_5_7;
    reg [15:0] power_7;

    always @(posedge stage_clk[7]) begin
        if (!rst_n) begin
            term_1_7 <= 32'd0;
            term_3_7 <= 32'd0;
            term_5_7 <= 32'd0;
            power_7  <= 16'd0;
        end else begin
            term_1_7 <= sample_6;
            term_3_7 <= third_6;
            term_5_7 <= {round_saturate(fifth_high_i_6), round_saturate(fifth_high_q_6)};
            power_7  <= power_6;
        end
    end

    assign term_1     = term_1_7;
    assign term_3     = term_3_7;
    assign term_5     = term_5_7;
    assign term_power = power_7;
    assign term_valid = stage_valid[STAGES-1];
    assign term_odd   = stage_odd[STAGES-1];

endmodule
