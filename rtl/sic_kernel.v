module sic_kernel #(
    parameter TAPS = 12
) (
    input                         clk,
    input                         rst_n,
    input                         restart,
    input                         scan_en,
    input                         d4_tick,
    input      [31:0]             term_1,
    input      [31:0]             term_3,
    input      [31:0]             term_5,
    input      [15:0]             term_power,
    input                         term_valid,
    input                         term_odd,
    input      [TAPS*32-1:0]      active_set,
    output reg                    start_valid,
    output reg [15:0]             start_index,
    output reg [15:0]             start_power_0,
    output reg [15:0]             start_power_1,
    output                        index_valid,
    output reg                    est_valid,
    output reg [15:0]             est_index,
    output reg [31:0]             est_data,
    input                         snap_request,
    input      [15:0]             snap_target,
    output reg                    snap_valid,
    output reg [15:0]             snap_index,
    output reg [TAPS*32-1:0]      snap_data
);

    localparam MULTIPLIERS = TAPS / 4;
    localparam ACC_WIDTH   = (TAPS > 8) ? 36 : 35;
    localparam HIGH_WIDTH  = ACC_WIDTH - 15;
    localparam BLOCK       = 7;
    localparam BLOCKS      = 1 + (HIGH_WIDTH + BLOCK - 1) / BLOCK;

    function [15:0] round_saturate;
        input [HIGH_WIDTH-1:0] value;
        begin
            if (value[HIGH_WIDTH-1:15] == {(HIGH_WIDTH - 15){value[15]}})
                round_saturate = value[15:0];
            else
                round_saturate = {value[HIGH_WIDTH-1], {15{~value[HIGH_WIDTH-1]}}};
        end
    endfunction

    // core phase from the d4 tick
    // a clk_d4 cycle stretched by a phase realignment shows only after it
    // ends, so the start and estimate launched in it go unsampled; the
    // restart that ends the realignment discards both anyway
    reg phase_1;
    reg phase_2;

    always @(posedge clk) begin
        if (!rst_n) begin
            phase_1 <= 1'b0;
            phase_2 <= 1'b0;
        end else begin
            phase_1 <= d4_tick;
            phase_2 <= phase_1;
        end
    end

    // index valid from the first restart
    // the restart is ored in so that clk_d4 sees the index valid at the
    // restart edge itself
    reg restarted;

    always @(posedge clk) begin
        if (!rst_n)
            restarted <= 1'b0;
        else if (restart)
            restarted <= 1'b1;
    end

    assign index_valid = restarted | restart;

    // pair staging
    wire present_even = term_valid & ~term_odd & ~restart;
    wire present_odd  = term_valid & term_odd & ~restart;

    reg pair_pending;
    reg even_pending;
    reg shift;

    // the even sample of the next pair waits at the basis outputs while
    // the staged pair is not yet in the line; it is taken at the shift
    wire even_load = (present_even | even_pending) & (~pair_pending | shift);

    // no estimate starts until a restart has numbered the samples, even
    // when a short reset left the transmit input running
    wire start = phase_2 & (pair_pending | present_odd) & restarted & ~restart;

    always @(posedge clk) begin
        if (!rst_n || restart) begin
            pair_pending <= 1'b0;
            even_pending <= 1'b0;
        end else begin
            pair_pending <= present_odd | (pair_pending & ~shift);
            even_pending <= (present_even | even_pending) & pair_pending & ~shift;
        end
    end

    // staging registers
    wire even_clk;
    wire odd_clk;

    sic_clock_gate u_even_gate (
        .clk         (clk),
        .enable      (even_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (even_clk)
    );

    sic_clock_gate u_odd_gate (
        .clk         (clk),
        .enable      (present_odd | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (odd_clk)
    );

    reg [95:0] even_terms;
    reg [15:0] even_power;
    reg [95:0] odd_terms;
    reg [15:0] odd_power;

    always @(posedge even_clk) begin
        if (!rst_n) begin
            even_terms <= 96'd0;
            even_power <= 16'd0;
        end else begin
            even_terms <= {term_5, term_3, term_1};
            even_power <= term_power;
        end
    end

    always @(posedge odd_clk) begin
        if (!rst_n) begin
            odd_terms <= 96'd0;
            odd_power <= 16'd0;
        end else begin
            odd_terms <= {term_5, term_3, term_1};
            odd_power <= term_power;
        end
    end

    // start, one core cycle before the d4 edge
    reg [15:0] start_count;

    always @(posedge clk) begin
        if (!rst_n || restart) begin
            start_valid <= 1'b0;
            shift       <= 1'b0;
            start_count <= 16'd0;
        end else begin
            start_valid <= start;
            shift       <= start;
            start_count <= start_count + {15'd0, start};
        end
    end

    // start fields
    wire start_clk;

    sic_clock_gate u_start_gate (
        .clk         (clk),
        .enable      (start | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (start_clk)
    );

    always @(posedge start_clk) begin
        if (!rst_n) begin
            start_index   <= 16'd0;
            start_power_0 <= 16'd0;
            start_power_1 <= 16'd0;
        end else begin
            start_index   <= start_count;
            start_power_0 <= even_power;
            start_power_1 <= present_odd ? term_power : odd_power;
        end
    end


    // basis delay line
    // it is cleared one cycle after the restart, long before the first new
    // pair, by a copy of the restart for each tap to keep fanout low
    reg [TAPS-1:0] clear;

    wire line_clk;

    sic_clock_gate u_line_gate (
        .clk         (clk),
        .enable      (shift | clear[0] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (line_clk)
    );

    reg [TAPS*32-1:0] line;

    genvar tap;
    generate
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : delay
            localparam ORDER = tap % 3;
            localparam DELAY = tap / 3;

            wire [31:0] shifted;

            (* keep *)
            always @(posedge clk) begin
                if (!rst_n)
                    clear[tap] <= 1'b0;
                else
                    clear[tap] <= restart;
            end

            if (DELAY == 0) begin : newest
                assign shifted = odd_terms[ORDER*32 +: 32];
            end else if (DELAY == 1) begin : paired
                assign shifted = even_terms[ORDER*32 +: 32];
            end else begin : older
                assign shifted = line[(tap - 6) * 32 +: 32];
            end

            always @(posedge line_clk) begin
                if (!rst_n || clear[tap])
                    line[tap*32 +: 32] <= 32'd0;
                else
                    line[tap*32 +: 32] <= shifted;
            end
        end
    endgenerate

    // multiplier phases
    // phase j serves tap 4m + j of multiplier m; each multiplier has its
    // own select copies to keep fanout low
    reg [3:0] phase;
    reg       accumulate_last;
    reg       accumulate_done;

    always @(posedge clk) begin
        if (!rst_n || restart) begin
            phase           <= 4'd0;
            accumulate_last <= 1'b0;
            accumulate_done <= 1'b0;
        end else begin
            phase           <= {phase[2:0], shift};
            accumulate_last <= phase[3];
            accumulate_done <= accumulate_last;
        end
    end

    wire [ACC_WIDTH-1:0] partial_sum_i   [0:MULTIPLIERS-1];
    wire [ACC_WIDTH-1:0] partial_carry_i [0:MULTIPLIERS-1];
    wire [ACC_WIDTH-1:0] partial_sum_q   [0:MULTIPLIERS-1];
    wire [ACC_WIDTH-1:0] partial_carry_q [0:MULTIPLIERS-1];

    genvar multiplier;
    genvar step;
    generate
        for (multiplier = 0; multiplier < MULTIPLIERS; multiplier = multiplier + 1) begin : mac
            reg [3:0] coefficient_select;
            reg [3:0] basis_select;

            (* keep *)
            always @(posedge clk) begin
                if (!rst_n || restart)
                    coefficient_select <= 4'd0;
                else
                    coefficient_select <= {phase[2:0], shift};
            end

            (* keep *)
            always @(posedge clk) begin
                if (!rst_n || restart)
                    basis_select <= 4'd0;
                else
                    basis_select <= {phase[2:0], shift};
            end

            // operand selects
            wire [31:0] coefficient_tap [0:3];
            wire [31:0] basis_tap       [0:3];

            for (step = 0; step < 4; step = step + 1) begin : operand
                assign coefficient_tap[step] = active_set[(4 * multiplier + step) * 32 +: 32] & {32{coefficient_select[step]}};
                assign basis_tap[step]       = line[(4 * multiplier + step) * 32 +: 32] & {32{basis_select[step]}};
            end

            sic_cmac #(.ACC_WIDTH(ACC_WIDTH), .ROUND(multiplier == 0)) u_cmac (
                .clk         (clk),
                .rst_n       (rst_n),
                .scan_en     (scan_en),
                .active      (|basis_select),
                .first       (basis_select[0]),
                .coefficient (coefficient_tap[0] | coefficient_tap[1] | coefficient_tap[2] | coefficient_tap[3]),
                .basis       (basis_tap[0] | basis_tap[1] | basis_tap[2] | basis_tap[3]),
                .sum_i       (partial_sum_i[multiplier]),
                .carry_i     (partial_carry_i[multiplier]),
                .sum_q       (partial_sum_q[multiplier]),
                .carry_q     (partial_carry_q[multiplier])
            );
        end
    endgenerate

    // sum of the multipliers
    wire [2*ACC_WIDTH*MULTIPLIERS-1:0] rows_i;
    wire [2*ACC_WIDTH*MULTIPLIERS-1:0] rows_q;

    generate
        for (multiplier = 0; multiplier < MULTIPLIERS; multiplier = multiplier + 1) begin : gather
            assign rows_i[2 * multiplier * ACC_WIDTH +: 2 * ACC_WIDTH] = {partial_carry_i[multiplier], partial_sum_i[multiplier]};
            assign rows_q[2 * multiplier * ACC_WIDTH +: 2 * ACC_WIDTH] = {partial_carry_q[multiplier], partial_sum_q[multiplier]};
        end
    endgenerate

    wire [2*ACC_WIDTH-1:0] total_i;
    wire [2*ACC_WIDTH-1:0] total_q;

    sic_csa_tree #(.ROWS(2 * MULTIPLIERS), .WIDTH(ACC_WIDTH)) u_total_i (
        .rows_in  (rows_i),
        .rows_out (total_i)
    );

    sic_csa_tree #(.ROWS(2 * MULTIPLIERS), .WIDTH(ACC_WIDTH)) u_total_q (
        .rows_in  (rows_q),
        .rows_out (total_q)
    );

    wire [BLOCKS-2:0]     total_carry_0_i;
    wire [BLOCKS-2:0]     total_carry_1_i;
    wire [HIGH_WIDTH-1:0] total_high_0_i;
    wire [HIGH_WIDTH-1:0] total_high_1_i;
    wire [BLOCKS-2:0]     total_carry_0_q;
    wire [BLOCKS-2:0]     total_carry_1_q;
    wire [HIGH_WIDTH-1:0] total_high_0_q;
    wire [HIGH_WIDTH-1:0] total_high_1_q;

    sic_block_sum #(.WIDTH(ACC_WIDTH), .LOW(15), .LOW_BLOCK(15), .BLOCK(BLOCK), .BLOCKS(BLOCKS)) u_sum_i (
        .sum_in   (total_i[ACC_WIDTH-1:0]),
        .carry_in (total_i[2*ACC_WIDTH-1:ACC_WIDTH]),
        .carry_0  (total_carry_0_i),
        .carry_1  (total_carry_1_i),
        .high_0   (total_high_0_i),
        .high_1   (total_high_1_i)
    );

    sic_block_sum #(.WIDTH(ACC_WIDTH), .LOW(15), .LOW_BLOCK(15), .BLOCK(BLOCK), .BLOCKS(BLOCKS)) u_sum_q (
        .sum_in   (total_q[ACC_WIDTH-1:0]),
        .carry_in (total_q[2*ACC_WIDTH-1:ACC_WIDTH]),
        .carry_0  (total_carry_0_q),
        .carry_1  (total_carry_1_q),
        .high_0   (total_high_0_q),
        .high_1   (total_high_1_q)
    );

    // block sums
    wire sum_clk;

    sic_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (accumulate_done | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    reg [BLOCKS-2:0]     sum_carry_0_i;
    reg [BLOCKS-2:0]     sum_carry_1_i;
    reg [HIGH_WIDTH-1:0] sum_high_0_i;
    reg [HIGH_WIDTH-1:0] sum_high_1_i;
    reg [BLOCKS-2:0]     sum_carry_0_q;
    reg [BLOCKS-2:0]     sum_carry_1_q;
    reg [HIGH_WIDTH-1:0] sum_high_0_q;
    reg [HIGH_WIDTH-1:0] sum_high_1_q;

    always @(posedge sum_clk) begin
        if (!rst_n) begin
            sum_carry_0_i <= {(BLOCKS - 1){1'b0}};
            sum_carry_1_i <= {(BLOCKS - 1){1'b0}};
            sum_high_0_i  <= {HIGH_WIDTH{1'b0}};
            sum_high_1_i  <= {HIGH_WIDTH{1'b0}};
            sum_carry_0_q <= {(BLOCKS - 1){1'b0}};
            sum_carry_1_q <= {(BLOCKS - 1){1'b0}};
            sum_high_0_q  <= {HIGH_WIDTH{1'b0}};
            sum_high_1_q  <= {HIGH_WIDTH{1'b0}};
        end else begin
            sum_carry_0_i <= total_carry_0_i;
            sum_carry_1_i <= total_carry_1_i;
            sum_high_0_i  <= total_high_0_i;
            sum_high_1_i  <= total_high_1_i;
            sum_carry_0_q <= total_carry_0_q;
            sum_carry_1_q <= total_carry_1_q;
            sum_high_0_q  <= total_high_0_q;
            sum_high_1_q  <= total_high_1_q;
        end
    end

    // estimate, one core cycle before the d4 edge
    reg sum_valid;

    wire launch = sum_valid & phase_2;

    always @(posedge clk) begin
        if (!rst_n || restart)
            sum_valid <= 1'b0;
        else
            sum_valid <= accumulate_done | (sum_valid & ~launch);
    end

    // rounding and saturation
    wire [HIGH_WIDTH-1:0] estimate_i;
    wire [HIGH_WIDTH-1:0] estimate_q;

    sic_block_select #(.WIDTH(ACC_WIDTH), .LOW(15), .LOW_BLOCK(15), .BLOCK(BLOCK), .BLOCKS(BLOCKS)) u_select_i (
        .carry_0 (sum_carry_0_i),
        .carry_1 (sum_carry_1_i),
        .high_0  (sum_high_0_i),
        .high_1  (sum_high_1_i),
        .high    (estimate_i)
    );

    sic_block_select #(.WIDTH(ACC_WIDTH), .LOW(15), .LOW_BLOCK(15), .BLOCK(BLOCK), .BLOCKS(BLOCKS)) u_select_q (
        .carry_0 (sum_carry_0_q),
        .carry_1 (sum_carry_1_q),
        .high_0  (sum_high_0_q),
        .high_1  (sum_high_1_q),
        .high    (estimate_q)
    );

    reg [15:0] done_count;

    always @(posedge clk) begin
        if (!rst_n || restart) begin
            est_valid  <= 1'b0;
            done_count <= 16'd0;
        end else begin
            est_valid  <= launch;
            done_count <= done_count + {15'd0, launch};
        end
    end

    // estimate fields
    wire est_clk;

    sic_clock_gate u_est_gate (
        .clk         (clk),
        .enable      (launch | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (est_clk)
    );

    always @(posedge est_clk) begin
        if (!rst_n) begin
            est_index <= 16'd0;
            est_data  <= 32'd0;
        end else begin
            est_index <= done_count;
            est_data  <= {round_saturate(estimate_i), round_saturate(estimate_q)};
        end
    end

    // regressor snapshot
    // request and target come from clk_d4 and are registered before the
    // compare; the line is copied in the cycle after the shift
    reg        snap_request_1;
    reg [15:0] snap_target_1;
    reg        snap_match;
    reg        snap_take;
    reg        snap_capture;

    always @(posedge clk) begin
        if (!rst_n) begin
            snap_request_1 <= 1'b0;
            snap_target_1  <= 16'd0;
            snap_match     <= 1'b0;
            snap_take      <= 1'b0;
            snap_capture   <= 1'b0;
            snap_valid     <= 1'b0;
        end else begin
            snap_request_1 <= snap_request;
            snap_target_1  <= snap_target;
            snap_match     <= snap_request_1 & ~snap_valid & (start_count == snap_target_1);
            snap_take      <= start & snap_match;
            snap_capture   <= snap_take & ~restart;
            snap_valid     <= snap_request_1 & (snap_valid | snap_capture);
        end
    end

    // snapshot fields
    wire snap_clk;

    sic_clock_gate u_snap_gate (
        .clk         (clk),
        .enable      (snap_capture | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (snap_clk)
    );

    always @(posedge snap_clk) begin
        if (!rst_n) begin
            snap_index <= 16'd0;
            snap_data  <= {(TAPS * 32){1'b0}};
        end else begin
            snap_index <= start_index;
            snap_data  <= line;
        end
    end

endmodule
