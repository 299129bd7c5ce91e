module sic_classify (
    input             clk,
    input             rst_n,
    input             restart,
    input             scan_en,
    input             start_valid,
    input      [15:0] start_power_0,
    input      [15:0] start_power_1,
    input             swap_event,
    input             select_request,
    input      [3:0]  select_amp_state,
    output reg        select_valid,
    output reg [5:0]  select_set_a,
    output reg [5:0]  select_set_b,
    output reg [8:0]  select_weight,
    input             cfg_select,
    input             cfg_write,
    // verilator lint_off UNUSEDSIGNAL
    input      [12:0] cfg_address,
    input      [31:0] cfg_write_data,
    // verilator lint_on UNUSEDSIGNAL
    output reg [31:0] cfg_read_data,
    output reg        cfg_done,
    output reg        cfg_error
);

    localparam [15:0] COUNT_FULL = 16'hFFFF;

    // capture from the kernel
    // start_power_* come from clk_core with one core cycle to spare, so they
    // are registered before any logic; restart is delayed with them
    reg        pair_valid;
    reg [15:0] pair_power_0;
    reg [15:0] pair_power_1;
    reg        restart_seen;

    // the blender registers swap_event at the edge that samples the start of
    // estimate S, so it already lines up with the registered pair
    wire symbol_end = swap_event;

    always @(posedge clk) begin
        if (!rst_n) begin
            pair_valid   <= 1'b0;
            pair_power_0 <= 16'd0;
            pair_power_1 <= 16'd0;
            restart_seen <= 1'b0;
        end else begin
            pair_valid   <= start_valid;
            pair_power_0 <= start_power_0;
            pair_power_1 <= start_power_1;
            restart_seen <= restart;
        end
    end

    // live statistics of the current symbol
    reg [31:0]  live_sum;
    reg [15:0]  live_count;
    reg [15:0]  live_peak;
    reg [255:0] live_hist;

    // the pair sampled with the swap opens the new symbol
    wire [31:0]  base_sum   = symbol_end ? 32'd0  : live_sum;
    wire [15:0]  base_count = symbol_end ? 16'd0  : live_count;
    wire [15:0]  base_peak  = symbol_end ? 16'd0  : live_peak;
    wire [255:0] base_hist  = symbol_end ? 256'd0 : live_hist;

    // count and sum stop together at 65535 samples, so the mean stays exact
    wire take_0 = pair_valid && (base_count != COUNT_FULL);
    wire take_1 = pair_valid && (base_count < COUNT_FULL - 16'd1);

    wire [15:0] count_next = base_count + {15'd0, take_0} + {15'd0, take_1};
    wire [31:0] sum_next   = base_sum
                           + {16'd0, take_0 ? pair_power_0 : 16'd0}
                           + {16'd0, take_1 ? pair_power_1 : 16'd0};

    wire [15:0] peak_pair = (pair_power_0 > pair_power_1) ? pair_power_0 : pair_power_1;
    wire [15:0] peak_next = (pair_valid && peak_pair > base_peak) ? peak_pair : base_peak;

    // amplitude bins, bin b covers p16 from (b*b*128) up to ((b+1)*(b+1)*128)
    wire [16:0] reach_0;
    wire [16:0] reach_1;
    wire [255:0] hist_next;

    assign reach_0[0]  = 1'b1;
    assign reach_1[0]  = 1'b1;
    assign reach_0[16] = 1'b0;
    assign reach_1[16] = 1'b0;

    genvar bin;
    generate
        for (bin = 1; bin < 16; bin = bin + 1) begin : g_threshold
            assign reach_0[bin] = pair_power_0 >= bin * bin * 128;
            assign reach_1[bin] = pair_power_1 >= bin * bin * 128;
        end

        for (bin = 0; bin < 16; bin = bin + 1) begin : g_bin
            wire        hit_0 = pair_valid && reach_0[bin] && !reach_0[bin + 1];
            wire        hit_1 = pair_valid && reach_1[bin] && !reach_1[bin + 1];
            wire [16:0] total = {1'b0, base_hist[bin * 16 +: 16]} + {16'd0, hit_0} + {16'd0, hit_1};

            assign hist_next[bin * 16 +: 16] = total[16] ? COUNT_FULL : total[15:0];
        end
    endgenerate

    // restart drops the pair sampled with it
    always @(posedge clk) begin
        if (!rst_n || restart_seen) begin
            live_sum   <= 32'd0;
            live_count <= 16'd0;
            live_peak  <= 16'd0;
            live_hist  <= 256'd0;
        end else if (pair_valid || symbol_end) begin
            live_sum   <= sum_next;
            live_count <= count_next;
            live_peak  <= peak_next;
            live_hist  <= hist_next;
        end
    end

    // statistics of the closing symbol
    reg [15:0]  stat_count;
    reg [15:0]  stat_peak;
    reg [255:0] stat_hist;

    always @(posedge clk) begin
        if (!rst_n) begin
            stat_count <= 16'd0;
            stat_peak  <= 16'd0;
            stat_hist  <= 256'd0;
        end else if (symbol_end) begin
            stat_count <= live_count;
            stat_peak  <= live_peak;
            stat_hist  <= live_hist;
        end
    end

    // mean power, one quotient bit per cycle
    // sum < count * 2^16, so the upper half of the sum is the first remainder
    // and 16 steps give the whole quotient
    reg [15:0] divide_remainder;
    reg [15:0] divide_quotient;
    reg [4:0]  divide_steps;
    reg        divide_finish;

    wire [16:0] trial      = {divide_remainder, divide_quotient[15]};
    wire        fits       = (trial >= {1'b0, stat_count});
    wire [15:0] difference = trial[15:0] - stat_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            divide_remainder <= 16'd0;
            divide_quotient  <= 16'd0;
            divide_steps     <= 5'd0;
            divide_finish    <= 1'b0;
        end else if (symbol_end) begin
            divide_remainder <= live_sum[31:16];
            divide_quotient  <= live_sum[15:0];
            divide_steps     <= 5'd16;
            divide_finish    <= 1'b0;
        end else if (divide_steps != 5'd0) begin
            divide_remainder <= fits ? difference : trial[15:0];
            divide_quotient  <= {divide_quotient[14:0], fits};
            divide_steps     <= divide_steps - 5'd1;
            divide_finish    <= (divide_steps == 5'd1);
        end else begin
            divide_finish    <= 1'b0;
        end
    end

    // power class
    reg [15:0] threshold_1;
    reg [15:0] threshold_2;
    reg [15:0] threshold_3;
    reg [15:0] stat_mean;
    reg [1:0]  power_class;
    reg        symbol_latched;

    wire [15:0] mean_value = (stat_count == 16'd0) ? 16'd0 : divide_quotient;
    wire [1:0]  class_next = {1'b0, mean_value >= threshold_1}
                           + {1'b0, mean_value >= threshold_2}
                           + {1'b0, mean_value >= threshold_3};

    always @(posedge clk) begin
        if (!rst_n) begin
            stat_mean      <= 16'd0;
            power_class    <= 2'd0;
            symbol_latched <= 1'b0;
        end else if (divide_finish) begin
            stat_mean      <= mean_value;
            power_class    <= class_next;
            symbol_latched <= 1'b1;
        end
    end

    // selections and register accesses wait for the class of a closing symbol
    wire busy = symbol_end || (divide_steps != 5'd0) || divide_finish;

    // register accesses take two cycles, a claim and then the access itself,
    // so that the table write enables come from registers
    reg cfg_claimed;
    reg table_write;
    reg threshold_write;

    wire [9:0] offset      = cfg_address[9:0];
    wire       at_table    = (offset[9:6] == 4'h1);
    wire       at_hist     = (offset[9:4] == 6'h01);
    wire       at_writable = (offset <= 10'h002) || at_table;
    wire       at_readonly = (offset >= 10'h003 && offset <= 10'h006) || at_hist;
    wire       claim       = cfg_select && !cfg_claimed && !cfg_done && !busy;

    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_claimed     <= 1'b0;
            table_write     <= 1'b0;
            threshold_write <= 1'b0;
        end else begin
            cfg_claimed     <= claim;
            table_write     <= claim && cfg_write && at_table;
            threshold_write <= claim && cfg_write && (offset <= 10'h002);
        end
    end

    // selection table, one read port shared with register reads
    // a selection never answers in the cycle of a register access, so a
    // table write is seen by every selection answered after its cfg_done
    wire [64*21-1:0] table_bits;
    reg        select_pending;
    reg [3:0]  select_state;
    reg [5:0]  read_index;

    wire        answer     = select_pending && !busy && !cfg_claimed;
    wire        request    = select_request && !select_pending && !select_valid;
    wire [20:0] entry_read = table_bits[read_index * 21 +: 21];

    // the read index is registered a cycle ahead to keep the wide read
    // multiplexer off the decision logic
    always @(posedge clk) begin
        if (!rst_n)
            read_index <= 6'd0;
        else if (claim)
            read_index <= offset[5:0];
        else
            read_index <= {divide_finish ? class_next : power_class,
                           request ? select_amp_state : select_state};
    end

    // a request held until select_valid is taken once
    always @(posedge clk) begin
        if (!rst_n) begin
            select_pending <= 1'b0;
            select_state   <= 4'd0;
        end else if (request) begin
            select_pending <= 1'b1;
            select_state   <= select_amp_state;
        end else if (answer) begin
            select_pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            select_valid  <= 1'b0;
            select_set_a  <= 6'd0;
            select_set_b  <= 6'd0;
            select_weight <= 9'd0;
        end else begin
            select_valid <= answer;
            if (answer) begin
                select_set_a  <= entry_read[5:0];
                select_set_b  <= entry_read[11:6];
                select_weight <= entry_read[20:12];
            end
        end
    end

    // register reads
    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        if (at_table) begin
            read_value = {7'd0, entry_read[20:12], 2'd0, entry_read[11:6], 2'd0, entry_read[5:0]};
        end else if (at_hist) begin
            read_value = {16'd0, stat_hist[offset[3:0] * 16 +: 16]};
        end else begin
            case (offset[2:0])
                3'd0: read_value = {16'd0, threshold_1};
                3'd1: read_value = {16'd0, threshold_2};
                3'd2: read_value = {16'd0, threshold_3};
                3'd3: read_value = {27'd0, symbol_latched, 2'd0, power_class};
                3'd4: read_value = {16'd0, stat_mean};
                3'd5: read_value = {16'd0, stat_peak};
                3'd6: read_value = {16'd0, stat_count};
                default: read_value = 32'd0;
            endcase
        end
    end

    wire complete = cfg_claimed && cfg_select;
    wire accepted = at_writable || (at_readonly && !cfg_write);

    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_done      <= 1'b0;
            cfg_error     <= 1'b0;
            cfg_read_data <= 32'd0;
        end else begin
            cfg_done  <= complete;
            cfg_error <= complete && !accepted;
            if (complete)
                cfg_read_data <= read_value;
        end
    end

    // thresholds
    always @(posedge clk) begin
        if (!rst_n) begin
            threshold_1 <= 16'h0400;
            threshold_2 <= 16'h1000;
            threshold_3 <= 16'h4000;
        end else if (threshold_write && cfg_select) begin
            if (offset[1:0] == 2'd0)
                threshold_1 <= cfg_write_data[15:0];
            if (offset[1:0] == 2'd1)
                threshold_2 <= cfg_write_data[15:0];
            if (offset[1:0] == 2'd2)
                threshold_3 <= cfg_write_data[15:0];
        end
    end

    // table entries, weights above 256 are stored as 256
    wire [8:0]  weight_written = cfg_write_data[24] ? 9'd256 : cfg_write_data[24:16];
    wire [20:0] entry_written  = {weight_written, cfg_write_data[13:8], cfg_write_data[5:0]};

    // one clock gate per table row, open during reset
    genvar row;

    generate
        for (row = 0; row < 64; row = row + 1) begin : table_row
            wire       row_clk;
            wire       row_load = !rst_n || (table_write && cfg_select && offset[5:0] == row);
            reg [20:0] entry;

            sic_clock_gate u_gate (
                .clk         (clk),
                .enable      (row_load),
                .test_enable (scan_en),
                .gated_clk   (row_clk)
            );

            always @(posedge row_clk) begin
                if (!rst_n)
                    entry <= 21'd0;
                else
                    entry <= entry_written;
            end

            assign table_bits[row * 21 +: 21] = entry;
        end
    endgenerate

endmodule
