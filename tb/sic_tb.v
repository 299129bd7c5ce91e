`timescale 1ns / 1ps

module sic_tb;

    localparam TX_DEPTH     = 1 << 17;
    localparam RX_DEPTH     = 1 << 16;
    localparam RES_DEPTH    = 1 << 16;
    localparam MESSAGE_MAX  = 256;
    localparam SCRIPT_MAX   = 8192;
    localparam PENDING_MAX  = 64;
    localparam MAGIC        = 32'h51C0CA5E;
    localparam FAB_WAIT_MAX = 400;
    localparam TX_LATENCY_LIMIT = 10;

    // script operations
    localparam OP_END     = 0;
    localparam OP_WRITE   = 1;
    localparam OP_READ    = 2;
    localparam OP_MASK    = 3;
    localparam OP_RSTN    = 4;
    localparam OP_SYNC    = 5;
    localparam OP_STREAMS = 6;
    localparam OP_ABORT   = 7;

    // operation flags
    localparam F_ERROR   = 0;
    localparam F_EITHER  = 1;
    localparam F_ON_TIME = 2;
    localparam F_RANGE   = 3;
    localparam F_UPDATES = 4;
    localparam F_TAPS    = 5;
    localparam F_SIZE    = 6;

    reg         clk_core;
    reg         clk_fab;
    reg         rst_n;
    reg         test_mode;
    reg         sync_pulse;
    reg  [31:0] tx_data;
    reg         tx_valid;
    reg  [31:0] rx_data;
    reg         rx_valid;
    reg  [31:0] sched_data;
    reg         sched_valid;
    reg         ahb_hresetn;
    reg         ahb_hsel;
    reg  [15:0] ahb_haddr;
    reg  [1:0]  ahb_htrans;
    reg         ahb_hwrite;
    reg  [2:0]  ahb_hsize;
    reg  [31:0] ahb_hwdata;
    wire [7:0]  scan_out;
    wire [31:0] res_data;
    wire        res_valid;
    wire        sched_ready;
    wire [31:0] ahb_hrdata;
    wire        ahb_hreadyout;
    wire        ahb_hresp;

    // single slave, so the bus ready is the slave's own
    wire ahb_hready = ahb_hreadyout;

    // in test mode clk_core replaces clk_fab inside the block
    wire bus_clock = test_mode ? clk_core : clk_fab;
    real bus_settle;

    sic dut (
        .clk_core      (clk_core),
        .clk_fab       (clk_fab),
        .rst_n         (rst_n),
        .sync_pulse    (sync_pulse),
        .test_mode     (test_mode),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out),
        .tx_data       (tx_data),
        .tx_valid      (tx_valid),
        .rx_data       (rx_data),
        .rx_valid      (rx_valid),
        .res_data      (res_data),
        .res_valid     (res_valid),
        .sched_data    (sched_data),
        .sched_valid   (sched_valid),
        .sched_ready   (sched_ready),
        .ahb_hresetn   (ahb_hresetn),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp)
    );

    // case files
    reg [8*40-1:0]  case_name;
    reg [8*40-1:0]  test_name;
    reg [8*128-1:0] path;
    reg [31:0] meta       [0:15];
    reg [32:0] tx_mem     [0:TX_DEPTH-1];
    reg [35:0] rx_mem     [0:RX_DEPTH-1];
    reg [63:0] res_mem    [0:RES_DEPTH-1];
    reg [31:0] alt_mem    [0:RES_DEPTH-1];
    reg [31:0] msg_mem    [0:4*MESSAGE_MAX-1];
    reg [31:0] script_mem [0:5*SCRIPT_MAX-1];

    integer tx_count;
    integer rx_count;
    integer res_count;
    integer msg_count;
    integer op_count;
    integer tx_fill_start;
    integer rx_fill_start;
    integer fill_length;
    integer tx_fill_length;
    integer rate_start;
    integer rate_end;
    integer run_flags;
    integer rx_latency_expected;
    integer watchdog_ns;

    integer case_count;
    integer figure_flags;
    real    deadline;

    real period_ns;
    real quarter;

    // stream state
    reg     streams_on;
    integer cycle;
    integer d2_cycle;
    integer res_index;
    integer msg_index;
    integer msg_seen;
    reg     msg_driven;
    integer res_cycles_in_window;
    integer tx_latency_max;
    integer rx_latency_max;
    integer pending_cycle [0:PENDING_MAX-1];
    reg     pending_fill  [0:PENDING_MAX-1];
    integer pending_head;
    integer pending_tail;
    reg [3:0] variant [0:15];
    reg [35:0] rx_word;
    reg [32:0] tx_word;
    reg [63:0] res_word;
    reg [31:0] expected_data;
    reg [31:0] last_res_data;
    reg        last_res_valid;
    reg        last_sched_ready;
    reg        watch_outputs;
    reg        d4_edge_seen;
    reg        d4_phase_seen;

    // +keep_going lists every failure of a run instead of stopping at the first
    integer errors;
    reg     keep_going;

    task fail;
        input [8*200-1:0] reason;
        begin
            $display("BENCH FAIL: %0s (time %0.3f ns, d4 cycle %0d)", reason, $realtime, cycle);
            errors = errors + 1;
            if (!keep_going || errors > 200)
                $finish;
        end
    endtask

    // clocks
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.9412;
        quarter  = period_ns / 4.0;
        clk_core = 1'b0;
        forever #(period_ns / 2.0) clk_core = ~clk_core;
    end

    // held still in test mode
    initial begin
        clk_fab = 1'b0;
        #1.3;
        while (!test_mode)
            #2.5 clk_fab = ~clk_fab;
    end

    // divider phase from the bench's own sync pulses
    reg       sync_seen;
    reg       phase_known;
    reg       reset_stage;
    reg       core_reset;
    reg [1:0] model_phase;
    reg [1:0] model_ref;
    reg [1:0] phase_next;
    reg       d2_edge;
    reg       d4_edge;
    reg       d4_phase_edge;
    integer   core_edges;

    always @(posedge clk_core) begin
        reset_stage <= !rst_n;
        core_reset  <= reset_stage;

        if (sync_seen && (test_mode ? !rst_n : core_reset))
            phase_next = 2'd1;
        else if (model_phase == model_ref || model_phase != 2'd0)
            phase_next = model_phase + 2'd1;
        else
            phase_next = model_phase;
        d4_phase_edge = phase_known && phase_next == 2'd0 && model_phase != 2'd0;
        d2_edge = phase_known && phase_next[0] == 1'b0 && phase_next != model_phase;
        d4_edge = d4_phase_edge;

        // the divider gates pass every core pulse in test mode
        if (test_mode && phase_known) begin
            d2_edge = 1'b1;
            d4_edge = 1'b1;
        end

        model_ref   <= sync_seen ? 2'd1 : model_ref + 2'd1;
        model_phase <= phase_next;
        if (sync_seen)
            phase_known <= 1'b1;
        sync_seen  <= sync_pulse;
        core_edges <= core_edges + 1;
    end

    // a zero fill, when there is one, is not stored in the case files
    function integer rx_slot;
        input integer m;
        begin
            if (fill_length > 0 && m >= rx_fill_start + fill_length)
                rx_slot = m - fill_length;
            else
                rx_slot = m;
        end
    endfunction

    function integer tx_slot;
        input integer j;
        begin
            if (tx_fill_length > 0 && j >= tx_fill_start + tx_fill_length)
                tx_slot = j - tx_fill_length;
            else
                tx_slot = j;
        end
    endfunction

    function in_fill;
        input integer m;
        begin
            in_fill = fill_length > 0 && m >= rx_fill_start && m < rx_fill_start + fill_length;
        end
    endfunction

    function tx_in_fill;
        input integer j;
        begin
            tx_in_fill = tx_fill_length > 0 && j >= tx_fill_start && j < tx_fill_start + tx_fill_length;
        end
    endfunction

    // pick or confirm the outcome of an epoch with two permitted results
    task check_variant;
        input [3:0]  epoch;
        input [31:0] seen;
        input [31:0] first;
        input [31:0] second;
        input [31:0] mask;
        input [8*200-1:0] what;
        reg ok_first;
        reg ok_second;
        begin
            ok_first  = ((seen ^ first) & mask) == 0;
            ok_second = ((seen ^ second) & mask) == 0;
            if (variant[epoch] == 4'd1)
                ok_second = 1'b0;
            if (variant[epoch] == 4'd2)
                ok_first = 1'b0;
            if (!ok_first && !ok_second) begin
                $display("BENCH FAIL: %0s seen %h, expected %h or %h (outcome %0d of epoch %0d)",
                         what, seen, first, second, variant[epoch], epoch);
                fail("mixed or wrong set after a colliding rewrite");
            end
            if (ok_first && !ok_second)
                variant[epoch] = 4'd1;
            if (ok_second && !ok_first)
                variant[epoch] = 4'd2;
        end
    endtask

    // edge bookkeeping at each core edge, ahead of the drivers
    always @(posedge clk_core) begin
        #0.001;
        d4_edge_seen  = d4_edge;
        d4_phase_seen = d4_phase_edge;
        if (d4_edge) begin
            if (streams_on)
                cycle = cycle + 1;
        end
        if (d2_edge) begin
            if (streams_on)
                d2_cycle = d2_cycle + 1;
        end
    end

    // drive the streams in the second half of the core cycle
    always @(negedge clk_core) begin
        if (d2_edge && streams_on) begin
            if (tx_in_fill(d2_cycle)) begin
                tx_valid = 1'b1;
                tx_data  = 32'd0;
            end else if (tx_slot(d2_cycle) < tx_count) begin
                tx_word  = tx_mem[tx_slot(d2_cycle)];
                tx_valid = tx_word[32];
                tx_data  = tx_word[31:0];
            end else begin
                tx_valid = 1'b0;
                tx_data  = 32'd0;
            end
        end
        if (d4_edge_seen && streams_on) begin
            if (in_fill(cycle)) begin
                rx_valid = 1'b1;
                rx_data  = 32'd0;
            end else if (rx_slot(cycle) < rx_count) begin
                rx_word  = rx_mem[rx_slot(cycle)];
                rx_valid = rx_word[32];
                rx_data  = rx_word[31:0];
            end else begin
                rx_valid = 1'b0;
                rx_data  = 32'd0;
            end

            msg_driven = 1'b0;
            while (msg_index < msg_count && cycle >= msg_mem[4 * msg_index + 1]) begin
                if (msg_mem[4 * msg_index + 3][0])
                    fail("scheduler message not taken by sched_ready before its window closed");
                msg_index = msg_index + 1;
            end
            if (msg_index < msg_count && cycle >= msg_mem[4 * msg_index]) begin
                sched_valid = 1'b1;
                sched_data  = msg_mem[4 * msg_index + 2];
                msg_driven  = 1'b1;
            end else begin
                sched_valid = 1'b0;
                sched_data  = 32'd0;
            end
        end
    end

    // check the outputs a quarter core period after each falling edge
    always @(negedge clk_core) begin : outputs
        reg [8*200-1:0] text;
        integer latency;
        #(quarter);
        if (watch_outputs) begin
            if (^{res_valid, sched_ready} === 1'bx || ^res_data === 1'bx)
                fail("res_valid, res_data or sched_ready unknown after reset");
            if (!d4_edge_seen && (res_data !== last_res_data || res_valid !== last_res_valid
                                  || sched_ready !== last_sched_ready)) begin
                $sformat(text, "residual port changed off a clk_d4 edge (core edge %0d, res_valid %b res_data %h sched_ready %b)",
                         core_edges, res_valid, res_data, sched_ready);
                fail(text);
            end
        end
        last_res_data    = res_data;
        last_res_valid   = res_valid;
        last_sched_ready = sched_ready;

        if (d4_edge_seen && streams_on) begin
            // residual against the sample presented two cycles earlier
            if (cycle >= 2)
                rx_word = in_fill(cycle - 2) ? {4'b0011, 32'd0}
                        : (rx_slot(cycle - 2) < rx_count ? rx_mem[rx_slot(cycle - 2)] : 36'd0);
            else
                rx_word = 36'd0;
            if (res_valid !== rx_word[33]) begin
                $sformat(text, "res_valid %b, expected %b for the receive sample of cycle %0d",
                         res_valid, rx_word[33], cycle - 2);
                fail(text);
            end
            if (rx_valid && rx_mem_accept(cycle)) begin
                pending_cycle[pending_tail % PENDING_MAX] = cycle;
                pending_fill[pending_tail % PENDING_MAX]  = in_fill(cycle);
                pending_tail = pending_tail + 1;
            end
            if (res_valid) begin
                if (pending_head == pending_tail)
                    fail("res_valid with no accepted receive sample outstanding");
                latency = cycle - pending_cycle[pending_head % PENDING_MAX];
                if (latency != rx_latency_expected) begin
                    $sformat(text, "receive latency %0d cycles, expected %0d", latency, rx_latency_expected);
                    fail(text);
                end
                if (latency > rx_latency_max) rx_latency_max = latency;
                if (pending_fill[pending_head % PENDING_MAX]) begin
                    if (res_data !== 32'd0) begin
                        $sformat(text, "res_data %h in the zero fill, expected 00000000", res_data);
                        fail(text);
                    end
                end else begin
                    if (res_index >= res_count)
                        fail("more residuals than the model gives");
                    res_word = res_mem[res_index];
                    expected_data = res_word[31:0];
                    if (res_word[63:60] != 4'd0) begin
                        $sformat(text, "res_data of residual %0d", res_index);
                        check_variant(res_word[63:60], res_data, res_word[31:0], alt_mem[res_index],
                                      32'hFFFFFFFF, text);
                    end else if (res_data !== expected_data) begin
                        $sformat(text, "res_data %h, expected %h (residual %0d of the run)",
                                 res_data, expected_data, res_index);
                        fail(text);
                    end
                    if (res_word[56]) begin
                        latency = cycle - {8'd0, res_word[55:32]};
                        if (latency > tx_latency_max)
                            tx_latency_max = latency;
                        if (latency > TX_LATENCY_LIMIT) begin
                            $sformat(text, "transmit latency %0d cycles for residual %0d", latency, res_index);
                            fail(text);
                        end
                    end
                    res_index = res_index + 1;
                end
                pending_head = pending_head + 1;
                if (cycle >= rate_start && cycle <= rate_end)
                    res_cycles_in_window = res_cycles_in_window + 1;
            end

            // ready where the queue state is known, then the handshake
            rx_word = (!in_fill(cycle) && rx_slot(cycle) < rx_count) ? rx_mem[rx_slot(cycle)] : 36'd0;
            if (rx_word[35] && sched_ready !== rx_word[34]) begin
                $sformat(text, "sched_ready %b, expected %b", sched_ready, rx_word[34]);
                fail(text);
            end
            if (msg_driven && sched_ready === 1'b1) begin
                if (!msg_mem[4 * msg_index + 3][0]) begin
                    $sformat(text, "scheduler message %0d (%h) taken, expected sched_ready low through its window",
                             msg_index, msg_mem[4 * msg_index + 2]);
                    fail(text);
                end
                if (msg_mem[4 * msg_index + 3][1] && cycle != msg_mem[4 * msg_index]) begin
                    $sformat(text, "scheduler message %0d taken in cycle %0d, expected in cycle %0d",
                             msg_index, cycle, msg_mem[4 * msg_index]);
                    fail(text);
                end
                msg_index = msg_index + 1;
                msg_seen  = msg_seen + 1;
                msg_driven = 1'b0;
            end
        end
    end

    function rx_mem_accept;
        input integer m;
        reg [35:0] word;
        begin
            if (in_fill(m))
                rx_mem_accept = 1'b1;
            else if (rx_slot(m) < rx_count) begin
                word = rx_mem[rx_slot(m)];
                rx_mem_accept = word[33];
            end else
                rx_mem_accept = 1'b0;
        end
    endfunction

    // bus master, one transfer at a time
    reg        ahb_busy;
    reg        ahb_check_idle;
    reg [31:0] read_mask;
    reg [31:0] ahb_rdata;
    reg        ahb_error;
    integer    update_cycles;
    integer    taps;

    always @(negedge bus_clock) begin
        #(bus_settle);
        if (ahb_check_idle && !ahb_busy && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
            fail("ahb_hreadyout low or ahb_hresp high with no transfer outstanding");
    end

    task ahb_address;
        input        write;
        input [15:0] address;
        input [2:0]  size;
        begin
            ahb_hsel   = 1'b1;
            ahb_htrans = 2'b10;
            ahb_hwrite = write;
            ahb_haddr  = address;
            ahb_hsize  = size;
        end
    endtask

    task ahb_data_phase;
        input [31:0] wdata;
        input [15:0] address;
        integer waits;
        reg     error_first;
        reg [8*200-1:0] text;
        begin
            @(negedge bus_clock);
            ahb_hsel   = 1'b0;
            ahb_htrans = 2'b00;
            ahb_hwdata = wdata;
            waits = 0;
            error_first = 1'b0;
            #(bus_settle);
            while (ahb_hreadyout !== 1'b1) begin
                if (error_first)
                    fail("error response longer than two cycles");
                if (ahb_hresp === 1'b1)
                    error_first = 1'b1;
                else if (error_first)
                    fail("ahb_hresp fell inside the error response");
                waits = waits + 1;
                if (waits > FAB_WAIT_MAX) begin
                    $sformat(text, "ahb_hreadyout low for %0d bus cycles at address %h", waits, address);
                    fail(text);
                end
                @(negedge bus_clock);
                #(bus_settle);
            end
            ahb_rdata = ahb_hrdata;
            ahb_error = ahb_hresp;
            if (ahb_error === 1'b1 && !error_first) begin
                $sformat(text, "single-cycle error response at address %h", address);
                fail(text);
            end
            if (ahb_error !== 1'b1 && ahb_error !== 1'b0)
                fail("ahb_hresp unknown at the end of a transfer");
        end
    endtask

    task ahb_transfer;
        input        write;
        input [15:0] address;
        input [31:0] wdata;
        input [2:0]  size;
        begin
            ahb_busy = 1'b1;
            ahb_address(write, address, size);
            #(bus_settle);
            if (ahb_hreadyout !== 1'b1)
                fail("ahb_hreadyout low in the address phase of an idle bus");
            ahb_data_phase(wdata, address);
            #(2.0 * bus_settle);
            ahb_busy = 1'b0;
        end
    endtask

    // script interpreter
    integer op;
    reg [7:0] op_code;
    reg [7:0] op_flags;
    reg [31:0] op_time;
    reg [31:0] op_a;
    reg [31:0] op_b;
    reg [31:0] op_c;
    reg [3:0]  op_epoch;
    reg [8*200-1:0] message;
    integer index;
    integer waits;

    task wait_cycle;
        input [31:0] when;
        input        on_time;
        begin
            if (when != 32'hFFFFFFFF) begin
                if (on_time && streams_on && cycle > when) begin
                    $sformat(message, "script operation %0d due in cycle %0d ran late", op, when);
                    fail(message);
                end
                while (!streams_on || cycle < when || !d4_edge_seen)
                    @(negedge clk_core);
            end
        end
    endtask

    task expect_response;
        input [15:0] address;
        input        write;
        reg [8*200-1:0] text;
        begin
            if (op_flags[F_EITHER]) begin
                if (!ahb_error && ((ahb_rdata ^ op_b) & read_mask) != 0 && !write) begin
                    $sformat(text, "read of %h returned ahb_hrdata %h, expected %h or an error response", address, ahb_rdata, op_b);
                    fail(text);
                end
            end else if (ahb_error !== op_flags[F_ERROR]) begin
                $sformat(text, "%0s of %h returned ahb_hresp %b, expected %b", write ? "write" : "read",
                         address, ahb_error, op_flags[F_ERROR]);
                fail(text);
            end else if (!write && !ahb_error) begin
                if (op_flags[F_RANGE]) begin
                    if ((ahb_rdata & read_mask) < op_b || (ahb_rdata & read_mask) > op_c) begin
                        $sformat(text, "read of %h returned %0d, outside %0d to %0d", address, ahb_rdata & read_mask, op_b, op_c);
                        fail(text);
                    end
                end else if (op_epoch != 4'd0) begin
                    $sformat(text, "read of %h returned ahb_hrdata", address);
                    check_variant(op_epoch, ahb_rdata, op_b, op_c, read_mask, text);
                end else if (((ahb_rdata ^ op_b) & read_mask) != 0) begin
                    $sformat(text, "read of %h returned ahb_hrdata %h, expected %h (mask %h)", address, ahb_rdata, op_b, read_mask);
                    fail(text);
                end
                if (op_flags[F_UPDATES])
                    update_cycles = ahb_rdata[15:0];
                if (op_flags[F_TAPS])
                    taps = ahb_rdata[7:0];
            end
        end
    endtask

    task close_case;
        begin
            if (res_index != res_count) begin
                $sformat(message, "%0d of %0d residuals seen", res_index, res_count);
                fail(message);
            end
            if (msg_index != msg_count) begin
                $sformat(message, "%0d of %0d scheduler messages presented", msg_index, msg_count);
                fail(message);
            end
            if (pending_head != pending_tail)
                fail("receive samples still without a residual at the end");
            figure_flags = figure_flags | run_flags;
            $display("run %0s: %0d residuals, %0d messages taken, %0d script operations",
                     test_name, res_index, msg_seen, op_count);
            for (index = 1; index < 16; index = index + 1)
                if (variant[index] != 4'd0)
                    $display("colliding rewrite %0d: the blend read the %0s set", index,
                             variant[index] == 4'd1 ? "old" : "new");
        end
    endtask

    task finish_run;
        begin
            if (figure_flags[1]) begin
                $display("FIGURE residual_rate_pct %0d",
                         (100 * res_cycles_in_window) / (rate_end - rate_start + 1));
                $display("FIGURE update_cycles %0d", update_cycles);
                $display("FIGURE taps %0d", taps);
            end
            if (figure_flags[0]) begin
                $display("FIGURE rx_latency_cycles %0d", rx_latency_max);
                $display("FIGURE tx_latency_cycles %0d", tx_latency_max);
            end
            if (errors == 0)
                $display("BENCH PASS");
            else
                $display("BENCH FAIL: %0d failures", errors);
            $finish;
        end
    endtask

    // sign-off allows twelve bench runs, so a run can play a second case
    // after its own, from a reset of the whole block
    function [8*40-1:0] follow_on;
        input [8*40-1:0] name;
        begin
            if (name == "swap_p")
                follow_on = "rls_overflow";
            else if (name == "rls_overflow")
                follow_on = "swap_snap";
            else
                follow_on = 0;
        end
    endfunction

    // case files
    task load_case;
        input [8*40-1:0] name;
        begin
            test_name = name;
            for (index = 0; index < 16; index = index + 1) begin
                variant[index] = 4'd0;
                meta[index]    = 32'd0;
            end
            $sformat(path, "tests/cases/%0s/meta.hex", test_name);
            $readmemh(path, meta);
            if (meta[0] != MAGIC)
                fail("case files missing or unreadable under tests/cases");
            tx_count    = meta[1];
            rx_count    = meta[2];
            res_count   = meta[3];
            msg_count   = meta[4];
            op_count    = meta[5];
            rx_fill_start = meta[6];
            fill_length   = meta[7];
            tx_fill_start  = meta[13];
            tx_fill_length = meta[14];
            rate_start  = meta[8];
            rate_end    = meta[9];
            run_flags   = meta[10];
            if (case_count > 0 && test_mode != run_flags[2])
                fail("a follow-on case changes test_mode");
            test_mode   = run_flags[2];
            rx_latency_expected = meta[11];
            watchdog_ns = meta[12];
            deadline = $realtime + 1000.0 + (watchdog_ns > 0 ? watchdog_ns : 1000);
            if (tx_count > TX_DEPTH || rx_count > RX_DEPTH || res_count > RES_DEPTH
                    || msg_count > MESSAGE_MAX || op_count > SCRIPT_MAX)
                fail("case larger than the bench memories");
            $sformat(path, "tests/cases/%0s/tx.hex", test_name);
            $readmemh(path, tx_mem, 0, tx_count - 1);
            $sformat(path, "tests/cases/%0s/rx.hex", test_name);
            $readmemh(path, rx_mem, 0, rx_count - 1);
            $sformat(path, "tests/cases/%0s/res.hex", test_name);
            $readmemh(path, res_mem, 0, res_count - 1);
            $sformat(path, "tests/cases/%0s/alt.hex", test_name);
            $readmemh(path, alt_mem, 0, res_count - 1);
            $sformat(path, "tests/cases/%0s/messages.hex", test_name);
            if (msg_count > 0)
                $readmemh(path, msg_mem, 0, 4 * msg_count - 1);
            $sformat(path, "tests/cases/%0s/script.hex", test_name);
            $readmemh(path, script_mem, 0, 5 * op_count - 1);
            case_count = case_count + 1;
        end
    endtask

    // streams stopped and counted afresh
    task clear_streams;
        begin
            streams_on    = 1'b0;
            tx_data       = 32'd0;
            tx_valid      = 1'b0;
            rx_data       = 32'd0;
            rx_valid      = 1'b0;
            sched_data    = 32'd0;
            sched_valid   = 1'b0;
            cycle         = 0;
            d2_cycle      = 0;
            res_index     = 0;
            msg_index     = 0;
            msg_seen      = 0;
            msg_driven    = 1'b0;
            pending_head  = 0;
            pending_tail  = 0;
            res_cycles_in_window = 0;
            read_mask     = 32'hFFFFFFFF;
        end
    endtask

    // both resets with a sync pulse inside them, released bus first
    task reset_block;
        begin
            ahb_check_idle = 1'b0;
            rst_n       = 1'b0;
            ahb_hresetn = 1'b0;
            repeat (24) @(negedge clk_core);
            bus_settle = test_mode ? quarter : 0.5;
            sync_pulse = 1'b1;
            @(negedge clk_core);
            sync_pulse = 1'b0;
            repeat (24) @(negedge clk_core);
            watch_outputs = 1'b1;
            if (res_valid !== 1'b0 || sched_ready !== 1'b0)
                fail("res_valid or sched_ready high in reset");
            @(negedge bus_clock);
            ahb_hresetn = 1'b1;
            repeat (2) @(negedge bus_clock);
            ahb_check_idle = 1'b1;
            @(negedge clk_core);
            rst_n = 1'b1;
            repeat (16) @(negedge clk_core);
        end
    endtask

    task play_script;
        reg ended;
        begin
            ended = 1'b0;
            for (op = 0; op < op_count && !ended; op = op + 1) begin
                op_code  = script_mem[5 * op][7:0];
                op_flags = script_mem[5 * op][15:8];
                op_epoch = script_mem[5 * op][19:16];
                op_time  = script_mem[5 * op + 1];
                op_a     = script_mem[5 * op + 2];
                op_b     = script_mem[5 * op + 3];
                op_c     = script_mem[5 * op + 4];
                wait_cycle(op_time, op_flags[F_ON_TIME]);
                case (op_code)
                    OP_END: begin
                        ended = 1'b1;
                    end
                    OP_WRITE: begin
                        @(negedge bus_clock);
                        ahb_transfer(1'b1, op_a[15:0], op_b, op_flags[F_SIZE] ? op_c[2:0] : 3'd2);
                        expect_response(op_a[15:0], 1'b1);
                    end
                    OP_READ: begin
                        @(negedge bus_clock);
                        ahb_transfer(1'b0, op_a[15:0], 32'd0, op_flags[F_SIZE] ? op_c[2:0] : 3'd2);
                        expect_response(op_a[15:0], 1'b0);
                        read_mask = 32'hFFFFFFFF;
                    end
                    OP_MASK: begin
                        read_mask = op_a;
                    end
                    OP_RSTN: begin
                        rst_n = op_a[0];
                    end
                    OP_SYNC: begin
                        // pulse sampled at core edge (next clk_d4 edge + offset)
                        while (!d4_phase_seen)
                            @(negedge clk_core);
                        repeat (3 + op_a) @(posedge clk_core);
                        @(negedge clk_core);
                        sync_pulse = 1'b1;
                        @(negedge clk_core);
                        sync_pulse = 1'b0;
                    end
                    OP_STREAMS: begin
                        @(posedge clk_core);
                        #(quarter);
                        while (!d4_phase_seen) begin
                            @(posedge clk_core);
                            #(quarter);
                        end
                        cycle      = 0;
                        d2_cycle   = 0;
                        streams_on = 1'b1;
                    end
                    OP_ABORT: begin
                        // read that the bus reset cuts off while it waits
                        @(negedge bus_clock);
                        ahb_busy = 1'b1;
                        ahb_address(1'b0, op_a[15:0], 3'd2);
                        @(negedge bus_clock);
                        ahb_hsel   = 1'b0;
                        ahb_htrans = 2'b00;
                        for (waits = 0; waits < op_b; waits = waits + 1) begin
                            #(bus_settle);
                            if (ahb_hreadyout !== 1'b0)
                                fail("read finished before the bus reset that should cut it off");
                            @(negedge bus_clock);
                        end
                        ahb_hresetn = 1'b0;
                        @(negedge bus_clock);
                        for (waits = 1; waits < op_c; waits = waits + 1) begin
                            @(negedge bus_clock);
                            #(bus_settle);
                            if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
                                fail("ahb_hreadyout low or ahb_hresp high during ahb_hresetn");
                        end
                        // release and start the next transfer in the same cycle
                        @(negedge bus_clock);
                        ahb_hresetn = 1'b1;
                        ahb_busy = 1'b0;
                        op = op + 1;
                        op_code  = script_mem[5 * op][7:0];
                        op_flags = script_mem[5 * op][15:8];
                        op_epoch = script_mem[5 * op][19:16];
                        op_a     = script_mem[5 * op + 2];
                        op_b     = script_mem[5 * op + 3];
                        op_c     = script_mem[5 * op + 4];
                        if (op_code != OP_READ)
                            fail("bus reset not followed by a read in the script");
                        ahb_busy = 1'b1;
                        ahb_address(1'b0, op_a[15:0], 3'd2);
                        ahb_data_phase(32'd0, op_a[15:0]);
                        #(2.0 * bus_settle);
                        ahb_busy = 1'b0;
                        expect_response(op_a[15:0], 1'b0);
                        read_mask = 32'hFFFFFFFF;
                    end
                    default: begin
                        fail("unknown script operation");
                    end
                endcase
            end
            if (!ended)
                fail("script ended without an end operation");
        end
    endtask

    initial begin
        // quiet inputs and known bench state
        rst_n         = 1'b0;
        test_mode     = 1'b0;
        ahb_hresetn   = 1'b0;
        sync_pulse    = 1'b0;
        ahb_hsel      = 1'b0;
        ahb_haddr     = 16'd0;
        ahb_htrans    = 2'b00;
        ahb_hwrite    = 1'b0;
        ahb_hsize     = 3'd2;
        ahb_hwdata    = 32'd0;
        sync_seen     = 1'b0;
        phase_known   = 1'b0;
        reset_stage   = 1'b1;
        core_reset    = 1'b1;
        model_phase   = 2'd0;
        model_ref     = 2'd0;
        d2_edge       = 1'b0;
        d4_edge       = 1'b0;
        d4_edge_seen  = 1'b0;
        d4_phase_seen = 1'b0;
        d4_phase_edge = 1'b0;
        core_edges    = 0;
        clear_streams;
        tx_latency_max = 0;
        rx_latency_max = 0;
        last_res_data    = 32'd0;
        last_res_valid   = 1'b0;
        last_sched_ready = 1'b0;
        watch_outputs  = 1'b0;
        ahb_busy       = 1'b0;
        ahb_check_idle = 1'b0;
        ahb_rdata      = 32'd0;
        ahb_error      = 1'b0;
        update_cycles  = 0;
        taps           = 0;
        case_count     = 0;
        figure_flags   = 0;
        deadline       = 2000.0;

        errors     = 0;
        keep_going = $test$plusargs("keep_going");

        case_name = 0;
        if (!$value$plusargs("test=%s", case_name))
            fail("no +test= plusarg");
        while (case_name != 0) begin
            if (case_count > 0)
                clear_streams;
            load_case(case_name);
            reset_block;
            play_script;
            close_case;
            case_name = follow_on(case_name);
        end
        finish_run;
    end

    // watchdog, moved on by each case
    initial begin
        #1000;
        while ($realtime < deadline)
            #(deadline - $realtime);
        fail("watchdog expired");
        $finish;
    end

endmodule
