`timescale 1ns / 1ps

module phase_tb;

    localparam real CORE_PERIOD = 0.9412;
    localparam real FAB_PERIOD  = 5.0;

    reg clk_core;
    reg clk_fab;
    reg rst_n;
    reg sync_pulse;

    wire [7:0]  scan_out;
    wire [31:0] res_data;
    wire        res_valid;
    wire        sched_ready;
    wire [31:0] ahb_hrdata;
    wire        ahb_hreadyout;
    wire        ahb_hresp;

    sic dut (
        .clk_core      (clk_core),
        .clk_fab       (clk_fab),
        .rst_n         (rst_n),
        .sync_pulse    (sync_pulse),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out),
        .tx_data       (32'd0),
        .tx_valid      (1'b0),
        .rx_data       (32'd0),
        .rx_valid      (1'b0),
        .res_data      (res_data),
        .res_valid     (res_valid),
        .sched_data    (32'd0),
        .sched_valid   (1'b0),
        .sched_ready   (sched_ready),
        .ahb_hresetn   (1'b0),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (16'd0),
        .ahb_htrans    (2'd0),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd2),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp)
    );

    // every divider gate output
    wire [7:0] divided = {dut.clk_d4_regs, dut.clk_d4_rls, dut.clk_d4_blend, dut.clk_d4_bank,
                          dut.clk_d4_classify, dut.clk_d4_sched, dut.clk_d4_rx, dut.clk_d2};

    initial clk_core = 1'b0;
    always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

    initial clk_fab = 1'b0;
    always #(FAB_PERIOD / 2.0) clk_fab = ~clk_fab;

    // reference divider built from the phase rules
    integer edge_count;
    integer errors;
    reg     sync_seen;
    reg     sync_in_reset;
    reg     model_known;
    reg     compare;
    reg     core_reset;
    reg     reset_stage;
    reg [1:0] model_phase;
    reg [1:0] model_ref;
    reg [1:0] phase_next;
    reg [1:0] ref_next;
    reg     expect_d2;
    reg     expect_d4;

    integer last_d2;
    integer last_d4;
    integer event_edge;
    integer event_first;
    integer event_gap;
    integer event_release;
    integer event_aligned;
    integer d2_min;
    integer d2_max;
    integer d4_min;
    integer d4_max;
    integer d2_seen [0:2];
    integer d4_seen [0:2];
    integer d2_count;
    integer d4_count;
    reg     event_open;
    reg     event_in_reset;
    integer event_offset;
    reg [8*8-1:0] event_name;
    integer event_errors;
    reg [8*4-1:0] e0_text;
    integer first_offset;
    integer gap;
    integer case_pulses;
    integer d2_excess;
    integer d4_excess;
    integer d2_stretched;
    integer d4_stretched;

    initial begin
        edge_count  = 0;
        errors      = 0;
        sync_seen   = 1'b0;
        sync_in_reset = 1'b0;
        model_known = 1'b0;
        compare     = 1'b0;
        core_reset  = 1'b1;
        reset_stage = 1'b1;
        model_phase = 2'd0;
        model_ref   = 2'd0;
        last_d2     = -1;
        last_d4     = -1;
        event_open  = 1'b0;
        event_first = -1;
        event_errors = 0;

    end

    task fail;
        input [8*64-1:0] what;
        input integer expected;
        input integer seen;
        begin
            $display("PHASE FAIL at %0.3f ns, core edge %0d (c%0s%0d): %0s expected %0d seen %0d",
                     $realtime, edge_count - 1, edge_count - 1 >= event_edge ? "+" : "-",
                     edge_count - 1 >= event_edge ? edge_count - 1 - event_edge : event_edge - edge_count + 1,
                     what, expected, seen);
            errors = errors + 1;
            event_errors = event_errors + 1;
        end
    endtask

    always @(posedge clk_core) begin
        edge_count <= edge_count + 1;

        // core domain reset through its two-flop synchronizer
        reset_stage <= !rst_n;
        core_reset  <= reset_stage;

        ref_next = sync_seen ? 2'd1 : model_ref + 2'd1;
        // a pulse sampled while the core domain is in reset loads the phase
        // on the next edge, even where reset ends on that edge
        if (sync_in_reset)
            phase_next = 2'd1;
        else if (model_phase == model_ref || model_phase != 2'd0)
            phase_next = model_phase + 2'd1;
        else
            phase_next = model_phase;

        // a pulse passes on an edge that starts phase 0 (both clocks) or 2 (clk_d2)
        expect_d4 = model_known && phase_next == 2'd0 && model_phase != 2'd0;
        expect_d2 = model_known && phase_next[0] == 1'b0 && phase_next != model_phase;

        // the edge after the first pulse still depends on the unknown phase
        if (sync_seen)
            model_known <= 1'b1;
        compare <= model_known;
        model_phase <= phase_next;
        model_ref   <= ref_next;
        sync_seen   <= sync_pulse;
        sync_in_reset <= sync_pulse && core_reset;
    end

    // compare the gate outputs a quarter period after each edge
    always @(posedge clk_core) begin : observe
        integer index;
        reg seen_d2;
        reg seen_d4;
        #(CORE_PERIOD / 4.0);
        seen_d2 = divided[0];
        seen_d4 = divided[1];
        if (event_open && event_first >= 0 && edge_count - 1 > event_first) begin
            if (seen_d2 === 1'b1)
                $display("rise clk_d2 edge %0d c%0s%0d", edge_count - 1, edge_count - 1 >= event_edge ? "+" : "-",
                         edge_count - 1 >= event_edge ? edge_count - 1 - event_edge : event_edge - edge_count + 1);
            if (seen_d4 === 1'b1)
                $display("rise clk_d4 edge %0d c%0s%0d", edge_count - 1, edge_count - 1 >= event_edge ? "+" : "-",
                         edge_count - 1 >= event_edge ? edge_count - 1 - event_edge : event_edge - edge_count + 1);
        end
        if (compare) begin
            for (index = 2; index < 8; index = index + 1)
                if (divided[index] !== divided[1])
                    fail("clk_d4 gates disagree, gate index", 1, index);
            if (seen_d2 !== expect_d2)
                fail("clk_d2 rising edge", expect_d2, seen_d2);
            if (seen_d4 !== expect_d4)
                fail("clk_d4 rising edge", expect_d4, seen_d4);
        end
        // every pulse may stretch one divided cycle by up to three core
        // cycles, and a second pulse before E0 may stretch the cycle that the
        // first one stretched, by up to six in all
        if (seen_d2 === 1'b1) begin
            if (last_d2 >= 0 && event_open) begin
                if (edge_count - 1 - last_d2 < d2_min) d2_min = edge_count - 1 - last_d2;
                if (edge_count - 1 - last_d2 > d2_max) d2_max = edge_count - 1 - last_d2;
            end
            if (event_open && last_d2 >= 0 && edge_count - 1 - last_d2 < 2)
                fail("shortened clk_d2 cycle, core cycles", 2, edge_count - 1 - last_d2);
            if (event_open && last_d2 >= 0 && edge_count - 1 - last_d2 > 2) begin
                d2_excess    = d2_excess + edge_count - 1 - last_d2 - 2;
                d2_stretched = d2_stretched + 1;
                if (d2_excess > 3 * case_pulses)
                    fail("clk_d2 stretch in core cycles, three a pulse,", 3 * case_pulses, d2_excess);
                if (d2_stretched > case_pulses)
                    fail("stretched clk_d2 cycles, one a pulse,", case_pulses, d2_stretched);
            end
            if (event_open && event_first >= 0 && edge_count - 1 > event_first && d2_count < 3) begin
                d2_seen[d2_count] = edge_count - 1 - event_edge;
                d2_count = d2_count + 1;
            end
            last_d2 = edge_count - 1;
        end
        if (seen_d4 === 1'b1) begin
            if (last_d4 >= 0 && event_open) begin
                if (edge_count - 1 - last_d4 < d4_min) d4_min = edge_count - 1 - last_d4;
                if (edge_count - 1 - last_d4 > d4_max) d4_max = edge_count - 1 - last_d4;
            end
            if (event_open && last_d4 >= 0 && edge_count - 1 - last_d4 < 4)
                fail("shortened clk_d4 cycle, core cycles", 4, edge_count - 1 - last_d4);
            if (event_open && last_d4 >= 0 && edge_count - 1 - last_d4 > 4) begin
                d4_excess    = d4_excess + edge_count - 1 - last_d4 - 4;
                d4_stretched = d4_stretched + 1;
                if (d4_excess > 3 * case_pulses)
                    fail("clk_d4 stretch in core cycles, three a pulse,", 3 * case_pulses, d4_excess);
                if (d4_stretched > case_pulses)
                    fail("stretched clk_d4 cycles, one a pulse,", case_pulses, d4_stretched);
            end
            if (event_open && event_first >= 0 && edge_count - 1 > event_first && d4_count < 3) begin
                d4_seen[d4_count] = edge_count - 1 - event_edge;
                d4_count = d4_count + 1;
            end
            last_d4 = edge_count - 1;
        end
        if (event_open && sync_pulse === 1'b1)
            case_pulses = case_pulses + 1;

        // after the realignment every edge is on the commanded grid
        if (event_open && event_edge >= 0 && event_aligned >= 0 && edge_count - 1 >= event_aligned) begin
            if (seen_d4 !== (((edge_count - 1 - event_edge) % 4) == 0))
                fail("clk_d4 off the c+4+4n grid, edge minus c", 0, edge_count - 1 - event_edge);
            if (seen_d2 !== (((edge_count - 1 - event_edge) % 2) == 0))
                fail("clk_d2 off the c+2+2n grid, edge minus c", 0, edge_count - 1 - event_edge);
        end
        if (event_open && event_edge >= 0 && event_aligned < 0 && seen_d4 === 1'b1
                && edge_count - 1 >= event_edge + 4) begin
            if (((edge_count - 1 - event_edge) % 4) == 0)
                event_aligned = edge_count - 1;
            else
                fail("first clk_d4 edge after c+4 off the grid, edge minus c", 4, edge_count - 1 - event_edge);
        end

        // both divided clocks low in the second half of the core cycle
        @(negedge clk_core);
        #(CORE_PERIOD / 4.0);
        if (compare && divided !== 8'd0)
            fail("divided clock high while clk_core is low, gates", 0, divided);
    end

    // first pulse sampled at core edge E + 4 + offset for a clk_d4 rise E,
    // the last one at c, gap core cycles later; the rule and E0 follow the
    // last pulse
    task pulse;
        input integer offset;
        input integer gap;
        input integer lead;
        begin
            @(posedge clk_core);
            #(CORE_PERIOD / 2.0);
            while (last_d4 != edge_count - 1) begin
                @(posedge clk_core);
                #(CORE_PERIOD / 2.0);
            end
            repeat (3 + offset - (lead > 0 ? lead : 0)) @(posedge clk_core);
            @(negedge clk_core);

            // rst_n first sampled high lead core cycles before the pulse
            if (lead >= 0)
                rst_n = 1'b1;
            if (lead > 0)
                repeat (lead) @(negedge clk_core);

            event_first = edge_count;
            event_edge  = edge_count + gap;
            sync_pulse  = 1'b1;
            if (gap > 0) begin
                @(negedge clk_core);
                sync_pulse = gap == 1;
                if (gap > 1)
                    repeat (gap - 1) @(negedge clk_core);
                sync_pulse = 1'b1;
            end
            @(negedge clk_core);
            sync_pulse = 1'b0;
        end
    endtask

    task run_case;
        input [8*8-1:0] name;
        input integer offset;
        input integer gap;
        input integer lead;
        begin
            repeat (13) @(posedge clk_core);
            event_name     = name;
            event_in_reset = !rst_n;
            event_offset   = offset;
            event_gap      = gap;
            event_release  = lead;
            event_edge     = -1;
            event_first    = -1;
            event_aligned  = -1;
            event_errors   = 0;
            d2_min = 99; d2_max = 0; d4_min = 99; d4_max = 0;
            d2_count = 0; d4_count = 0;
            d2_excess = 0; d4_excess = 0; d2_stretched = 0; d4_stretched = 0;
            case_pulses = 0;
            d2_seen[0] = -1; d2_seen[1] = -1; d2_seen[2] = -1;
            d4_seen[0] = -1; d4_seen[1] = -1; d4_seen[2] = -1;
            event_open = 1'b1;
            pulse(offset, gap, lead);
            repeat (24) @(posedge clk_core);
            #(CORE_PERIOD / 2.0);
            event_open = 1'b0;
            if (event_aligned < 0) begin
                fail("no aligned clk_d4 edge within 24 core cycles", 1, 0);
                e0_text = "none";
            end else begin
                $sformat(e0_text, "%0d", event_aligned - event_edge);
            end
            $display("%-8s %-5s %6d %3d %6d   %3d %3d %3d    %3d %3d %3d   %4s   %1d-%1d   %1d-%1d   %0s",
                     name, lead > 0 ? "c-1" : lead == 0 ? "c" : event_in_reset ? "low" : "high",
                     offset, gap, event_edge,
                     d2_seen[0], d2_seen[1], d2_seen[2], d4_seen[0], d4_seen[1], d4_seen[2],
                     e0_text,
                     d2_min, d2_max, d4_min, d4_max, event_errors == 0 ? "ok" : "FAIL");
        end
    endtask

    initial begin
        rst_n      = 1'b0;
        sync_pulse = 1'b0;

        // first pulse in reset gives the divider a known phase
        repeat (20) @(negedge clk_core);
        sync_pulse = 1'b1;
        @(negedge clk_core);
        sync_pulse = 1'b0;
        repeat (12) @(posedge clk_core);

        $display("case     rst_n offset gap      c   clk_d2 edges - c   clk_d4 edges - c   E0-c   d2     d4     result");
        run_case("reset", 0, 0, -1);
        run_case("reset", 1, 0, -1);
        run_case("reset", 2, 0, -1);
        run_case("reset", 3, 0, -1);

        @(negedge clk_core);
        rst_n = 1'b1;
        repeat (20) @(posedge clk_core);

        run_case("running", 0, 0, -1);
        run_case("running", 1, 0, -1);
        run_case("running", 2, 0, -1);
        run_case("running", 3, 0, -1);
        run_case("running", 0, 0, -1);

        // second pulse before the restart of the first
        run_case("pair", 0, 1, -1);
        for (first_offset = 1; first_offset < 4; first_offset = first_offset + 1)
            for (gap = 1; gap < 4; gap = gap + 1)
                run_case("pair", first_offset, gap, -1);

        // pulse on the edge that first samples rst_n high, where the core
        // domain is still in reset for two edges, so the pulse loads the phase
        for (first_offset = 0; first_offset < 4; first_offset = first_offset + 1) begin
            @(negedge clk_core);
            rst_n = 1'b0;
            repeat (20) @(posedge clk_core);
            run_case("release", first_offset, 0, 0);
        end

        // pulse one edge later, sampled in reset and acting on the counter at
        // the edge where the core domain leaves reset; the model takes it as a
        // pulse outside reset
        for (first_offset = 0; first_offset < 4; first_offset = first_offset + 1) begin
            @(negedge clk_core);
            rst_n = 1'b0;
            repeat (20) @(posedge clk_core);
            run_case("release", first_offset, 0, 1);
        end

        if (errors == 0)
            $display("PHASE PASS");
        else
            $display("PHASE FAIL: %0d wrong edges or cycles", errors);
        $finish;
    end

    initial begin
        #20000;
        $display("PHASE FAIL: watchdog");
        $finish;
    end

endmodule
