module sic_rls_mac (
    input             clk,
    input             rst_n,
    input             scan_en,
    input             operand_load,
    input      [63:0] a_next,
    input      [35:0] b_next,
    input             conj_a,
    input             conj_b,
    input             first_next,
    input             accumulate,
    output reg [50:0] acc_re,
    output reg [50:0] acc_im
);

    localparam WIDTH = 51;

    // each booth row has its sign bit inverted, which adds 2^(2k + A_WIDTH)
    function [WIDTH-1:0] row_excess;
        input integer a_width;
        input integer digits;
        integer digit;
        begin
            row_excess = {WIDTH{1'b0}};
            for (digit = 0; digit < digits; digit = digit + 1)
                row_excess = row_excess + ({{(WIDTH-1){1'b0}}, 1'b1} << (2 * digit + a_width));
        end
    endfunction

    localparam [WIDTH-1:0] OFFSET = {WIDTH{1'b0}} - row_excess(32, 10) - row_excess(33, 9);

    // three real products give (a + jb)(c + jd): re = k1 - k2 and im = k1 + k3
    // with k1 = a(c + d), k2 = d(a + b) and k3 = c(b - a). conj_b negates d and
    // conj_a negates b, which only flips adders and digit signs
    wire [17:0] b_real = b_next[35:18];
    wire [17:0] b_imag = b_next[17:0];
    wire [18:0] b_sum  = {b_real[17], b_real} + ({b_imag[17], b_imag} ^ {19{conj_b}}) + {18'd0, conj_b};

    wire [26:0] sum_digits;
    wire [26:0] imag_digits;
    wire [26:0] real_digits;

    sic_booth_encode #(.WIDTH(18)) u_encode_sum  (.value(b_sum[17:0]), .digits(sum_digits));
    sic_booth_encode #(.WIDTH(18)) u_encode_imag (.value(b_imag),      .digits(imag_digits));
    sic_booth_encode #(.WIDTH(18)) u_encode_real (.value(b_real),      .digits(real_digits));

    wire [26:0] digits_2_next = imag_digits ^ {9{!conj_b, 2'b00}};
    wire [26:0] digits_3_next = real_digits ^ {9{conj_a, 2'b00}};

    // operand registers
    wire clk_operand;
    wire clk_acc;

    sic_clock_gate u_gate_operand (.clk(clk), .enable(operand_load | !rst_n), .test_enable(scan_en), .gated_clk(clk_operand));
    sic_clock_gate u_gate_acc     (.clk(clk), .enable(accumulate | !rst_n),   .test_enable(scan_en), .gated_clk(clk_acc));

    reg [31:0] a_real;
    reg [31:0] a_imag;
    reg [26:0] digits_1_low;
    reg        top_one;
    reg        top_negative;
    reg [26:0] digits_2;
    reg [26:0] digits_3;
    reg        subtract;
    reg        first;

    always @(posedge clk_operand) begin
        if (!rst_n) begin
            a_real       <= 32'd0;
            a_imag       <= 32'd0;
            digits_1_low <= 27'd0;
            top_one      <= 1'b0;
            top_negative <= 1'b0;
            digits_2     <= 27'd0;
            digits_3     <= 27'd0;
            subtract     <= 1'b0;
            first        <= 1'b0;
        end else begin
            a_real       <= a_next[63:32];
            a_imag       <= a_next[31:0];
            digits_1_low <= sum_digits;
            top_one      <= b_sum[18] ^ b_sum[17];
            top_negative <= b_sum[18];
            digits_2     <= digits_2_next;
            digits_3     <= digits_3_next;
            subtract     <= conj_a;
            first        <= first_next;
        end
    end

    // top digit of the 19-bit sum is -1, 0 or +1
    wire [29:0] digits_1 = {top_negative, 1'b0, top_one, digits_1_low};

    // multiplicands of k2 and k3, a - b and a + b under conj_a
    wire [32:0] a_wide  = {a_real[31], a_real};
    wire [32:0] b_wide  = {a_imag[31], a_imag};
    wire [32:0] mixed_2 = a_wide + (b_wide ^ {33{subtract}}) + {32'd0, subtract};
    wire [32:0] mixed_3 = (a_wide ^ {33{!subtract}}) + b_wide + {32'd0, !subtract};

    // partial product rows
    wire [10*WIDTH-1:0] rows_1;
    wire [9*WIDTH-1:0]  rows_2;
    wire [9*WIDTH-1:0]  rows_3;
    wire                last_1;
    wire                last_2;
    wire                last_3;

    sic_booth_rows #(.A_WIDTH(32), .DIGITS(10), .WIDTH(WIDTH)) u_rows_1 (.multiplicand(a_real),  .digits(digits_1), .rows(rows_1), .negative_last(last_1));
    sic_booth_rows #(.A_WIDTH(33), .DIGITS(9),  .WIDTH(WIDTH)) u_rows_2 (.multiplicand(mixed_2), .digits(digits_2), .rows(rows_2), .negative_last(last_2));
    sic_booth_rows #(.A_WIDTH(33), .DIGITS(9),  .WIDTH(WIDTH)) u_rows_3 (.multiplicand(mixed_3), .digits(digits_3), .rows(rows_3), .negative_last(last_3));

    // k1 is added up once, with the sign offset of both trees, and goes
    // into each component as a single row
    reg [WIDTH-1:0] shared;
    reg [WIDTH-1:0] sum_re;
    reg [WIDTH-1:0] sum_im;

    integer k;

    always @(*) begin
        shared = OFFSET | ({{(WIDTH-1){1'b0}}, last_1} << 18);
        for (k = 0; k < 10; k = k + 1)
            shared = shared + rows_1[WIDTH*k +: WIDTH];

        sum_re = (first ? {WIDTH{1'b0}} : acc_re) + shared + ({{(WIDTH-1){1'b0}}, last_2} << 16);
        sum_im = (first ? {WIDTH{1'b0}} : acc_im) + shared + ({{(WIDTH-1){1'b0}}, last_3} << 16);
        for (k = 0; k < 9; k = k + 1) begin
            sum_re = sum_re + rows_2[WIDTH*k +: WIDTH];
            sum_im = sum_im + rows_3[WIDTH*k +: WIDTH];
        end
    end

    always @(posedge clk_acc) begin
        if (!rst_n) begin
            acc_re <= {WIDTH{1'b0}};
            acc_im <= {WIDTH{1'b0}};
        end else begin
            acc_re <= sum_re;
            acc_im <= sum_im;
        end
    end

endmodule
