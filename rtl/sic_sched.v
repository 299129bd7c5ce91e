module sic_sched (
    input             clk,
    input             rst_n,
    input             restart,
    input      [31:0] sched_data,
    input             sched_valid,
    output            sched_ready,
    input             start_valid,
    input      [15:0] start_index,
    input             index_valid,
    output            head_valid,
    output     [15:0] head_index,
    output     [3:0]  head_amp_state,
    output     [11:0] head_window,
    input             head_claim,
    input             head_pop,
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

    localparam [15:0] LEAD = 16'd64;

    localparam [9:0] SCHED_STATUS   = 10'h000;
    localparam [9:0] SCHED_ACCEPTED = 10'h001;
    localparam [9:0] SCHED_REJECTED = 10'h002;

    function in_lead_window;
        input [15:0] distance;
        begin
            in_lead_window = (distance >= LEAD) && (distance < 16'h8000);
        end
    endfunction

    // the register alone would still show ready in the first cycle of a
    // reset, so the reset closes the port at once
    reg ready_held;

    assign sched_ready = ready_held & rst_n;

    // port and crossing registers
    reg [31:0] message;
    reg        message_present;
    reg        start_sampled;
    reg [15:0] start_number;
    reg        kernel_index_valid;
    reg        restart_sampled;

    always @(posedge clk) begin
        if (!rst_n) begin
            message            <= 32'd0;
            message_present    <= 1'b0;
            start_sampled      <= 1'b0;
            start_number       <= 16'd0;
            kernel_index_valid <= 1'b0;
            restart_sampled    <= 1'b0;
        end else begin
            message            <= sched_data;
            message_present    <= sched_valid & sched_ready;
            start_sampled      <= start_valid;
            start_number       <= start_index;
            kernel_index_valid <= index_valid;
            restart_sampled    <= restart;
        end
    end

    // current sample index
    // a message and a start sampled at one edge are taken in that order, so
    // messages are checked against check_index, the index before that start
    reg        index_known;
    reg [15:0] index_count;

    wire [15:0] current_index = restart_sampled ? 16'd0 :
                                start_sampled   ? start_number + 16'd1 :
                                index_count;
    wire [15:0] check_index   = restart_sampled ? 16'd0 : index_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            index_known <= 1'b0;
            index_count <= 16'd0;
        end else begin
            if (restart_sampled)
                index_known <= 1'b1;
            index_count <= current_index;
        end
    end

    // queue, entry 0 is the head
    reg [31:0] entry_0;
    reg [31:0] entry_1;
    reg        valid_0;
    reg        valid_1;
    reg        claimed;
    reg        promoted;
    reg [15:0] promote_index;

    assign head_index     = entry_0[31:16];
    assign head_amp_state = entry_0[15:12];
    assign head_window    = entry_0[11:0];

    // head check
    // a new head is checked first against the index at which it became head,
    // because the queue moves one cycle after the arrival or swap behind it;
    // until the blender claims it, it is then checked against check_index
    wire [15:0] head_reference = promoted ? promote_index : check_index;

    wire head_live    = valid_0 & ~restart_sampled;
    wire head_in_time = in_lead_window(head_index - head_reference);
    wire head_reject  = head_live & ~claimed & ~head_in_time;
    wire head_remove  = head_live & (head_pop | head_reject);

    assign head_valid = head_live & (claimed | head_in_time);

    wire        kept_0       = head_live & ~head_remove;
    wire        shifted_0    = head_remove & valid_1;
    wire        after_valid  = kept_0 | shifted_0;
    wire [15:0] after_index  = head_remove ? entry_1[31:16] : entry_0[31:16];
    wire        after_tail   = valid_1 & kept_0;

    // arrival check
    // ready leaves room for at most one message in flight, so the tail is
    // empty whenever a message arrives
    wire arrival_in_time = in_lead_window(message[31:16] - check_index);
    wire arrival_spaced  = ~after_valid | in_lead_window(message[31:16] - after_index);
    wire arrival_queued  = message_present & arrival_in_time & arrival_spaced;
    wire arrival_reject  = message_present & ~arrival_queued;

    wire [1:0] level      = {1'b0, valid_0} + {1'b0, valid_1};
    wire [1:0] level_next = {1'b0, after_valid} + {1'b0, after_tail} + {1'b0, arrival_queued};
    wire       handshake  = sched_valid & sched_ready;
    wire       index_ok   = index_known & kernel_index_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            entry_0       <= 32'd0;
            entry_1       <= 32'd0;
            valid_0       <= 1'b0;
            valid_1       <= 1'b0;
            claimed       <= 1'b0;
            promoted      <= 1'b0;
            promote_index <= 16'd0;
            ready_held    <= 1'b0;
        end else begin
            valid_0 <= after_valid | arrival_queued;
            valid_1 <= after_tail | (after_valid & arrival_queued);
            claimed <= kept_0 & (claimed | head_claim);

            promoted      <= shifted_0 | (arrival_queued & ~after_valid);
            promote_index <= check_index;

            if (head_remove)
                entry_0 <= entry_1;
            if (arrival_queued && !after_valid)
                entry_0 <= message;
            if (arrival_queued && after_valid)
                entry_1 <= message;

            // a message taken at this edge counts as queued, since it is
            // checked only in the next cycle
            ready_held <= (index_known | restart_sampled) & kernel_index_valid &
                           ~level_next[1] & ~(level_next[0] & handshake);
        end
    end

    // configuration access
    wire [9:0] offset = cfg_address[9:0];
    wire       access = cfg_select & ~cfg_done;
    wire       store  = access & cfg_write;

    reg [15:0] accepted_count;
    reg [15:0] rejected_count;

    wire [1:0]  rejections   = {1'b0, arrival_reject} + {1'b0, head_reject};
    wire [16:0] rejected_sum = {1'b0, rejected_count} + {15'd0, rejections};

    // counters
    // a write clears a counter and wins over an event at the same edge
    always @(posedge clk) begin
        if (!rst_n) begin
            accepted_count <= 16'd0;
            rejected_count <= 16'd0;
        end else begin
            if (store && offset == SCHED_ACCEPTED)
                accepted_count <= 16'd0;
            else if (arrival_queued && accepted_count != 16'hffff)
                accepted_count <= accepted_count + 16'd1;

            if (store && offset == SCHED_REJECTED)
                rejected_count <= 16'd0;
            else
                rejected_count <= rejected_sum[16] ? 16'hffff : rejected_sum[15:0];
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
            SCHED_STATUS: begin
                read_value = {current_index, 11'd0, index_ok, 2'd0, level};
                writable   = 1'b0;
            end
            SCHED_ACCEPTED: read_value = {16'd0, accepted_count};
            SCHED_REJECTED: read_value = {16'd0, rejected_count};
            default:        mapped = 1'b0;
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
