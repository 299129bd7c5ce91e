`timescale 1ps / 1ps

module regs_reset_tb;

    localparam FAB_PERIOD   = 5000;
    localparam D4_PERIOD    = 3764;
    localparam INPUT_DELAY  = 2500;
    localparam PHASE_STEP   = 47;
    localparam DELAY_SETS   = 4;
    localparam DELAY_MIN    = 100;
    localparam DELAY_MAX    = 380;
    localparam WAIT_LIMIT   = 40;
    localparam LOG_SIZE     = 16;
    localparam REPORT_LIMIT = 20;

    reg        clk_fab;
    reg        clk_d4;
    reg        ahb_hresetn;
    reg        rst_d4_n;
    reg        ahb_hsel;
    reg [15:0] ahb_haddr;
    reg [1:0]  ahb_htrans;
    reg        ahb_hwrite;
    reg [31:0] ahb_hwdata;

    wire [31:0]    ahb_hrdata;
    wire           ahb_hreadyout;
    wire           ahb_hresp;
    wire           cfg_write;
    wire [12:0]    cfg_address;
    wire [31:0]    cfg_write_data;
    wire [5:0]     select;
    reg  [5:0]     done;
    wire [6*32-1:0] read_data;

    sic_regs #(.TAPS(8)) dut (
        .clk_fab                (clk_fab),
        .ahb_hresetn            (ahb_hresetn),
        .clk_d4                 (clk_d4),
        .rst_d4_n               (rst_d4_n),
        .test_mode              (1'b0),
        .ahb_hsel               (ahb_hsel),
        .ahb_haddr              (ahb_haddr),
        .ahb_htrans             (ahb_htrans),
        .ahb_hwrite             (ahb_hwrite),
        .ahb_hsize              (3'd2),
        .ahb_hwdata             (ahb_hwdata),
        .ahb_hready             (ahb_hreadyout),
        .ahb_hrdata             (ahb_hrdata),
        .ahb_hreadyout          (ahb_hreadyout),
        .ahb_hresp              (ahb_hresp),
        .cfg_write              (cfg_write),
        .cfg_address            (cfg_address),
        .cfg_write_data         (cfg_write_data),
        .cfg_select_rx          (select[0]),
        .cfg_select_sched       (select[1]),
        .cfg_select_classify    (select[2]),
        .cfg_select_bank        (select[3]),
        .cfg_select_blend       (select[4]),
        .cfg_select_rls         (select[5]),
        .cfg_read_data_rx       (read_data[0*32 +: 32]),
        .cfg_read_data_sched    (read_data[1*32 +: 32]),
        .cfg_read_data_classify (read_data[2*32 +: 32]),
        .cfg_read_data_bank     (read_data[3*32 +: 32]),
        .cfg_read_data_blend    (read_data[4*32 +: 32]),
        .cfg_read_data_rls      (read_data[5*32 +: 32]),
        .cfg_done_rx            (done[0]),
        .cfg_done_sched         (done[1]),
        .cfg_done_classify      (done[2]),
        .cfg_done_bank          (done[3]),
        .cfg_done_blend         (done[4]),
        .cfg_done_rls           (done[5]),
        .cfg_error_rx           (1'b0),
        .cfg_error_sched        (1'b0),
        .cfg_error_classify     (1'b0),
        .cfg_error_bank         (1'b0),
        .cfg_error_blend        (1'b0),
        .cfg_error_rls          (1'b0)
    );

    // clocks
    initial clk_fab = 1'b0;
    always #(FAB_PERIOD / 2) clk_fab = ~clk_fab;

    // disabling the block restarts clk_d4 with its first rising edge
    // d4_offset after the current time
    integer d4_offset;

    always begin : d4_clock
        clk_d4 = 1'b0;
        #(d4_offset);
        forever begin
            clk_d4 = 1'b1;
            #(D4_PERIOD / 2);
            clk_d4 = 1'b0;
            #(D4_PERIOD - D4_PERIOD / 2);
        end
    end

    // the script compiles a copy of sic_regs whose clk_d4 half reads
    // held_address_d4, held_write_d4 and held_data_d4 in place of the held
    // registers. They are driven from here, each bit through a transport
    // delay of its own, so that the bits of one held value reach the clk_d4
    // capture at different times as they can across the placed crossing.
    integer address_delay [0:12];
    integer data_delay [0:31];
    integer write_delay;
    integer fastest;
    integer slowest;
    integer seed;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 13; bit_index = bit_index + 1) begin : address_path
            always @(dut.held_address[bit_index])
                dut.held_address_d4[bit_index] <= #(address_delay[bit_index]) dut.held_address[bit_index];
        end
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : data_path
            always @(dut.held_data[bit_index])
                dut.held_data_d4[bit_index] <= #(data_delay[bit_index]) dut.held_data[bit_index];
        end
    endgenerate

    always @(dut.held_write)
        dut.held_write_d4 <= #(write_delay) dut.held_write;

    task draw_delay;
        output integer delay;
        begin
            delay = DELAY_MIN + {$random(seed)} % (DELAY_MAX - DELAY_MIN + 1);
            if (delay < fastest)
                fastest = delay;
            if (delay > slowest)
                slowest = delay;
        end
    endtask

    task draw_delays;
        integer index;
        begin
            fastest = DELAY_MAX;
            slowest = DELAY_MIN;
            for (index = 0; index < 13; index = index + 1)
                draw_delay(address_delay[index]);
            for (index = 0; index < 32; index = index + 1)
                draw_delay(data_delay[index]);
            draw_delay(write_delay);
        end
    endtask

    // store log
    integer    store_count;
    reg [2:0]  store_unit [0:LOG_SIZE-1];
    reg [12:0] store_address [0:LOG_SIZE-1];
    reg [31:0] store_data [0:LOG_SIZE-1];

    task note_store;
        input integer unit;
        input [12:0]  address;
        input [31:0]  data;
        begin
            if (store_count < LOG_SIZE) begin
                store_unit[store_count]    = unit;
                store_address[store_count] = address;
                store_data[store_count]    = data;
            end
            store_count = store_count + 1;
        end
    endtask

    // units, a register file each, storing on the first cycle of the select
    // and answering done one cycle later
    genvar unit;
    generate
        for (unit = 0; unit < 6; unit = unit + 1) begin : units
            reg [31:0] registers [0:2047];
            reg        selected;

            assign read_data[unit*32 +: 32] = registers[cfg_address[10:0]];

            always @(posedge clk_d4) begin
                selected   <= select[unit];
                done[unit] <= select[unit] && !selected;
                if (select[unit] && !selected && cfg_write) begin
                    registers[cfg_address[10:0]] <= cfg_write_data;
                    note_store(unit, cfg_address, cfg_write_data);
                end
            end
        end
    endgenerate

    // request taken by the clk_d4 half just after the reset edge
    time reset_edge_time;
    reg  close_take;

    always @(posedge clk_d4) begin
        if (dut.link_start === 1'b1 && $time >= reset_edge_time && $time - reset_edge_time <= DELAY_MAX)
            close_take = 1'b1;
    end

    // register map
    function [15:0] writable_address;
        input integer pick;
        begin
            case (pick % 10)
                0: writable_address = 16'h1000;
                1: writable_address = 16'h3000;
                2: writable_address = 16'h3004;
                3: writable_address = 16'h3008;
                4: writable_address = 16'h317C;
                5: writable_address = 16'h5000;
                6: writable_address = 16'h503C;
                7: writable_address = 16'h5040;
                8: writable_address = 16'h7000;
                default: writable_address = 16'h7004;
            endcase
        end
    endfunction

    function [8*8-1:0] unit_name;
        input integer unit;
        begin
            case (unit)
                0:       unit_name = "rx";
                1:       unit_name = "sched";
                2:       unit_name = "classify";
                3:       unit_name = "bank";
                4:       unit_name = "blend";
                default: unit_name = "rls";
            endcase
        end
    endfunction

    function integer unit_of;
        input [15:0] address;
        begin
            case (address[14:12])
                3'd1:       unit_of = 0;
                3'd2:       unit_of = 1;
                3'd3:       unit_of = 2;
                3'd4, 3'd5: unit_of = 3;
                3'd6:       unit_of = 4;
                default:    unit_of = 5;
            endcase
        end
    endfunction

    // bus
    task address_phase;
        input [15:0] address;
        begin
            ahb_hsel   = 1'b1;
            ahb_htrans = 2'b10;
            ahb_hwrite = 1'b1;
            ahb_haddr  = address;
        end
    endtask

    task data_phase;
        input [31:0] data;
        begin
            ahb_hsel   = 1'b0;
            ahb_htrans = 2'b00;
            ahb_hwrite = 1'b0;
            ahb_hwdata = data;
        end
    endtask

    // trials
    integer trials;
    integer close_takes;
    integer whole_writes;
    integer corrupt_stores;
    integer lost_transfers;
    integer reported;
    reg [8*120-1:0] condition;

    task report;
        input [8*200-1:0] text;
        begin
            if (reported < REPORT_LIMIT)
                $display("REGS RESET FAIL trial %0d (%0s): %0s", trials, condition, text);
            reported = reported + 1;
        end
    endtask

    task check_stores;
        input [15:0] first_address;
        input [31:0] first_data;
        input [15:0] second_address;
        input [31:0] second_data;
        integer index;
        integer first_seen;
        integer second_seen;
        reg [15:0] address;
        reg [8*200-1:0] text;
        begin
            first_seen  = 0;
            second_seen = 0;
            for (index = 0; index < store_count && index < LOG_SIZE; index = index + 1) begin
                address = {1'b0, store_address[index], 2'b00};
                if (address == first_address && store_data[index] == first_data
                        && store_unit[index] == unit_of(first_address) && first_seen == 0) begin
                    first_seen = 1;
                end else if (address == second_address && store_data[index] == second_data
                        && store_unit[index] == unit_of(second_address) && second_seen == 0) begin
                    second_seen = 1;
                end else begin
                    $sformat(text, "store of %h at %h in the %0s unit, write in flight %h at %h, next write %h at %h",
                             store_data[index], address, unit_name(store_unit[index]), first_data, first_address,
                             second_data, second_address);
                    report(text);
                    corrupt_stores = corrupt_stores + 1;
                end
            end
            if (store_count > LOG_SIZE) begin
                $sformat(text, "%0d stores, more than the log holds", store_count);
                report(text);
                corrupt_stores = corrupt_stores + store_count - LOG_SIZE;
            end
            if (second_seen == 0) begin
                $sformat(text, "no store of the write of %h at %h after the reset", second_data, second_address);
                report(text);
                lost_transfers = lost_transfers + 1;
            end
            whole_writes = whole_writes + first_seen;
            store_count = 0;
        end
    endtask

    task run_trial;
        input integer phase;
        input integer edges_after;
        input integer input_delay;
        input integer reset_edges;
        integer    pick;
        reg [15:0] first_address;
        reg [15:0] second_address;
        reg [31:0] first_data;
        reg [31:0] second_data;
        integer    waits;
        reg [8*200-1:0] text;
        begin
            trials = trials + 1;
            $sformat(condition, "clk_d4 phase %0d ps, %0d-edge reset applied %0d edges after the request, %0d ps input delay",
                     phase, reset_edges, edges_after, input_delay);
            pick           = {$random(seed)} % 10;
            first_address  = writable_address(pick);
            second_address = writable_address(pick + 1 + {$random(seed)} % 9);
            first_data  = $random(seed);
            second_data = ~first_data;

            // bus reset with clk_d4 restarted at the new phase
            @(posedge clk_fab);
            #(INPUT_DELAY) ahb_hresetn = 1'b0;
            @(posedge clk_fab);
            d4_offset = phase;
            disable d4_clock;
            repeat (6) @(posedge clk_fab);
            #(INPUT_DELAY) ahb_hresetn = 1'b1;

            // write in flight, its request going up one edge after its address phase
            repeat (9) @(posedge clk_fab);
            #(INPUT_DELAY) address_phase(first_address);
            @(posedge clk_fab);
            reset_edge_time = 64'hffff_ffff_ffff;
            close_take = 1'b0;
            fork
                #(INPUT_DELAY) data_phase(first_data);
                begin
                    repeat (edges_after) @(posedge clk_fab);
                    #(input_delay) ahb_hresetn = 1'b0;
                end
            join
            @(posedge clk_fab);
            reset_edge_time = $time;

            // release, and a new write sampled at the first edge after it
            repeat (reset_edges - 1) @(posedge clk_fab);
            #(input_delay) ahb_hresetn = 1'b1;
            #(INPUT_DELAY - input_delay) address_phase(second_address);
            @(posedge clk_fab);
            #(INPUT_DELAY) data_phase(second_data);
            waits = 0;
            while (ahb_hreadyout !== 1'b1 && waits < WAIT_LIMIT) begin
                @(posedge clk_fab);
                #(INPUT_DELAY);
                waits = waits + 1;
            end
            if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
                $sformat(text, "write of %h at %h after the reset answered hreadyout %b hresp %b after %0d cycles",
                         second_data, second_address, ahb_hreadyout, ahb_hresp, waits);
                report(text);
                lost_transfers = lost_transfers + 1;
            end

            repeat (4) @(posedge clk_fab);
            close_takes = close_takes + close_take;
            check_stores(first_address, first_data, second_address, second_data);
        end
    endtask

    integer delay_set;
    integer phase;
    integer edges_after;
    integer input_delay;
    integer reset_edges;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        trials          = 0;
        close_takes     = 0;
        whole_writes    = 0;
        corrupt_stores  = 0;
        lost_transfers  = 0;
        reported        = 0;
        store_count     = 0;
        reset_edge_time = 64'hffff_ffff_ffff;
        close_take      = 1'b0;
        d4_offset       = 1000;
        done            = 6'd0;
        rst_d4_n        = 1'b0;
        ahb_hresetn     = 1'b0;
        data_phase(32'd0);
        ahb_haddr = 16'd0;
        draw_delays;

        repeat (6) @(posedge clk_d4);
        rst_d4_n = 1'b1;

        for (delay_set = 0; delay_set < DELAY_SETS; delay_set = delay_set + 1) begin
            if (delay_set > 0)
                draw_delays;
            $display("delay set %0d: held bits %0d to %0d ps, held_write %0d ps", delay_set, fastest, slowest,
                     write_delay);
            // the earliest reset input comes 10 ps after the edge, because one
            // at the edge itself would race the clk_fab sampling in simulation
            for (phase = 1; phase < D4_PERIOD; phase = phase + PHASE_STEP)
                for (edges_after = 0; edges_after < 4; edges_after = edges_after + 1)
                    for (input_delay = 0; input_delay <= INPUT_DELAY; input_delay = input_delay + 250)
                        for (reset_edges = 1; reset_edges <= 4; reset_edges = reset_edges + 3)
                            run_trial(phase, edges_after, input_delay > 0 ? input_delay : 10, reset_edges);
        end

        if (trials > 0 && close_takes > 0 && corrupt_stores == 0 && lost_transfers == 0)
            $display("REGS RESET PASS: %0d trials, %0d with the request taken within %0d ps after the reset edge, %0d writes in flight made whole, none corrupt",
                     trials, close_takes, DELAY_MAX, whole_writes);
        else
            $display("REGS RESET FAIL: %0d trials, %0d with the request taken within %0d ps after the reset edge, %0d corrupt stores, %0d transfers after the reset lost",
                     trials, close_takes, DELAY_MAX, corrupt_stores, lost_transfers);
        $finish;
    end

endmodule
