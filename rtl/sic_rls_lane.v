module sic_rls_lane (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         operand_load,
    input  [63:0] a_next,
    input  [35:0] b_next,
    input         conj_a,
    input         conj_b,
    input         first_next,
    input         accumulate,
    input  [4:0]  amount_next,
    input         p_capture,
    input  [63:0] p_read,
    input         diagonal,
    input  [2:0]  lambda_code,
    input  [31:0] leak,
    output [50:0] acc_re,
    output [50:0] acc_im,
    output [63:0] k_value,
    output [31:0] d_value,
    output [63:0] write_data
);

    // saturation of a value given as its low 35 bits and a flag for a
    // magnitude beyond them
    function [31:0] limit32;
        input        overflow;
        input        negative;
        input [34:0] x;
        begin
            if (overflow)
                limit32 = negative ? 32'h80000000 : 32'h7FFFFFFF;
            else if (x[34] && !(&x[33:31]))
                limit32 = 32'h80000000;
            else if (!x[34] && (|x[33:31]))
                limit32 = 32'h7FFFFFFF;
            else
                limit32 = x[31:0];
        end
    endfunction

    function [15:0] limit16;
        input        overflow;
        input        negative;
        input [33:0] x;
        begin
            if (overflow)
                limit16 = negative ? 16'h8000 : 16'h7FFF;
            else if (x[33] && !(&x[32:15]))
                limit16 = 16'h8000;
            else if (!x[33] && (|x[32:15]))
                limit16 = 16'h7FFF;
            else
                limit16 = x[15:0];
        end
    endfunction

    // P' - round(P', L) + D, a leak toward P_INIT on the diagonal, taken as
    // (2P' - f + 2D) / 2 rounded down with f = P' >> (L - 1)
    /* verilator lint_off UNUSEDSIGNAL */
    function [31:0] forget;
        input [31:0] p;
        input [2:0]  code;
        input [31:0] d;
        reg signed [29:0] part;
        reg        [34:0] total;
        begin
            part  = $signed(p[31:2]) >>> code;
            total = {{2{p[31]}}, p, 1'b0} - {{5{part[29]}}, part} + {{2{d[31]}}, d, 1'b0};
            if (total[34] && !(&total[33:32]))
                forget = 32'h80000000;
            else if (!total[34] && (|total[33:32]))
                forget = 32'h7FFFFFFF;
            else
                forget = total[32:1];
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    sic_rls_mac u_mac (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .operand_load (operand_load),
        .a_next       (a_next),
        .b_next       (b_next),
        .conj_a       (conj_a),
        .conj_b       (conj_b),
        .first_next   (first_next),
        .accumulate   (accumulate),
        .acc_re       (acc_re),
        .acc_im       (acc_im)
    );

    // the shift is held as one-hot selects, so that no decoded select with
    // hundreds of loads sits ahead of the shifters
    reg [3:0] select_low;
    reg [3:0] select_middle;
    reg       select_high;

    always @(posedge clk) begin
        if (!rst_n) begin
            select_low    <= 4'd1;
            select_middle <= 4'd1;
            select_high   <= 1'b0;
        end else if (accumulate) begin
            select_low    <= 4'd1 << amount_next[1:0];
            select_middle <= 4'd1 << amount_next[3:2];
            select_high   <= amount_next[4];
        end
    end

    wire [33:0] floor_re;
    wire [33:0] floor_im;
    wire [33:0] rounded_re;
    wire [33:0] rounded_im;
    wire        overflow_re;
    wire        overflow_im;

    sic_rls_round u_round_re (.value(acc_re), .select_low(select_low), .select_middle(select_middle), .select_high(select_high), .floor(floor_re), .result(rounded_re), .overflow(overflow_re));
    sic_rls_round u_round_im (.value(acc_im), .select_low(select_low), .select_middle(select_middle), .select_high(select_high), .floor(floor_im), .result(rounded_im), .overflow(overflow_im));

    assign k_value = {limit32(overflow_re, acc_re[50], {rounded_re[33], rounded_re}), limit32(overflow_im, acc_im[50], {rounded_im[33], rounded_im})};
    assign d_value = {limit16(overflow_re, acc_re[50], rounded_re), limit16(overflow_im, acc_im[50], rounded_im)};

    // P - T, held for the write. With T = ceil(floor / 2) this is
    // (2P - floor) / 2 rounded down, which needs no increment. A floor
    // beyond 34 bits saturates it against the sign of T
    /* verilator lint_off UNUSEDSIGNAL */
    wire [34:0] twice_re = {{2{p_read[63]}}, p_read[63:32], 1'b0} - {floor_re[33], floor_re};
    wire [34:0] twice_im = {{2{p_read[31]}}, p_read[31:0], 1'b0} - {floor_im[33], floor_im};
    /* verilator lint_on UNUSEDSIGNAL */

    wire clk_p;

    sic_clock_gate u_gate_p (.clk(clk), .enable(p_capture | !rst_n), .test_enable(scan_en), .gated_clk(clk_p));

    reg [31:0] p_re;
    reg [31:0] p_im;
    reg        p_diagonal;

    always @(posedge clk_p) begin
        if (!rst_n) begin
            p_re       <= 32'd0;
            p_im       <= 32'd0;
            p_diagonal <= 1'b0;
        end else begin
            p_re       <= limit32(overflow_re, !acc_re[50], {twice_re[34], twice_re[34:1]});
            p_im       <= limit32(overflow_im, !acc_im[50], {twice_im[34], twice_im[34:1]});
            p_diagonal <= diagonal;
        end
    end

    assign write_data = {forget(p_re, lambda_code, p_diagonal ? leak : 32'd0), forget(p_im, lambda_code, 32'd0)};

endmodule
