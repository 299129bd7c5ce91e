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

    localparam DIGITS = 9;
    localparam WIDTH  = 51;

    // each row has its sign bit inverted, which adds 2^32 per row, and the
    // constant takes that back for the nine rows of both products
    localparam [WIDTH-1:0] ROW_OFFSET = -(51'h15555 << 33);

    // radix-4 booth recoding of b
    wire [18:0] b_i_ext = {b_next[35:18], 1'b0};
    wire [18:0] b_q_ext = {b_next[17:0], 1'b0};

    reg [DIGITS-1:0] one_i_next;
    reg [DIGITS-1:0] two_i_next;
    reg [DIGITS-1:0] sign_i_next;
    reg [DIGITS-1:0] one_q_next;
    reg [DIGITS-1:0] two_q_next;
    reg [DIGITS-1:0] sign_q_next;

    integer d;

    always @(*) begin
        for (d = 0; d < DIGITS; d = d + 1) begin
            one_i_next[d]  = b_i_ext[2*d+1] ^ b_i_ext[2*d];
            two_i_next[d]  = (b_i_ext[2*d+2] & ~b_i_ext[2*d+1] & ~b_i_ext[2*d]) | (~b_i_ext[2*d+2] & b_i_ext[2*d+1] & b_i_ext[2*d]);
            sign_i_next[d] = b_i_ext[2*d+2];
            one_q_next[d]  = b_q_ext[2*d+1] ^ b_q_ext[2*d];
            two_q_next[d]  = (b_q_ext[2*d+2] & ~b_q_ext[2*d+1] & ~b_q_ext[2*d]) | (~b_q_ext[2*d+2] & b_q_ext[2*d+1] & b_q_ext[2*d]);
            sign_q_next[d] = b_q_ext[2*d+2];
        end
    end

    // operand registers, with the product signs of the three modes folded in
    wire clk_operand;
    wire clk_acc;

    sic_clock_gate u_gate_operand (.clk(clk), .enable(operand_load | !rst_n), .test_enable(scan_en), .gated_clk(clk_operand));
    sic_clock_gate u_gate_acc     (.clk(clk), .enable(accumulate | !rst_n),   .test_enable(scan_en), .gated_clk(clk_acc));

    reg [31:0]       a_i;
    reg [31:0]       a_q;
    reg [DIGITS-1:0] one_i;
    reg [DIGITS-1:0] two_i;
    reg [DIGITS-1:0] one_q;
    reg [DIGITS-1:0] two_q;
    reg [DIGITS-1:0] neg_ii;
    reg [DIGITS-1:0] neg_qi;
    reg [DIGITS-1:0] neg_qq;
    reg [DIGITS-1:0] neg_iq;
    reg              first;

    always @(posedge clk_operand) begin
        if (!rst_n) begin
            a_i    <= 32'd0;
            a_q    <= 32'd0;
            one_i  <= {DIGITS{1'b0}};
            two_i  <= {DIGITS{1'b0}};
            one_q  <= {DIGITS{1'b0}};
            two_q  <= {DIGITS{1'b0}};
            neg_ii <= {DIGITS{1'b0}};
            neg_qi <= {DIGITS{1'b0}};
            neg_qq <= {DIGITS{1'b0}};
            neg_iq <= {DIGITS{1'b0}};
            first  <= 1'b0;
        end else begin
            a_i    <= a_next[63:32];
            a_q    <= a_next[31:0];
            one_i  <= one_i_next;
            two_i  <= two_i_next;
            one_q  <= one_q_next;
            two_q  <= two_q_next;
            neg_ii <= sign_i_next;
            neg_qi <= sign_i_next ^ {DIGITS{conj_a}};
            neg_qq <= sign_q_next ^ {DIGITS{~(conj_a | conj_b)}};
            neg_iq <= sign_q_next ^ {DIGITS{conj_b}};
            first  <= first_next;
        end
    end

    // partial product rows. The +1 of a negated row sits in a free bit of
    // the next row, and those of the last rows go in with the offset
    function [32:0] booth_row;
        input [31:0] a;
        input        one;
        input        two;
        input        neg;
        begin
            booth_row = (({33{one}} & {a[31], a}) | ({33{two}} & {a, 1'b0})) ^ {33{neg}};
        end
    endfunction

    reg [WIDTH-1:0] rows_ii [0:DIGITS-1];
    reg [WIDTH-1:0] rows_qq [0:DIGITS-1];
    reg [WIDTH-1:0] rows_iq [0:DIGITS-1];
    reg [WIDTH-1:0] rows_qi [0:DIGITS-1];
    reg [32:0]      row;

    integer k;

    always @(*) begin
        for (k = 0; k < DIGITS; k = k + 1) begin
            row        = booth_row(a_i, one_i[k], two_i[k], neg_ii[k]);
            rows_ii[k] = {{(WIDTH-33){1'b0}}, ~row[32], row[31:0]} << (2 * k);
            row        = booth_row(a_q, one_q[k], two_q[k], neg_qq[k]);
            rows_qq[k] = {{(WIDTH-33){1'b0}}, ~row[32], row[31:0]} << (2 * k);
            row        = booth_row(a_i, one_q[k], two_q[k], neg_iq[k]);
            rows_iq[k] = {{(WIDTH-33){1'b0}}, ~row[32], row[31:0]} << (2 * k);
            row        = booth_row(a_q, one_i[k], two_i[k], neg_qi[k]);
            rows_qi[k] = {{(WIDTH-33){1'b0}}, ~row[32], row[31:0]} << (2 * k);
            if (k > 0) begin
                rows_ii[k][2*k-2] = neg_ii[k-1];
                rows_qq[k][2*k-2] = neg_qq[k-1];
                rows_iq[k][2*k-2] = neg_iq[k-1];
                rows_qi[k][2*k-2] = neg_qi[k-1];
            end
        end
    end

    wire [WIDTH-1:0] last_re = ROW_OFFSET | ({{(WIDTH-2){1'b0}}, neg_ii[DIGITS-1] & neg_qq[DIGITS-1], neg_ii[DIGITS-1] ^ neg_qq[DIGITS-1]} << (2 * DIGITS - 2));
    wire [WIDTH-1:0] last_im = ROW_OFFSET | ({{(WIDTH-2){1'b0}}, neg_iq[DIGITS-1] & neg_qi[DIGITS-1], neg_iq[DIGITS-1] ^ neg_qi[DIGITS-1]} << (2 * DIGITS - 2));

    // one carry-save tree per component, accumulator included
    reg [WIDTH-1:0] sum_re;
    reg [WIDTH-1:0] sum_im;

    always @(*) begin
        sum_re = (first ? {WIDTH{1'b0}} : acc_re) + last_re;
        sum_im = (first ? {WIDTH{1'b0}} : acc_im) + last_im;
        for (k = 0; k < DIGITS; k = k + 1) begin
            sum_re = sum_re + rows_ii[k] + rows_qq[k];
            sum_im = sum_im + rows_iq[k] + rows_qi[k];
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
