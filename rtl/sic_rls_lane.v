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

    function [31:0] sat32;
        input [42:0] x;
        begin
            if (x[42] && !(&x[41:31]))
                sat32 = 32'h80000000;
            else if (!x[42] && (|x[41:31]))
                sat32 = 32'h7FFFFFFF;
            else
                sat32 = x[31:0];
        end
    endfunction

    function [15:0] sat16;
        input [41:0] x;
        begin
            if (x[41] && !(&x[40:15]))
                sat16 = 16'h8000;
            else if (!x[41] && (|x[40:15]))
                sat16 = 16'h7FFF;
            else
                sat16 = x[15:0];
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

    reg [4:0] amount;

    always @(posedge clk) begin
        if (!rst_n)
            amount <= 5'd0;
        else if (accumulate)
            amount <= amount_next;
    end

    wire [41:0] floor_re;
    wire [41:0] floor_im;
    wire [41:0] rounded_re;
    wire [41:0] rounded_im;

    sic_rls_round u_round_re (.value(acc_re), .amount(amount), .floor(floor_re), .result(rounded_re));
    sic_rls_round u_round_im (.value(acc_im), .amount(amount), .floor(floor_im), .result(rounded_im));

    assign k_value = {sat32({rounded_re[41], rounded_re}), sat32({rounded_im[41], rounded_im})};
    assign d_value = {sat16(rounded_re), sat16(rounded_im)};

    // P - T, held for the write. With T = ceil(floor / 2) this is
    // (2P - floor) / 2 rounded down, which needs no increment
    /* verilator lint_off UNUSEDSIGNAL */
    wire [43:0] twice_re = {{11{p_read[63]}}, p_read[63:32], 1'b0} - {{2{floor_re[41]}}, floor_re};
    wire [43:0] twice_im = {{11{p_read[31]}}, p_read[31:0], 1'b0} - {{2{floor_im[41]}}, floor_im};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [42:0] diff_re  = twice_re[43:1];
    wire [42:0] diff_im  = twice_im[43:1];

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
            p_re       <= sat32(diff_re);
            p_im       <= sat32(diff_im);
            p_diagonal <= diagonal;
        end
    end

    assign write_data = {forget(p_re, lambda_code, p_diagonal ? leak : 32'd0), forget(p_im, lambda_code, 32'd0)};

endmodule
