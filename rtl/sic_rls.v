module sic_rls #(
    parameter TAPS = 12
) (
    input                     clk,
    input                     rst_n,
    input                     restart,
    input                     scan_en,

    input                     swap_event,
    input      [15:0]         swap_index,
    input      [11:0]         swap_window,

    output reg                snap_request,
    output reg [15:0]         snap_target,
    input                     snap_valid,
    input      [15:0]         snap_index,
    input      [TAPS*32-1:0]  snap_data,

    input                     resid_valid,
    input      [15:0]         resid_index,
    input      [31:0]         resid_data,

    output                    delta_valid,
    output reg [15:0]         delta_index,
    output     [TAPS*32-1:0]  delta_set,
    input                     delta_taken,

    input                     cfg_select,
    input                     cfg_write,
    input      [12:0]         cfg_address,
    input      [31:0]         cfg_write_data,
    output reg [31:0]         cfg_read_data,
    output reg                cfg_done,
    output reg                cfg_error
);

    localparam SET_BITS = TAPS * 32;
    localparam GROUPS   = TAPS / 4;
    localparam LAST_TAP = TAPS - 1;
    localparam SPAN     = (TAPS <= 8) ? 96 : (TAPS <= 12) ? 160 : 256;

    // a change must be ready this many cycles after its snapshot is seen,
    // so that it reaches the blender before estimate n + SPAN can start
    localparam DEADLINE = SPAN - 8;

    // crossings from clk_core
    reg        restart_seen;
    reg        snap_seen;
    reg [15:0] snap_seen_index;

    always @(posedge clk) begin
        if (!rst_n) begin
            restart_seen    <= 1'b0;
            snap_seen       <= 1'b0;
            snap_seen_index <= 16'd0;
        end else begin
            restart_seen    <= restart;
            snap_seen       <= snap_valid;
            snap_seen_index <= snap_index;
        end
    end

    // configuration decode, the upper bits having selected the unit
    /* verilator lint_off UNUSEDSIGNAL */
    wire [12:0] address_unused = cfg_address;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [9:0] word     = cfg_address[9:0];
    wire [3:0] p_row    = word[8:5];
    wire [3:0] p_column = word[4:1];
    wire       p_mapped = word[9] & ({1'b0, p_row} < TAPS[4:0]) & ({1'b0, p_column} < TAPS[4:0]);

    wire sel_control = (word == 10'd0);
    wire sel_p_init  = (word == 10'd1);
    wire sel_status  = (word == 10'd2);
    wire sel_updates = (word == 10'd3);
    wire sel_dropped = (word == 10'd4);
    wire sel_longest = (word == 10'd5);

    wire sel_writable = sel_control | sel_p_init | sel_updates | sel_dropped;
    wire sel_readable = sel_writable | sel_status | sel_longest | p_mapped;
    wire access_error = cfg_write ? !sel_writable : !sel_readable;

    wire access = cfg_select & !cfg_done;

    // engine state used by the configuration side
    wire sequencer_idle;
    wire init_write;
    reg  init_request;
    reg  p_read_wait;
    reg  p_read_ready;

    wire init_busy   = init_request | init_write;
    wire p_read      = access & !cfg_write & !access_error & word[9];
    wire hold_write  = access & cfg_write & sel_p_init & init_busy;
    wire simple_done = access & !p_read & !hold_write;
    wire p_read_go   = p_read & !p_read_wait & !p_read_ready & sequencer_idle & !init_request;
    wire reg_write   = simple_done & cfg_write & !access_error;

    // configuration registers
    reg        update_enable;
    reg [3:0]  forget_shift;
    reg [31:0] p_init;

    wire [3:0] shift_written = (cfg_write_data[7:4] < 4'd3) ? 4'd3 : (cfg_write_data[7:4] > 4'd10) ? 4'd10 : cfg_write_data[7:4];

    always @(posedge clk) begin
        if (!rst_n) begin
            update_enable <= 1'b1;
            forget_shift  <= 4'd6;
            p_init        <= 32'h10000000;
        end else if (reg_write) begin
            if (sel_control) begin
                update_enable <= cfg_write_data[0];
                forget_shift  <= shift_written;
            end
            if (sel_p_init)
                p_init <= cfg_write_data;
        end
    end

    // window and snapshot request
    reg        window_open;
    reg [15:0] window_next;
    reg [12:0] window_room;
    reg        last_valid;
    reg [15:0] last_start;
    reg        request_loaded;
    reg        request_stale;
    reg        request_swapped;
    reg [8:0]  request_age;
    reg        request_has_resid;
    reg [31:0] request_resid;

    wire [15:0] skip_lead   = window_next - last_start;
    wire        snap_match  = snap_request & snap_seen & (snap_seen_index == snap_target);
    wire        loaded_now  = request_loaded | snap_match;
    wire        resid_request   = resid_valid & snap_request & !request_has_resid & (resid_index == snap_target);

    // a swap ends the window. A request for an estimate before the swap has
    // already been served by the kernel and is kept, and so is one kept
    // across a restart, whose number is no longer comparable
    wire swap_cancel    = swap_event & snap_request & !request_stale & (((snap_target - swap_index) & 16'h8000) == 16'd0);

    // a swap at an estimate in (n_u, n_u + SPAN] after the snapshot's
    // estimate n_u drops the change of that update, at whatever stage the
    // request is: before the snapshot is seen, loaded, waiting for a P
    // initialisation or starting in the same cycle
    wire [15:0] request_lead = swap_index - snap_target;
    wire        request_hit  = swap_event & snap_request & (request_lead != 16'd0) & (request_lead <= SPAN);
    wire restart_cancel = restart_seen & snap_request & !loaded_now;
    wire enable_cancel  = !update_enable & snap_request;

    wire window_step = window_open & !window_room[12] & !snap_request & update_enable & !swap_event & !restart_seen;
    wire skip     = last_valid & (skip_lead < SPAN);
    wire raise    = window_step & !skip;

    wire start_ok = sequencer_idle & !init_request & !p_read_go & !p_read_wait & !p_read_ready;
    wire capture  = loaded_now & start_ok & update_enable & !restart_seen & !swap_cancel;

    always @(posedge clk) begin
        if (!rst_n) begin
            window_open      <= 1'b0;
            window_next      <= 16'd0;
            window_room      <= 13'd0;
            last_valid    <= 1'b0;
            last_start    <= 16'd0;
            snap_request  <= 1'b0;
            snap_target   <= 16'd0;
            request_loaded    <= 1'b0;
            request_stale     <= 1'b0;
            request_swapped   <= 1'b0;
            request_age       <= 9'd0;
            request_has_resid <= 1'b0;
            request_resid     <= 32'd0;
        end else begin
            if (restart_seen || !update_enable) begin
                window_open <= 1'b0;
            end else if (swap_event) begin
                window_open <= 1'b1;
                window_next <= swap_index + 16'd16;
                window_room <= {1'b0, swap_window} - (13'd16 + SPAN);
            end else if (window_step) begin
                window_next <= window_next + SPAN;
                window_room <= window_room - SPAN;
            end

            // a snapshot kept across a restart belongs to the old numbering
            if (restart_seen) begin
                last_valid <= 1'b0;
            end else if (capture) begin
                last_valid <= !request_stale;
                last_start <= snap_target;
            end

            if (swap_cancel || restart_cancel || enable_cancel || capture) begin
                snap_request <= 1'b0;
                request_loaded   <= 1'b0;
                request_stale    <= 1'b0;
                request_swapped  <= 1'b0;
            end else if (raise) begin
                snap_request <= 1'b1;
                snap_target  <= window_next;
                request_stale    <= 1'b0;
                request_swapped  <= 1'b0;
            end else if (snap_request) begin
                if (snap_match)
                    request_loaded <= 1'b1;
                if (restart_seen)
                    request_stale <= 1'b1;
                if (request_hit)
                    request_swapped <= 1'b1;
            end

            if (!loaded_now)
                request_age <= 9'd0;
            else if (request_age < DEADLINE)
                request_age <= request_age + 9'd1;

            if (!snap_request) begin
                request_has_resid <= 1'b0;
            end else if (resid_request) begin
                request_has_resid <= 1'b1;
                request_resid     <= resid_data;
            end
        end
    end

    // D = round(P_INIT, L), the diagonal leak, fixed for the update
    /* verilator lint_off UNUSEDSIGNAL */
    wire [32:0] leak_half  = $signed({p_init[31], p_init}) >>> (forget_shift - 4'd1);
    wire [32:0] leak_round = leak_half + 33'd1;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [31:0] leak_value = leak_round[32:1];

    // update in flight
    reg        update_valid;
    reg [15:0] update_index;
    reg [8:0]  update_age;
    reg        update_has_resid;
    reg [31:0] update_resid;
    reg        update_drop;
    reg [2:0]  update_lambda;
    reg [31:0] update_leak;

    wire [15:0] update_lead  = swap_index - update_index;
    wire        swap_hit  = swap_event & update_valid & (update_lead != 16'd0) & (update_lead <= SPAN);
    wire        late      = (update_age >= DEADLINE);
    wire        resid_update = resid_valid & update_valid & !update_has_resid & (resid_index == update_index);

    wire       update_finish;
    wire [8:0] update_cycles;
    wire       did_change;
    reg        delta_pending;

    // a residual that is not in by the end of the P pass is taken as lost
    wire deliver   = did_change & !update_drop & !late & !swap_hit & !restart_seen;
    wire change_go = update_has_resid & !delta_pending & !update_drop & !late;

    always @(posedge clk) begin
        if (!rst_n) begin
            update_valid     <= 1'b0;
            update_index     <= 16'd0;
            update_age       <= 9'd0;
            update_has_resid <= 1'b0;
            update_resid     <= 32'd0;
            update_drop      <= 1'b0;
            update_lambda    <= 3'd0;
            update_leak      <= 32'd0;
        end else if (capture) begin
            update_valid     <= 1'b1;
            update_index     <= snap_target;
            update_age       <= request_age + 9'd1;
            update_has_resid <= request_has_resid | resid_request;
            update_resid     <= request_has_resid ? request_resid : resid_data;
            update_drop      <= request_stale | request_swapped | request_hit;
            update_lambda    <= forget_shift[2:0] - 3'd3;
            update_leak      <= leak_value;
        end else begin
            if (update_finish)
                update_valid <= 1'b0;
            if (update_valid && !late)
                update_age <= update_age + 9'd1;
            if (resid_update) begin
                update_has_resid <= 1'b1;
                update_resid     <= resid_data;
            end
            if (swap_hit || restart_seen)
                update_drop <= 1'b1;
        end
    end

    // coefficient change handshake
    wire [15:0] delta_lead = delta_index - swap_index;
    wire        delta_hit  = swap_event & delta_pending & (delta_lead < SPAN);
    wire        delta_lost = delta_hit | (restart_seen & delta_pending);

    // withdrawn in the cycle of the swap, since the blender may start
    // estimate n + SPAN at the very next edge
    assign delta_valid = delta_pending & !delta_hit;

    always @(posedge clk) begin
        if (!rst_n) begin
            delta_pending <= 1'b0;
            delta_index   <= 16'd0;
        end else if (update_finish && deliver) begin
            delta_pending <= 1'b1;
            delta_index   <= update_index + SPAN;
        end else if (delta_lost || delta_taken) begin
            delta_pending <= 1'b0;
        end
    end

    // counters
    reg [15:0] update_count;
    reg [15:0] drop_count;
    reg [8:0]  longest;

    wire [1:0]  drops     = {1'b0, update_finish & !deliver} + {1'b0, delta_lost};
    wire [16:0] drop_sum  = {1'b0, drop_count} + {15'd0, drops};

    always @(posedge clk) begin
        if (!rst_n) begin
            update_count <= 16'd0;
            drop_count   <= 16'd0;
            longest      <= 9'd0;
        end else begin
            if (reg_write && sel_updates)
                update_count <= 16'd0;
            else if (update_finish && update_count != 16'hFFFF)
                update_count <= update_count + 16'd1;

            if (reg_write && sel_dropped)
                drop_count <= 16'd0;
            else if (drop_sum[16])
                drop_count <= 16'hFFFF;
            else
                drop_count <= drop_sum[15:0];

            if (update_finish && update_cycles > longest)
                longest <= update_cycles;
        end
    end

    // sequencer and operation tags
    wire       op_product;
    wire       op_denominator;
    wire       op_gain;
    wire       op_update;
    wire       op_change;
    wire [3:0] op_row;
    wire [1:0] op_group;
    wire [5:0] op_address;
    wire       op_last;

    sic_rls_sequencer #(.TAPS(TAPS)) u_sequencer (
        .clk            (clk),
        .rst_n          (rst_n),
        .start          (capture),
        .init_request   (init_request),
        .change_go      (change_go),
        .idle           (sequencer_idle),
        .finish         (update_finish),
        .elapsed        (update_cycles),
        .did_change     (did_change),
        .init_write     (init_write),
        .op_product     (op_product),
        .op_denominator (op_denominator),
        .op_gain        (op_gain),
        .op_update      (op_update),
        .op_change      (op_change),
        .op_row         (op_row),
        .op_group       (op_group),
        .op_address     (op_address),
        .op_last        (op_last)
    );

    always @(posedge clk) begin
        if (!rst_n)
            init_request <= 1'b1;
        else if (reg_write && sel_control && cfg_write_data[8])
            init_request <= 1'b1;
        else if (sequencer_idle)
            init_request <= 1'b0;
    end

    // operand stage 1, multiply stage 2 and result stage 3. The operand
    // selects are decoded a stage early because each drives a few hundred
    // mux inputs
    wire [3:0] group_hot = 4'd1 << op_group;

    reg       stage1_product;
    reg       stage1_denominator;
    reg       stage1_gain;
    reg       stage1_update;
    reg       stage1_change;
    reg [3:0] stage1_row;
    reg [1:0] stage1_group;
    reg [5:0] stage1_address;
    reg       stage1_last;
    reg [3:0] stage1_pick_store;
    reg [3:0] stage1_pick_regressor;
    reg [3:0] stage1_pick_scaled;
    reg       stage2_product;
    reg       stage2_denominator;
    reg       stage2_gain;
    reg       stage2_update;
    reg       stage2_change;
    reg [3:0] stage2_row;
    reg [1:0] stage2_group;
    reg [5:0] stage2_address;
    reg       stage2_last;
    reg       stage3_product;
    reg       stage3_denominator;
    reg       stage3_gain;
    reg       stage3_update;
    reg       stage3_change;
    reg [3:0] stage3_row;
    reg [1:0] stage3_group;
    reg [5:0] stage3_address;
    reg       stage3_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage1_product     <= 1'b0;
            stage1_denominator <= 1'b0;
            stage1_gain        <= 1'b0;
            stage1_update      <= 1'b0;
            stage1_change      <= 1'b0;
            stage1_row         <= 4'd0;
            stage1_group       <= 2'd0;
            stage1_address     <= 6'd0;
            stage1_last        <= 1'b0;
            stage1_pick_store     <= 4'd0;
            stage1_pick_regressor <= 4'd0;
            stage1_pick_scaled    <= 4'd0;
            stage2_product     <= 1'b0;
            stage2_denominator <= 1'b0;
            stage2_gain        <= 1'b0;
            stage2_update      <= 1'b0;
            stage2_change      <= 1'b0;
            stage2_row         <= 4'd0;
            stage2_group       <= 2'd0;
            stage2_address     <= 6'd0;
            stage2_last        <= 1'b0;
            stage3_product     <= 1'b0;
            stage3_denominator <= 1'b0;
            stage3_gain        <= 1'b0;
            stage3_update      <= 1'b0;
            stage3_change      <= 1'b0;
            stage3_row         <= 4'd0;
            stage3_group       <= 2'd0;
            stage3_address     <= 6'd0;
            stage3_last        <= 1'b0;
        end else begin
            stage1_product     <= op_product;
            stage1_denominator <= op_denominator;
            stage1_gain        <= op_gain;
            stage1_update      <= op_update;
            stage1_change      <= op_change;
            stage1_row         <= op_row;
            stage1_group       <= op_group;
            stage1_address     <= op_address;
            stage1_last        <= op_last;
            stage1_pick_store     <= group_hot & {4{op_denominator | op_gain | op_change}};
            stage1_pick_regressor <= group_hot & {4{op_product | op_denominator}};
            stage1_pick_scaled    <= group_hot & {4{op_update}};
            stage2_product     <= stage1_product;
            stage2_denominator <= stage1_denominator;
            stage2_gain        <= stage1_gain;
            stage2_update      <= stage1_update;
            stage2_change      <= stage1_change;
            stage2_row         <= stage1_row;
            stage2_group       <= stage1_group;
            stage2_address     <= stage1_address;
            stage2_last        <= stage1_last;
            stage3_product     <= stage2_product;
            stage3_denominator <= stage2_denominator;
            stage3_gain        <= stage2_gain;
            stage3_update      <= stage2_update;
            stage3_change      <= stage2_change;
            stage3_row         <= stage2_row;
            stage3_group       <= stage2_group;
            stage3_address     <= stage2_address;
            stage3_last        <= stage2_last;
        end
    end

    // regressor copy, loaded with no logic ahead of it except the reset
    wire clk_regressor;

    sic_clock_gate u_gate_regressor (.clk(clk), .enable(capture | !rst_n), .test_enable(scan_en), .gated_clk(clk_regressor));

    reg [SET_BITS-1:0] regressor;

    always @(posedge clk_regressor) begin
        if (!rst_n)
            regressor <= {SET_BITS{1'b0}};
        else
            regressor <= snap_data;
    end

    // g, later overwritten by k, and v, one gated register per tap
    wire [64*TAPS-1:0] store_flat;
    wire [36*TAPS-1:0] scaled_flat;
    wire [63:0]        row_value;
    wire [255:0]       k_lanes;
    wire [63:0]        g_value;
    reg                v_active;
    reg  [3:0]         v_index;
    wire [35:0]        v_value;

    genvar t;

    generate
        for (t = 0; t < TAPS; t = t + 1) begin : g_tap
            wire clk_store;
            wire clk_scaled;
            localparam TAP   = t;
            localparam GROUP = t / 4;

            wire store_load  = (stage3_product & stage3_last & (stage3_row == TAP[3:0])) | (stage3_gain & (stage3_group == GROUP[1:0]));
            wire scaled_load = v_active & (v_index == TAP[3:0]);

            sic_clock_gate u_gate_store  (.clk(clk), .enable(store_load | !rst_n),  .test_enable(scan_en), .gated_clk(clk_store));
            sic_clock_gate u_gate_scaled (.clk(clk), .enable(scaled_load | !rst_n), .test_enable(scan_en), .gated_clk(clk_scaled));

            reg [63:0] store;
            reg [35:0] scaled;

            always @(posedge clk_store) begin
                if (!rst_n)
                    store <= 64'd0;
                else
                    store <= stage3_gain ? k_lanes[64*(t%4) +: 64] : g_value;
            end

            always @(posedge clk_scaled) begin
                if (!rst_n)
                    scaled <= 36'd0;
                else
                    scaled <= v_value;
            end

            assign store_flat[64*t +: 64]  = store;
            assign scaled_flat[36*t +: 36] = scaled;
        end
    endgenerate

    // one row of the store, for the update phase and the v conversion
    wire [3:0] row_pick = v_active ? v_index : stage1_row;

    reg [63:0] row_mux;

    integer r;

    always @(*) begin
        row_mux = 64'd0;
        for (r = 0; r < TAPS; r = r + 1) begin
            if (row_pick == r[3:0])
                row_mux = store_flat[64*r +: 64];
        end
    end

    assign row_value = row_mux;

    // lane m serves taps and columns 4c + m and memory m
    wire [255:0] p_read_data;
    wire [255:0] write_lanes;
    wire [407:0] acc_lanes;
    wire [127:0] d_lanes;
    wire [4:0]   divide_shift;
    wire [16:0]  reciprocal;
    reg  [3:0]   z_shift;

    wire        operand_load = stage1_product | stage1_denominator | stage1_gain | stage1_update | stage1_change;
    wire        accumulate   = stage2_product | stage2_denominator | stage2_gain | stage2_update | stage2_change;
    wire        first_next   = !(stage1_product | stage1_denominator) | (stage1_group == 2'd0);
    wire        conj_a       = stage1_change;
    wire        conj_b       = stage1_denominator | stage1_update;
    wire [4:0]  amount_next  = stage2_gain ? 5'd22 - divide_shift : stage2_update ? {1'b0, z_shift} : 5'd14;
    wire [35:0] resid_wide   = {{2{update_resid[31]}}, update_resid[31:16], {2{update_resid[15]}}, update_resid[15:0]};

    genvar m;

    generate
        for (m = 0; m < 4; m = m + 1) begin : g_lane
            localparam [1:0] LANE = m;

            reg [63:0] store_pick;
            reg [31:0] regressor_pick;
            reg [35:0] scaled_pick;

            integer c;

            always @(*) begin
                store_pick     = 64'd0;
                regressor_pick = 32'd0;
                scaled_pick    = 36'd0;
                for (c = 0; c < GROUPS; c = c + 1) begin
                    store_pick     = store_pick | ({64{stage1_pick_store[c]}} & store_flat[64*(4*c+m) +: 64]);
                    regressor_pick = regressor_pick | ({32{stage1_pick_regressor[c]}} & regressor[32*(4*c+m) +: 32]);
                    scaled_pick    = scaled_pick | ({36{stage1_pick_scaled[c]}} & scaled_flat[36*(4*c+m) +: 36]);
                end
            end

            wire [35:0] regressor_wide = {{2{regressor_pick[31]}}, regressor_pick[31:16], {2{regressor_pick[15]}}, regressor_pick[15:0]};

            wire [63:0] a_next = ({64{stage1_product}} & p_read_data[64*m +: 64]) | ({64{stage1_update}} & row_value) | store_pick;
            wire [35:0] b_next = regressor_wide | scaled_pick | ({36{stage1_gain}} & {1'b0, reciprocal, 18'd0}) | ({36{stage1_change}} & resid_wide);

            sic_rls_lane u_lane (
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
                .amount_next  (amount_next),
                .p_capture    (stage3_update),
                .p_read       (p_read_data[64*m +: 64]),
                .diagonal     (stage3_row == {stage3_group, LANE}),
                .lambda_code  (update_lambda),
                .leak         (update_leak),
                .acc_re       (acc_lanes[102*m +: 51]),
                .acc_im       (acc_lanes[102*m+51 +: 51]),
                .k_value      (k_lanes[64*m +: 64]),
                .d_value      (d_lanes[32*m +: 32]),
                .write_data   (write_lanes[64*m +: 64])
            );
        end
    endgenerate

    // row sums of g and of the denominator
    function [52:0] widen;
        input [50:0] x;
        begin
            widen = {{2{x[50]}}, x};
        end
    endfunction

    function [31:0] clamp32;
        input [37:0] x;
        begin
            if (x[37] && !(&x[36:31]))
                clamp32 = 32'h80000000;
            else if (!x[37] && (|x[36:31]))
                clamp32 = 32'h7FFFFFFF;
            else
                clamp32 = x[31:0];
        end
    endfunction

    // lambda in Q.24 is 2^24 - 2^(24-L), added before the rounding shift
    wire [52:0] lambda_term = (53'd1 << 39) - (53'd1 << (6'd36 - {3'b000, update_lambda}));
    wire [52:0] half_lsb    = 53'd1 << 14;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [52:0] sum_re = widen(acc_lanes[0 +: 51]) + widen(acc_lanes[102 +: 51]) + widen(acc_lanes[204 +: 51]) + widen(acc_lanes[306 +: 51])
                       + half_lsb + (stage3_denominator ? lambda_term : 53'd0);
    wire [52:0] sum_im = widen(acc_lanes[51 +: 51]) + widen(acc_lanes[153 +: 51]) + widen(acc_lanes[255 +: 51]) + widen(acc_lanes[357 +: 51])
                       + half_lsb;
    /* verilator lint_on UNUSEDSIGNAL */

    assign g_value = {clamp32(sum_re[52:15]), clamp32(sum_im[52:15])};

    // den stays below 2^37 by construction, so only the lower clamp is built
    wire [36:0] den_value = (sum_re[52] || sum_re[51:15] < 37'd1048576) ? 37'd1048576 : sum_re[51:15];

    reg [36:0] den;
    reg        den_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            den       <= 37'd0;
            den_ready <= 1'b0;
        end else begin
            den_ready <= stage3_denominator & stage3_last;
            if (stage3_denominator && stage3_last)
                den <= den_value;
        end
    end

    sic_rls_divider u_divider (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (den_ready),
        .den        (den),
        .shift      (divide_shift),
        .reciprocal (reciprocal)
    );

    // bit b of the headroom mask is set when some component of g changes
    // sign between bits b + 18 and b + 17, and z counts clear bits from the top
    reg [13:0] headroom_mask;
    reg [3:0]  z_next;

    integer b;

    always @(*) begin
        z_next = 4'd14;
        for (b = 0; b < 14; b = b + 1) begin
            if (headroom_mask[b])
                z_next = 4'd13 - b[3:0];
        end
    end

    wire [13:0] g_changes = (g_value[63:50] ^ g_value[62:49]) | (g_value[31:18] ^ g_value[30:17]);

    always @(posedge clk) begin
        if (!rst_n) begin
            headroom_mask <= 14'd0;
            z_shift       <= 4'd0;
            v_active      <= 1'b0;
            v_index       <= 4'd0;
        end else begin
            if (capture)
                headroom_mask <= 14'd0;
            else if (stage3_product && stage3_last)
                headroom_mask <= headroom_mask | g_changes;

            if (den_ready) begin
                z_shift  <= z_next;
                v_active <= 1'b1;
                v_index  <= 4'd0;
            end else if (v_active) begin
                v_active <= (v_index != LAST_TAP[3:0]);
                v_index  <= v_index + 4'd1;
            end
        end
    end

    // v = sat(round(g << z, 14), 18)
    /* verilator lint_off UNUSEDSIGNAL */
    function [17:0] scale;
        input [31:0] x;
        input [3:0]  z;
        reg   [45:0] wide;
        reg   [33:0] bumped;
        begin
            wide   = {{14{x[31]}}, x} << z;
            bumped = {wide[45], wide[45:13]} + 34'd1;
            if (bumped[33] && !(&bumped[32:18]))
                scale = 18'h20000;
            else if (!bumped[33] && (|bumped[32:18]))
                scale = 18'h1FFFF;
            else
                scale = bumped[18:1];
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    assign v_value = {scale(row_value[63:32], z_shift), scale(row_value[31:0], z_shift)};

    // change set, one gated register per group of four taps
    generate
        for (t = 0; t < GROUPS; t = t + 1) begin : g_change
            wire clk_change;

            sic_clock_gate u_gate_change (.clk(clk), .enable((stage3_change & (stage3_group == t)) | !rst_n), .test_enable(scan_en), .gated_clk(clk_change));

            reg [127:0] change;

            always @(posedge clk_change) begin
                if (!rst_n)
                    change <= 128'd0;
                else
                    change <= d_lanes;
            end

            assign delta_set[128*t +: 128] = change;
        end
    endgenerate

    // P memories. The product phase reads at issue and the update phase two
    // cycles later, so that P arrives with its correction
    reg       update_write;
    reg [5:0] update_address;

    always @(posedge clk) begin
        if (!rst_n) begin
            update_write   <= 1'b0;
            update_address <= 6'd0;
        end else begin
            update_write   <= stage3_update;
            update_address <= stage3_address;
        end
    end

    wire [5:0] p_address     = {2'b00, p_row} * GROUPS[5:0] + {4'd0, p_column[3:2]};
    wire       read_enable   = op_product | stage2_update | p_read_wait;
    wire [5:0] read_address  = op_product ? op_address : stage2_update ? stage2_address : p_address;
    wire       write_enable  = update_write | init_write;
    wire [5:0] write_address = init_write ? op_address : update_address;

    wire [255:0] write_data;

    generate
        for (m = 0; m < 4; m = m + 1) begin : g_write
            localparam [1:0] LANE = m;

            wire diagonal = (op_row == {op_group, LANE});

            assign write_data[64*m +: 64] = init_write ? {diagonal ? p_init : 32'd0, 32'd0} : write_lanes[64*m +: 64];
        end
    endgenerate

    sic_sram_64x64 u_p0 (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (p_read_data[63:0]),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data[63:0])
    );

    sic_sram_64x64 u_p1 (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (p_read_data[127:64]),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data[127:64])
    );

    sic_sram_64x64 u_p2 (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (p_read_data[191:128]),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data[191:128])
    );

    sic_sram_64x64 u_p3 (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (p_read_data[255:192]),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data[255:192])
    );

    // configuration access, where a P read waits for an idle engine
    wire [63:0] p_word = p_read_data[64*p_column[1:0] +: 64];

    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        if (sel_control)
            read_value = {24'd0, forget_shift, 3'd0, update_enable};
        if (sel_p_init)
            read_value = p_init;
        if (sel_status)
            read_value = {30'd0, init_busy, update_valid};
        if (sel_updates)
            read_value = {16'd0, update_count};
        if (sel_dropped)
            read_value = {16'd0, drop_count};
        if (sel_longest)
            read_value = {23'd0, longest};
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            p_read_wait   <= 1'b0;
            p_read_ready  <= 1'b0;
            cfg_done      <= 1'b0;
            cfg_error     <= 1'b0;
            cfg_read_data <= 32'd0;
        end else begin
            p_read_wait  <= p_read_go;
            p_read_ready <= p_read_wait;
            cfg_done     <= p_read_ready | simple_done;
            cfg_error    <= simple_done & access_error;
            if (p_read_ready)
                cfg_read_data <= word[0] ? p_word[31:0] : p_word[63:32];
            else if (simple_done)
                cfg_read_data <= (cfg_write || access_error) ? 32'd0 : read_value;
            else
                cfg_read_data <= 32'd0;
        end
    end

endmodule
