module sic_blend #(
    parameter TAPS = 12
) (
    input                      clk,
    input                      rst_n,
    input                      restart,
    input                      scan_en,
    input                      start_valid,
    input      [15:0]          start_index,
    input                      head_valid,
    input      [15:0]          head_index,
    input      [11:0]          head_window,
    output                     head_claim,
    output                     head_pop,
    output                     select_request,
    input                      select_valid,
    input      [5:0]           select_set_a,
    input      [5:0]           select_set_b,
    input      [8:0]           select_weight,
    output                     blend_read_request,
    output     [5:0]           blend_read_set,
    input                      blend_read_done,
    input      [TAPS*32-1:0]   blend_read_data,
    output reg                 swap_event,
    output reg [15:0]          swap_index,
    output reg [11:0]          swap_window,
    input                      delta_valid,
    input      [15:0]          delta_index,
    input      [TAPS*32-1:0]   delta_set,
    output reg                 delta_taken,
    output     [TAPS*32-1:0]   active_set,
    input                      cfg_select,
    input                      cfg_write,
    /* verilator lint_off UNUSEDSIGNAL */
    input      [12:0]          cfg_address,
    input      [31:0]          cfg_write_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg [31:0]          cfg_read_data,
    output reg                 cfg_done,
    output reg                 cfg_error
);

    localparam       SET_BITS = TAPS * 32;
    localparam       LAST_TAP = TAPS - 1;

    localparam [2:0] IDLE   = 3'd0;
    localparam [2:0] SELECT = 3'd1;
    localparam [2:0] READ_A = 3'd2;
    localparam [2:0] PAUSE  = 3'd3;
    localparam [2:0] READ_B = 3'd4;
    localparam [2:0] MIX    = 3'd5;
    localparam [2:0] READY  = 3'd6;

    localparam [9:0] BLEND_CONTROL = 10'h020;
    localparam [9:0] SWAP_COUNT    = 10'h021;
    localparam [9:0] SWAP_MISSED   = 10'h022;
    localparam [9:0] LAST_SWAP     = 10'h023;

    function [15:0] saturate_sum;
        input [15:0] first;
        input [15:0] second;
        reg   [16:0] sum;
        begin
            sum = {first[15], first} + {second[15], second};
            if (sum[16] != sum[15])
                saturate_sum = sum[16] ? 16'h8000 : 16'h7fff;
            else
                saturate_sum = sum[15:0];
        end
    endfunction

    // with a weight of at most 256 the result lies between a and b, so the
    // sum is taken modulo 2^16
    function [15:0] mix_component;
        input [15:0] a;
        input [15:0] b;
        input [8:0]  weight;
        reg   [16:0] difference;
        reg   [23:0] product;
        /* verilator lint_off UNUSEDSIGNAL */
        reg   [23:0] rounded;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            difference    = {a[15], a} - {b[15], b};
            product       = $signed(difference) * $signed({1'b0, weight});
            rounded       = product + 24'd128;
            mix_component = b + rounded[23:8];
        end
    endfunction

    // crossing registers
    reg        restart_sampled;
    reg        start_sampled;
    reg [15:0] start_number;

    always @(posedge clk) begin
        if (!rst_n) begin
            restart_sampled <= 1'b0;
            start_sampled   <= 1'b0;
            start_number    <= 16'd0;
        end else begin
            restart_sampled <= restart;
            start_sampled   <= start_valid;
            start_number    <= start_index;
        end
    end

    // next estimate to start
    reg [15:0] index_count;

    wire [15:0] current_index = restart_sampled ? 16'd0 :
                                start_sampled   ? start_number + 16'd1 :
                                index_count;

    always @(posedge clk) begin
        if (!rst_n)
            index_count <= 16'd0;
        else
            index_count <= current_index;
    end

    // preparation sequence
    reg [2:0] state;
    reg       cancel_pending;
    reg [5:0] set_a;
    reg [5:0] set_b;
    reg [8:0] weight;
    reg [3:0] mix_count;
    reg       miss_event;

    wire waiting   = (state == SELECT) | (state == READ_A) | (state == READ_B);
    wire response  = ((state == SELECT) & select_valid) |
                     (((state == READ_A) | (state == READ_B)) & blend_read_done);
    wire cancel    = restart_sampled | miss_event | cancel_pending;
    wire capture_a = (state == READ_A) & blend_read_done;
    wire capture_b = (state == READ_B) & blend_read_done;
    wire mixing    = (state == MIX);
    wire mix_last  = (mix_count == LAST_TAP[3:0]);

    assign head_claim         = (state == IDLE) & head_valid;
    assign select_request     = (state == SELECT);
    assign blend_read_request = (state == READ_A) | (state == READ_B);
    assign blend_read_set     = (state == READ_B) ? set_b : set_a;
    assign head_pop           = swap_event | miss_event;

    // a cancelled request still waits for its answer, so that a late answer
    // is never taken for the next boundary
    always @(posedge clk) begin
        if (!rst_n) begin
            state          <= IDLE;
            cancel_pending <= 1'b0;
            set_a          <= 6'd0;
            set_b          <= 6'd0;
            weight         <= 9'd0;
            mix_count      <= 4'd0;
        end else begin
            cancel_pending <= waiting & ~response & cancel;

            case (state)
                IDLE: begin
                    if (head_claim)
                        state <= SELECT;
                end
                SELECT: begin
                    if (select_valid) begin
                        state  <= cancel ? IDLE : READ_A;
                        set_a  <= select_set_a;
                        set_b  <= select_set_b;
                        weight <= select_weight;
                    end
                end
                READ_A: begin
                    if (blend_read_done)
                        state <= cancel ? IDLE : PAUSE;
                end
                // the bank takes a request still high after its done as a new one
                PAUSE: begin
                    state <= cancel ? IDLE : READ_B;
                end
                READ_B: begin
                    if (blend_read_done)
                        state <= cancel ? IDLE : MIX;
                    mix_count <= 4'd0;
                end
                MIX: begin
                    if (cancel)
                        state <= IDLE;
                    else if (mix_last)
                        state <= READY;
                    mix_count <= mix_count + 4'd1;
                end
                READY: begin
                    if (cancel || swap_event)
                        state <= IDLE;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // start decisions
    // start_valid comes from clk_core with one core cycle, so each decision
    // is made a cycle ahead and start_valid meets a single gate on its way
    // to the clock gate enables and the event registers; keep stops
    // synthesis from folding start_valid into these terms
    wire at_boundary = head_valid & (current_index == head_index);

    (* keep *)
    wire swap_armed = (state == READY) & at_boundary;
    (* keep *)
    wire miss_armed = (state != IDLE) & (state != READY) & ~cancel_pending & at_boundary;
    (* keep *)
    wire delta_armed = delta_valid & (current_index == delta_index) & ~restart_sampled;
    (* keep *)
    wire delta_only = delta_armed & ~swap_armed;
    (* keep *)
    wire change_armed = swap_armed | delta_armed;

    // a start sampled together with restart belongs to the old numbering,
    // and the kernel drops it, so nothing is applied at it
    wire start_now = start_valid & ~restart;
    wire swap_now  = start_now & swap_armed;

    always @(posedge clk) begin
        if (!rst_n) begin
            swap_event  <= 1'b0;
            miss_event  <= 1'b0;
            delta_taken <= 1'b0;
            swap_index  <= 16'd0;
            swap_window <= 12'd0;
        end else begin
            swap_event  <= swap_now;
            miss_event  <= start_now & miss_armed;
            delta_taken <= start_now & delta_armed;
            // loaded while armed so that start_valid does not reach these
            // registers; they are read only with swap_event
            if (swap_armed) begin
                swap_index  <= head_index;
                swap_window <= head_window;
            end
        end
    end

    // last swap for LAST_SWAP
    reg [15:0] last_swap;

    always @(posedge clk) begin
        if (!rst_n)
            last_swap <= 16'd0;
        else if (swap_event)
            last_swap <= swap_index;
    end

    // configuration access
    wire [9:0] offset      = cfg_address[9:0];
    wire       access      = cfg_select & ~cfg_done;
    wire       store       = access & cfg_write;
    wire       clear_now   = store & (offset == BLEND_CONTROL) & cfg_write_data[0];

    wire active_load     = ~rst_n | (start_now & change_armed);
    wire correction_load = ~rst_n | clear_now | (start_now & delta_only);
    wire shadow_load     = ~rst_n | capture_a | mixing;
    wire work_load       = ~rst_n | capture_b | mixing;

    // sets, one clock gate per tap
    wire [SET_BITS-1:0] shadow_set;
    wire [SET_BITS-1:0] work_set;
    wire [SET_BITS-1:0] correction_set;
    wire [31:0]         mixed_tap;

    // tap 0 of both sets is mixed and enters at the top as the sets shift
    // down, so after TAPS cycles the shadow set is back in tap order
    assign mixed_tap = {mix_component(shadow_set[31:16], work_set[31:16], weight),
                        mix_component(shadow_set[15:0], work_set[15:0], weight)};

    genvar tap;
    generate
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : g_tap
            wire active_clock;
            wire correction_clock;
            wire shadow_clock;
            wire work_clock;

            reg [31:0] active;
            reg [31:0] correction;
            reg [31:0] shadow;
            reg [31:0] work;

            wire [31:0] delta = delta_set[32*tap +: 32];

            wire [31:0] swapped = {saturate_sum(shadow[31:16], correction[31:16]),
                                   saturate_sum(shadow[15:0], correction[15:0])};
            wire [31:0] stepped = {saturate_sum(active[31:16], delta[31:16]),
                                   saturate_sum(active[15:0], delta[15:0])};
            wire [31:0] refined = {saturate_sum(correction[31:16], delta[31:16]),
                                   saturate_sum(correction[15:0], delta[15:0])};

            wire [31:0] shifted_shadow;
            wire [31:0] shifted_work;

            // the top work tap takes unused read data while shifting, which
            // never reaches tap 0 before the mix ends
            if (tap == TAPS - 1) begin : g_top
                assign shifted_shadow = mixed_tap;
                assign shifted_work   = blend_read_data[32*tap +: 32];
            end else begin : g_inner
                assign shifted_shadow = shadow_set[32*(tap+1) +: 32];
                assign shifted_work   = capture_b ? blend_read_data[32*tap +: 32] : work_set[32*(tap+1) +: 32];
            end

            // active goes straight to the clk_core operand selects, so no logic
            // may follow these registers
            assign active_set[32*tap +: 32]     = active;
            assign correction_set[32*tap +: 32] = correction;
            assign shadow_set[32*tap +: 32]     = shadow;
            assign work_set[32*tap +: 32]       = work;

            sic_clock_gate u_active_gate (
                .clk         (clk),
                .enable      (active_load),
                .test_enable (scan_en),
                .gated_clk   (active_clock)
            );

            sic_clock_gate u_correction_gate (
                .clk         (clk),
                .enable      (correction_load),
                .test_enable (scan_en),
                .gated_clk   (correction_clock)
            );

            sic_clock_gate u_shadow_gate (
                .clk         (clk),
                .enable      (shadow_load),
                .test_enable (scan_en),
                .gated_clk   (shadow_clock)
            );

            sic_clock_gate u_work_gate (
                .clk         (clk),
                .enable      (work_load),
                .test_enable (scan_en),
                .gated_clk   (work_clock)
            );

            always @(posedge active_clock) begin
                if (!rst_n)
                    active <= 32'd0;
                else if (swap_armed)
                    active <= swapped;
                else
                    active <= stepped;
            end

            // a clear wins over a coefficient change at the same edge
            always @(posedge correction_clock) begin
                if (!rst_n || clear_now)
                    correction <= 32'd0;
                else
                    correction <= refined;
            end

            always @(posedge shadow_clock) begin
                if (!rst_n)
                    shadow <= 32'd0;
                else if (capture_a)
                    shadow <= blend_read_data[32*tap +: 32];
                else
                    shadow <= shifted_shadow;
            end

            always @(posedge work_clock) begin
                if (!rst_n)
                    work <= 32'd0;
                else
                    work <= shifted_work;
            end
        end
    endgenerate

    // counters
    // a write clears a counter and wins over an event at the same edge
    reg [15:0] swap_count;
    reg [15:0] missed_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            swap_count   <= 16'd0;
            missed_count <= 16'd0;
        end else begin
            if (store && offset == SWAP_COUNT)
                swap_count <= 16'd0;
            else if (swap_event && swap_count != 16'hffff)
                swap_count <= swap_count + 16'd1;

            if (store && offset == SWAP_MISSED)
                missed_count <= 16'd0;
            else if (miss_event && missed_count != 16'hffff)
                missed_count <= missed_count + 16'd1;
        end
    end

    // register reads
    wire [16*32-1:0] active_words;
    wire [16*32-1:0] correction_words;

    generate
        for (tap = 0; tap < 16; tap = tap + 1) begin : g_word
            if (tap < TAPS) begin : g_used
                assign active_words[32*tap +: 32]     = active_set[32*tap +: 32];
                assign correction_words[32*tap +: 32] = correction_set[32*tap +: 32];
            end else begin : g_unused
                assign active_words[32*tap +: 32]     = 32'd0;
                assign correction_words[32*tap +: 32] = 32'd0;
            end
        end
    endgenerate

    reg [31:0] read_value;
    reg        mapped;
    reg        writable;

    always @(*) begin
        read_value = 32'd0;
        mapped     = 1'b1;
        writable   = 1'b0;
        if (offset[9:4] == 6'd0) begin
            read_value = active_words[32*offset[3:0] +: 32];
        end else if (offset[9:4] == 6'd1) begin
            read_value = correction_words[32*offset[3:0] +: 32];
        end else begin
            case (offset)
                BLEND_CONTROL: writable = 1'b1;
                SWAP_COUNT: begin
                    read_value = {16'd0, swap_count};
                    writable   = 1'b1;
                end
                SWAP_MISSED: begin
                    read_value = {16'd0, missed_count};
                    writable   = 1'b1;
                end
                LAST_SWAP:   read_value = {16'd0, last_swap};
                default:     mapped = 1'b0;
            endcase
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_done      <= 1'b0;
            cfg_error     <= 1'b0;
            cfg_read_data <= 32'd0;
        end else begin
            cfg_done  <= access;
            cfg_error <= access & (~mapped | (cfg_write & ~writable));
            if (access)
                cfg_read_data <= read_value;
        end
    end

endmodule
