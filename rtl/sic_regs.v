module sic_regs #(
    parameter TAPS = 12
) (
    input             clk_fab,
    input             ahb_hresetn,
    input             clk_d4,
    input             rst_d4_n,
    input             test_mode,

    input             ahb_hsel,
    input      [15:0] ahb_haddr,
    // verilator lint_off UNUSEDSIGNAL
    input      [1:0]  ahb_htrans,
    // verilator lint_on UNUSEDSIGNAL
    input             ahb_hwrite,
    input      [2:0]  ahb_hsize,
    input      [31:0] ahb_hwdata,
    input             ahb_hready,
    output     [31:0] ahb_hrdata,
    output            ahb_hreadyout,
    output reg        ahb_hresp,

    output reg        cfg_write,
    output reg [12:0] cfg_address,
    output reg [31:0] cfg_write_data,
    output            cfg_select_rx,
    output            cfg_select_sched,
    output            cfg_select_classify,
    output            cfg_select_bank,
    output            cfg_select_blend,
    output            cfg_select_rls,
    input      [31:0] cfg_read_data_rx,
    input      [31:0] cfg_read_data_sched,
    input      [31:0] cfg_read_data_classify,
    input      [31:0] cfg_read_data_bank,
    input      [31:0] cfg_read_data_blend,
    input      [31:0] cfg_read_data_rls,
    input             cfg_done_rx,
    input             cfg_done_sched,
    input             cfg_done_classify,
    input             cfg_done_bank,
    input             cfg_done_blend,
    input             cfg_done_rls,
    input             cfg_error_rx,
    input             cfg_error_sched,
    input             cfg_error_classify,
    input             cfg_error_bank,
    input             cfg_error_blend,
    input             cfg_error_rls
);

    localparam [7:0]  TAP_COUNT        = TAPS[7:0];
    localparam [31:0] ID_VALUE         = 32'h53494301;
    localparam [31:0] CAPABILITY_VALUE = {8'd0, 8'd2, 8'd64, TAP_COUNT};

    localparam [2:0] BUS_READY   = 3'd0;
    localparam [2:0] BUS_START   = 3'd1;
    localparam [2:0] BUS_WAIT    = 3'd2;
    localparam [2:0] BUS_RESPOND = 3'd3;
    localparam [2:0] BUS_FAULT   = 3'd4;

    localparam [1:0] LINK_IDLE        = 2'd0;
    localparam [1:0] LINK_DECODE      = 2'd1;
    localparam [1:0] LINK_ACCESS      = 2'd2;
    localparam [1:0] LINK_ACKNOWLEDGE = 2'd3;

    // handshake signals, one register on each side of every crossing
    reg         request;
    reg  [12:0] held_address;
    reg         held_write;
    reg  [31:0] held_data;
    reg         acknowledge;
    reg  [31:0] answer_data;
    reg         answer_error;

    wire acknowledge_fab;
    wire request_d4;
    wire bus_reset_d4_n;

    // clk_fab half, reset straight from the bus
    sic_sync u_sync_acknowledge (.clk(clk_fab), .rst_n(ahb_hresetn), .data_in(acknowledge), .data_out(acknowledge_fab));

    // after a bus reset no request goes up for seven clk_fab cycles; even a
    // one-cycle bus reset has reset the clk_d4 half within four clk_d4
    // cycles (15 ns), so the acknowledge sampled before the first request is
    // never one left over from an access cut by the reset
    reg [2:0] settle;

    wire settled = &settle;

    always @(posedge clk_fab) begin
        if (!ahb_hresetn)
            settle <= 3'd0;
        else if (!settled)
            settle <= settle + 3'd1;
    end

    reg [2:0]  bus_state;
    reg [31:0] read_data;
    reg        read_error;
    reg        local_read;
    reg        local_capability;

    wire transfer     = ahb_hsel && ahb_htrans[1] && ahb_hready && (bus_state == BUS_READY);
    wire local_region = (ahb_haddr[15:12] == 4'd0);
    wire refused      = (ahb_hsize != 3'd2) || (ahb_haddr[1:0] != 2'd0) || ahb_haddr[15]
                     || (local_region && (ahb_hwrite || ahb_haddr[11:3] != 9'd0));
    wire forwarded    = transfer && !refused && !local_region;
    wire answer_taken = (bus_state == BUS_WAIT) && acknowledge_fab;
    wire raise_request = (bus_state == BUS_START) && settled && !acknowledge_fab;

    assign ahb_hreadyout = (bus_state == BUS_READY);
    assign ahb_hrdata    = !local_read      ? read_data :
                           local_capability ? CAPABILITY_VALUE :
                           ID_VALUE;

    // transfer sequence
    // a request goes up only after the last acknowledge has fallen and is
    // never withdrawn before its own acknowledge
    always @(posedge clk_fab) begin
        if (!ahb_hresetn) begin
            bus_state        <= BUS_READY;
            ahb_hresp        <= 1'b0;
            request          <= 1'b0;
            local_read       <= 1'b0;
            local_capability <= 1'b0;
        end else begin
            case (bus_state)
                BUS_READY: begin
                    ahb_hresp <= 1'b0;
                    if (transfer) begin
                        if (refused) begin
                            bus_state <= BUS_FAULT;
                            ahb_hresp <= 1'b1;
                        end else if (local_region) begin
                            local_read       <= 1'b1;
                            local_capability <= ahb_haddr[2];
                        end else begin
                            bus_state  <= BUS_START;
                            local_read <= 1'b0;
                        end
                    end
                end
                BUS_START: begin
                    if (raise_request) begin
                        bus_state <= BUS_WAIT;
                        request   <= 1'b1;
                    end
                end
                BUS_WAIT: begin
                    if (acknowledge_fab) begin
                        bus_state <= BUS_RESPOND;
                        request   <= 1'b0;
                    end
                end
                BUS_RESPOND: begin
                    bus_state <= read_error ? BUS_FAULT : BUS_READY;
                    ahb_hresp <= read_error;
                end
                default: begin
                    bus_state <= BUS_READY;
                end
            endcase
        end
    end

    // address phase of a forwarded transfer, kept until its request goes up
    reg [12:0] next_address;
    reg        next_write;

    always @(posedge clk_fab) begin
        if (!ahb_hresetn) begin
            next_address <= 13'd0;
            next_write   <= 1'b0;
        end else if (forwarded) begin
            next_address <= ahb_haddr[14:2];
            next_write   <= ahb_hwrite;
        end
    end

    // held request, loaded only at the edge where the request goes up and
    // kept until the next one. The held registers have no reset: a request
    // that a bus reset withdraws can still be taken by the clk_d4 half for
    // up to two clk_d4 edges, and it must find the access that it was raised
    // for. After a bus reset no request goes up before the settle count, by
    // which time the clk_d4 half has been reset
    always @(posedge clk_fab) begin
        if (ahb_hresetn && raise_request) begin
            held_address <= next_address;
            held_write   <= next_write;
            held_data    <= next_write ? ahb_hwdata : 32'd0;
        end
    end

    // answer capture
    always @(posedge clk_fab) begin
        if (!ahb_hresetn) begin
            read_data  <= 32'd0;
            read_error <= 1'b0;
        end else if (answer_taken) begin
            read_data  <= answer_data;
            read_error <= answer_error;
        end
    end

    // clk_d4 half, reset by a synchronized copy of the bus reset
    sic_reset_sync u_bus_reset (.clk(clk_d4), .rst_n_in(ahb_hresetn), .test_mode(test_mode), .rst_n_out(bus_reset_d4_n));

    sic_sync u_sync_request (.clk(clk_d4), .rst_n(bus_reset_d4_n), .data_in(request), .data_out(request_d4));

    // rst_d4_n does not reset the handshake: while it is low, and for a
    // request still up from before it, the clk_d4 half answers with an error
    // acknowledge and forwards nothing, so every request gets exactly one
    // answer and ERROR always means that the access was not made
    reg link_ready;

    always @(posedge clk_d4) begin
        if (!rst_d4_n)
            link_ready <= 1'b0;
        else if (!request_d4)
            link_ready <= 1'b1;
    end

    reg [1:0] link_state;
    reg [5:0] unit_select;

    wire [5:0] unit_done  = unit_select & {cfg_done_rls, cfg_done_blend, cfg_done_bank,
                                           cfg_done_classify, cfg_done_sched, cfg_done_rx};
    wire [5:0] unit_error = unit_select & {cfg_error_rls, cfg_error_blend, cfg_error_bank,
                                           cfg_error_classify, cfg_error_sched, cfg_error_rx};
    wire [31:0] unit_read = ({32{unit_select[0]}} & cfg_read_data_rx)
                          | ({32{unit_select[1]}} & cfg_read_data_sched)
                          | ({32{unit_select[2]}} & cfg_read_data_classify)
                          | ({32{unit_select[3]}} & cfg_read_data_bank)
                          | ({32{unit_select[4]}} & cfg_read_data_blend)
                          | ({32{unit_select[5]}} & cfg_read_data_rls);

    wire link_idle   = (link_state == LINK_IDLE);
    wire link_busy   = (link_state == LINK_DECODE) || (link_state == LINK_ACCESS);
    wire link_start  = link_idle && request_d4 && rst_d4_n && link_ready;

    // a cfg_done already up when rst_d4_n arrives still counts, because the
    // unit made the access before the reset
    wire link_finish = (link_state == LINK_ACCESS) && (unit_done != 6'd0);
    wire link_refuse = (link_idle && request_d4 && !(rst_d4_n && link_ready)) || (link_busy && !rst_d4_n && !link_finish);

    assign cfg_select_rx       = unit_select[0];
    assign cfg_select_sched    = unit_select[1];
    assign cfg_select_classify = unit_select[2];
    assign cfg_select_bank     = unit_select[3];
    assign cfg_select_blend    = unit_select[4];
    assign cfg_select_rls      = unit_select[5];

    // configuration bus sequence
    always @(posedge clk_d4) begin
        if (!bus_reset_d4_n) begin
            link_state     <= LINK_IDLE;
            unit_select    <= 6'd0;
            acknowledge    <= 1'b0;
            cfg_write      <= 1'b0;
            cfg_address    <= 13'd0;
            cfg_write_data <= 32'd0;
        end else if (link_refuse || link_finish) begin
            link_state  <= LINK_ACKNOWLEDGE;
            unit_select <= 6'd0;
            acknowledge <= 1'b1;
        end else if (link_start) begin
            link_state     <= LINK_DECODE;
            cfg_write      <= held_write;
            cfg_address    <= held_address;
            cfg_write_data <= held_data;
        end else if (link_state == LINK_DECODE) begin
            link_state  <= LINK_ACCESS;
            unit_select <= {cfg_address[12:10] == 3'd7,
                            cfg_address[12:10] == 3'd6,
                            cfg_address[12:11] == 2'd2,
                            cfg_address[12:10] == 3'd3,
                            cfg_address[12:10] == 3'd2,
                            cfg_address[12:10] == 3'd1};
        end else if (link_state == LINK_ACKNOWLEDGE && !request_d4) begin
            link_state  <= LINK_IDLE;
            acknowledge <= 1'b0;
        end
    end

    always @(posedge clk_d4) begin
        if (!bus_reset_d4_n) begin
            answer_data  <= 32'd0;
            answer_error <= 1'b0;
        end else if (link_refuse) begin
            answer_error <= 1'b1;
        end else if (link_finish) begin
            answer_data  <= unit_read;
            answer_error <= unit_error != 6'd0;
        end
    end

endmodule
