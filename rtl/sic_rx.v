module sic_rx (
    input             clk,
    input             rst_n,
    input             restart,
    input      [31:0] rx_data,
    input             rx_valid,
    output reg [31:0] res_data,
    output reg        res_valid,
    input             est_valid,
    input      [15:0] est_index,
    input      [31:0] est_data,
    output reg        resid_valid,
    output reg [15:0] resid_index,
    output     [31:0] resid_data,
    input             cfg_select,
    input             cfg_write,
    /* verilator lint_off UNUSEDSIGNAL */
    input      [12:0] cfg_address,
    input      [31:0] cfg_write_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg [31:0] cfg_read_data,
    output reg        cfg_done,
    output reg        cfg_error
);

    localparam DEPTH = 8;

    localparam [9:0] RX_CONTROL = 10'h000;
    localparam [9:0] RX_MISSED  = 10'h001;
    localparam [9:0] RX_DROPPED = 10'h002;
    localparam [9:0] RX_STALE   = 10'h003;
    localparam [9:0] RX_STATUS  = 10'h004;

    function [15:0] saturate_difference;
        input [15:0] minuend;
        input [15:0] subtrahend;
        reg   [16:0] difference;
        begin
            difference = {minuend[15], minuend} - {subtrahend[15], subtrahend};
            if (difference[16] != difference[15])
                saturate_difference = difference[16] ? 16'h8000 : 16'h7fff;
            else
                saturate_difference = difference[15:0];
        end
    endfunction

    // port and crossing registers
    // restart and the estimates leave clk_core one core cycle before this
    // edge, so they are registered here before any logic uses them
    reg [31:0] rx_sample;
    reg        rx_present;
    reg        est_present;
    reg [15:0] est_number;
    reg [31:0] est_value;
    reg        restart_sampled;

    always @(posedge clk) begin
        if (!rst_n) begin
            rx_sample       <= 32'd0;
            rx_present      <= 1'b0;
            est_present     <= 1'b0;
            est_number      <= 16'd0;
            est_value       <= 32'd0;
            restart_sampled <= 1'b0;
        end else begin
            rx_sample       <= rx_data;
            rx_present      <= rx_valid;
            est_present     <= est_valid;
            est_number      <= est_index;
            est_value       <= est_data;
            restart_sampled <= restart;
        end
    end

    // sample numbering
    // a restart numbers the sample captured at its own edge as 0, since both
    // are handled in the cycle after that edge
    reg        numbering_valid;
    reg [15:0] next_number;

    wire [15:0] sample_number = restart_sampled ? 16'd0 : next_number;
    wire        sample        = rx_present & (numbering_valid | restart_sampled);

    always @(posedge clk) begin
        if (!rst_n) begin
            numbering_valid <= 1'b0;
            next_number     <= 16'd0;
        end else begin
            if (restart_sampled)
                numbering_valid <= 1'b1;
            if (sample)
                next_number <= sample_number + 16'd1;
            else if (restart_sampled)
                next_number <= 16'd0;
        end
    end

    // estimate slots
    reg  [DEPTH-1:0]    slot_valid;
    wire [DEPTH*32-1:0] slot_data;
    wire [DEPTH-1:0]    slot_expire;
    wire [DEPTH-1:0]    slot_match;

    // an estimate that meets a full FIFO is dropped before the sample of
    // the same edge frees a slot, because it counts as written at that edge
    wire             arrival       = est_present & numbering_valid & ~restart_sampled;
    wire             fifo_full     = &slot_valid;
    wire             arrival_kept  = arrival & ~fifo_full;
    wire             arrival_drop  = arrival & fifo_full;
    wire [15:0]      arrival_age   = sample_number - est_number;
    wire             arrival_due   = arrival_kept & sample & ~arrival_age[15];
    wire             arrival_match = arrival_due & (arrival_age == 16'd0);
    wire             arrival_store = arrival_kept & ~arrival_due;
    wire [DEPTH-1:0] slot_free     = ~slot_valid;
    wire [DEPTH-1:0] slot_write    = {DEPTH{arrival_store}} & slot_free & ~(slot_free - 1'b1);

    genvar slot;
    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_slot
            reg  [15:0] index;
            reg  [31:0] data;
            wire [15:0] age = sample_number - index;

            assign slot_data[32*slot +: 32] = data;
            assign slot_expire[slot]        = slot_valid[slot] & ~restart_sampled & sample & ~age[15];
            assign slot_match[slot]         = slot_expire[slot] & (age == 16'd0);

            always @(posedge clk) begin
                if (!rst_n) begin
                    index <= 16'd0;
                    data  <= 32'd0;
                end else if (slot_write[slot]) begin
                    index <= est_number;
                    data  <= est_value;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n || restart_sampled)
            slot_valid <= {DEPTH{1'b0}};
        else
            slot_valid <= (slot_valid & ~slot_expire) | slot_write;
    end

    // estimate lookup
    reg [31:0] estimate;
    reg [3:0]  stale_now;
    reg [3:0]  occupancy;
    integer    entry;

    always @(*) begin
        estimate    = arrival_match ? est_value : 32'd0;
        stale_now = {3'd0, arrival_due & ~arrival_match};
        occupancy   = 4'd0;
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin
            if (slot_match[entry])
                estimate = estimate | slot_data[32*entry +: 32];
            stale_now = stale_now + {3'd0, slot_expire[entry] & ~slot_match[entry]};
            occupancy   = occupancy + {3'd0, slot_valid[entry]};
        end
    end

    wire hit    = arrival_match | (|slot_match);
    wire missed = sample & ~hit;

    // subtraction
    reg cancel_enable;

    wire [31:0] residual = {saturate_difference(rx_sample[31:16], estimate[31:16]),
                            saturate_difference(rx_sample[15:0], estimate[15:0])};

    always @(posedge clk) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
            res_data  <= 32'd0;
        end else begin
            res_valid <= rx_present;
            if (rx_present)
                res_data <= (hit & cancel_enable) ? residual : rx_sample;
        end
    end

    // residuals for the update engine, only those with their estimate applied
    assign resid_data = res_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            resid_valid <= 1'b0;
            resid_index <= 16'd0;
        end else begin
            resid_valid <= sample & hit & cancel_enable;
            if (sample)
                resid_index <= sample_number;
        end
    end

    // configuration access
    wire [9:0] offset = cfg_address[9:0];
    wire       access = cfg_select & ~cfg_done;
    wire       store  = access & cfg_write;

    reg [15:0] missed_count;
    reg [15:0] dropped_count;
    reg [15:0] stale_count;

    wire [16:0] stale_sum = {1'b0, stale_count} + {13'd0, stale_now};

    always @(posedge clk) begin
        if (!rst_n)
            cancel_enable <= 1'b1;
        else if (store && offset == RX_CONTROL)
            cancel_enable <= cfg_write_data[0];
    end

    // counters
    // a write clears a counter and wins over an event at the same edge
    always @(posedge clk) begin
        if (!rst_n) begin
            missed_count  <= 16'd0;
            dropped_count <= 16'd0;
            stale_count   <= 16'd0;
        end else begin
            if (store && offset == RX_MISSED)
                missed_count <= 16'd0;
            else if (missed && missed_count != 16'hffff)
                missed_count <= missed_count + 16'd1;

            if (store && offset == RX_DROPPED)
                dropped_count <= 16'd0;
            else if (arrival_drop && dropped_count != 16'hffff)
                dropped_count <= dropped_count + 16'd1;

            if (store && offset == RX_STALE)
                stale_count <= 16'd0;
            else
                stale_count <= stale_sum[16] ? 16'hffff : stale_sum[15:0];
        end
    end

    // register reads
    reg [31:0] read_value;
    reg        mapped;
    reg        writable;

    always @(*) begin
        read_value = 32'd0;
        mapped     = 1'b1;
        writable   = 1'b1;
        case (offset)
            RX_CONTROL: read_value = {31'd0, cancel_enable};
            RX_MISSED:  read_value = {16'd0, missed_count};
            RX_DROPPED: read_value = {16'd0, dropped_count};
            RX_STALE:   read_value = {16'd0, stale_count};
            RX_STATUS: begin
                read_value = {23'd0, numbering_valid, 4'd0, occupancy};
                writable   = 1'b0;
            end
            default:    mapped = 1'b0;
        endcase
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
