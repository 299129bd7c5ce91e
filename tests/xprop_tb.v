`timescale 1ns / 1ps

module xprop_tb;

    localparam real CORE_PERIOD = 0.9412;
    localparam real FAB_PERIOD  = 5.0;

    reg clk_core;
    reg clk_fab;
    reg rst_n;
    reg ahb_hresetn;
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
        .ahb_hresetn   (ahb_hresetn),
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

    initial clk_core = 1'b0;
    always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

    initial clk_fab = 1'b0;
    always #(FAB_PERIOD / 2.0) clk_fab = ~clk_fab;

    integer unknown;
    integer checked;
    reg     watching;

    task report;
        input [8*16-1:0] name;
        input [31:0]     value;
        begin
            if (^value === 1'bx) begin
                if (unknown < 20)
                    $display("XPROP FAIL at %0.3f ns: %0s = %b", $realtime, name, value);
                unknown = unknown + 1;
            end
        end
    endtask

    // every output on every edge of either clock once the sequence is over
    always @(clk_core or clk_fab) begin
        if (watching) begin
            #0.1;
            report("res_valid", {31'd0, res_valid});
            report("sched_ready", {31'd0, sched_ready});
            report("ahb_hreadyout", {31'd0, ahb_hreadyout});
            report("ahb_hresp", {31'd0, ahb_hresp});
            report("res_data", res_data);
            report("ahb_hrdata", ahb_hrdata);
            report("scan_out", {24'd0, scan_out});
            // an unknown gate output still gives 0-to-x edges that reset the flops behind it
            report("divided clocks", {24'd0, dut.clk_d2, dut.clk_d4_rx, dut.clk_d4_sched, dut.clk_d4_classify,
                                      dut.clk_d4_bank, dut.clk_d4_blend, dut.clk_d4_rls, dut.clk_d4_regs});
            checked = checked + 1;
        end
    end

    initial begin
        unknown     = 0;
        checked     = 0;
        watching    = 1'b0;
        rst_n       = 1'b0;
        ahb_hresetn = 1'b0;
        sync_pulse  = 1'b0;

        // reset sequence: sync pulse inside reset, clocks running, bus reset released on a clk_fab edge
        repeat (20) @(negedge clk_core);
        if (!$test$plusargs("no_sync")) begin
            sync_pulse = 1'b1;
            @(negedge clk_core);
            sync_pulse = 1'b0;
        end
        repeat (40) @(negedge clk_core);
        @(posedge clk_fab);
        #0.2;
        ahb_hresetn = 1'b1;
        repeat (4) @(negedge clk_core);
        rst_n = 1'b1;
        repeat (16) @(negedge clk_core);

        watching = 1'b1;
        repeat (400) @(negedge clk_core);
        watching = 1'b0;
        #1;

        if (unknown == 0 && checked > 0)
            $display("XPROP PASS: %0d samples of every control output known", checked);
        else
            $display("XPROP FAIL: %0d unknown samples in %0d", unknown, checked);
        $finish;
    end

endmodule
