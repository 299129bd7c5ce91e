module sic_cmac #(
    parameter ACC_WIDTH = 36,
    parameter ROUND     = 0
) (
    input                      clk,
    input                      rst_n,
    input                      scan_en,
    input                      active,
    input                      first,
    input      [31:0]          coefficient,
    input      [31:0]          basis,
    output reg [ACC_WIDTH-1:0] sum_i,
    output reg [ACC_WIDTH-1:0] carry_i,
    output reg [ACC_WIDTH-1:0] sum_q,
    output reg [ACC_WIDTH-1:0] carry_q
);

    localparam HALF = ACC_WIDTH / 2;

    // sign constant of two products
    // the increments of both last rows share bits 15:14
    function [ACC_WIDTH-1:0] product_constant;
        input negative_a;
        input negative_b;
        reg [63:0] signs;
        integer digit;
        begin
            signs = 64'd0;
            for (digit = 0; digit < 8; digit = digit + 1)
                signs = signs + (64'd2 << (16 + 2 * digit));
            product_constant = ~signs[ACC_WIDTH-1:0] + 1'b1;
            product_constant[15:14] = {negative_a & negative_b, negative_a ^ negative_b};
        end
    endfunction

    // operands
    wire [23:0] digits_i;
    wire [23:0] digits_q;

    sic_booth_encode #(.WIDTH(16)) u_digits_i (.value(basis[31:16]), .digits(digits_i));
    sic_booth_encode #(.WIDTH(16)) u_digits_q (.value(basis[15:0]),  .digits(digits_q));

    reg [31:0] coefficient_1;
    reg [23:0] digits_i_1;
    reg [23:0] digits_q_1;
    reg [23:0] digits_negated_q_1;
    reg        active_1;

    // digits of -b_q are those of b_q with inverted signs
    always @(posedge clk) begin
        if (!rst_n) begin
            coefficient_1      <= 32'd0;
            digits_i_1         <= 24'd0;
            digits_q_1         <= 24'd0;
            digits_negated_q_1 <= 24'd0;
            active_1           <= 1'b0;
        end else begin
            coefficient_1      <= coefficient;
            digits_i_1         <= digits_i;
            digits_q_1         <= digits_q;
            digits_negated_q_1 <= digits_q ^ {8{3'b100}};
            active_1           <= active;
        end
    end

    // feedback enable, one copy per half row to keep fanout low
    reg [7:0] accumulating;

    genvar copy;
    generate
        for (copy = 0; copy < 8; copy = copy + 1) begin : flag
            (* keep *)
            always @(posedge clk) begin
                if (!rst_n)
                    accumulating[copy] <= 1'b0;
                else
                    accumulating[copy] <= ~first;
            end
        end
    endgenerate

    // partial products
    wire [8*ACC_WIDTH-1:0] rows_ii;
    wire [8*ACC_WIDTH-1:0] rows_qq;
    wire [8*ACC_WIDTH-1:0] rows_iq;
    wire [8*ACC_WIDTH-1:0] rows_qi;
    wire                   last_ii;
    wire                   last_qq;
    wire                   last_iq;
    wire                   last_qi;

    sic_booth_rows #(.A_WIDTH(16), .DIGITS(8), .WIDTH(ACC_WIDTH)) u_rows_ii (
        .multiplicand  (coefficient_1[31:16]),
        .digits        (digits_i_1),
        .rows          (rows_ii),
        .negative_last (last_ii)
    );

    sic_booth_rows #(.A_WIDTH(16), .DIGITS(8), .WIDTH(ACC_WIDTH)) u_rows_qq (
        .multiplicand  (coefficient_1[15:0]),
        .digits        (digits_negated_q_1),
        .rows          (rows_qq),
        .negative_last (last_qq)
    );

    sic_booth_rows #(.A_WIDTH(16), .DIGITS(8), .WIDTH(ACC_WIDTH)) u_rows_iq (
        .multiplicand  (coefficient_1[31:16]),
        .digits        (digits_q_1),
        .rows          (rows_iq),
        .negative_last (last_iq)
    );

    sic_booth_rows #(.A_WIDTH(16), .DIGITS(8), .WIDTH(ACC_WIDTH)) u_rows_qi (
        .multiplicand  (coefficient_1[15:0]),
        .digits        (digits_i_1),
        .rows          (rows_qi),
        .negative_last (last_qi)
    );

    // the first phase starts from the rounding half
    wire [ACC_WIDTH-1:0] rounding_half = (ROUND != 0) ? ({{(ACC_WIDTH - 1){1'b0}}, 1'b1} << 14) : {ACC_WIDTH{1'b0}};

    wire [ACC_WIDTH-1:0] mask_sum_i   = {{(ACC_WIDTH - HALF){accumulating[0]}}, {HALF{accumulating[1]}}};
    wire [ACC_WIDTH-1:0] mask_carry_i = {{(ACC_WIDTH - HALF){accumulating[2]}}, {HALF{accumulating[3]}}};
    wire [ACC_WIDTH-1:0] mask_sum_q   = {{(ACC_WIDTH - HALF){accumulating[4]}}, {HALF{accumulating[5]}}};
    wire [ACC_WIDTH-1:0] mask_carry_q = {{(ACC_WIDTH - HALF){accumulating[6]}}, {HALF{accumulating[7]}}};

    wire [ACC_WIDTH-1:0] previous_sum_i   = (sum_i & mask_sum_i) | (rounding_half & ~mask_sum_i);
    wire [ACC_WIDTH-1:0] previous_carry_i = carry_i & mask_carry_i;
    wire [ACC_WIDTH-1:0] previous_sum_q   = (sum_q & mask_sum_q) | (rounding_half & ~mask_sum_q);
    wire [ACC_WIDTH-1:0] previous_carry_q = carry_q & mask_carry_q;

    // product rows, constant and previous sum
    wire [2*ACC_WIDTH-1:0] tree_i;
    wire [2*ACC_WIDTH-1:0] tree_q;

    sic_csa_tree #(.ROWS(19), .WIDTH(ACC_WIDTH)) u_tree_i (
        .rows_in  ({previous_carry_i, previous_sum_i, product_constant(last_ii, last_qq), rows_qq, rows_ii}),
        .rows_out (tree_i)
    );

    sic_csa_tree #(.ROWS(19), .WIDTH(ACC_WIDTH)) u_tree_q (
        .rows_in  ({previous_carry_q, previous_sum_q, product_constant(last_iq, last_qi), rows_qi, rows_iq}),
        .rows_out (tree_q)
    );

    // accumulator
    wire accumulate_clk;

    sic_clock_gate u_gate (
        .clk         (clk),
        .enable      (active_1 | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (accumulate_clk)
    );

    always @(posedge accumulate_clk) begin
        if (!rst_n) begin
            sum_i   <= {ACC_WIDTH{1'b0}};
            carry_i <= {ACC_WIDTH{1'b0}};
            sum_q   <= {ACC_WIDTH{1'b0}};
            carry_q <= {ACC_WIDTH{1'b0}};
        end else begin
            sum_i   <= tree_i[ACC_WIDTH-1:0];
            carry_i <= tree_i[2*ACC_WIDTH-1:ACC_WIDTH];
            sum_q   <= tree_q[ACC_WIDTH-1:0];
            carry_q <= tree_q[2*ACC_WIDTH-1:ACC_WIDTH];
        end
    end

endmodule
