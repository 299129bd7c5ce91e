module sic #(
    parameter TAPS = 8
) (
    input         clk_core,
    input         clk_fab,
    input         rst_n,
    input         sync_pulse,
    input         test_mode,
    input         scan_en,
    input  [7:0]  scan_in,
    output [7:0]  scan_out,

    input  [31:0] tx_data,
    input         tx_valid,

    input  [31:0] rx_data,
    input         rx_valid,
    output [31:0] res_data,
    output        res_valid,

    input  [31:0] sched_data,
    input         sched_valid,
    output        sched_ready,

    input         ahb_hresetn,
    input         ahb_hsel,
    input  [15:0] ahb_haddr,
    input  [1:0]  ahb_htrans,
    input         ahb_hwrite,
    input  [2:0]  ahb_hsize,
    input  [31:0] ahb_hwdata,
    input         ahb_hready,
    output [31:0] ahb_hrdata,
    output        ahb_hreadyout,
    output        ahb_hresp
);

    localparam SET_BITS = TAPS * 32;
    localparam D4_GATES = 7;

    // chains are stitched after placement
    assign scan_out = 8'd0;

    // clock generation and divider gates
    wire                d2_enable;
    wire [D4_GATES-1:0] d4_enable;
    wire                d2_tick;
    wire                d4_tick;
    wire                restart;
    wire                rst_core_n;
    wire                rst_d2_n;
    wire                rst_d4_n;

    wire clk_d2;
    wire clk_d4_rx;
    wire clk_d4_sched;
    wire clk_d4_classify;
    wire clk_d4_bank;
    wire clk_d4_blend;
    wire clk_d4_rls;
    wire clk_d4_regs;
    wire clk_fab_tree;

    sic_clkgen #(.D4_GATES(D4_GATES)) u_clkgen (
        .clk        (clk_core),
        .rst_n      (rst_core_n),
        .sync_pulse (sync_pulse),
        .d2_enable  (d2_enable),
        .d4_enable  (d4_enable),
        .d2_tick    (d2_tick),
        .d4_tick    (d4_tick),
        .restart    (restart)
    );

    sic_clock_gate u_div_d2          (.clk(clk_core), .enable(d2_enable),    .test_enable(test_mode), .gated_clk(clk_d2));
    sic_clock_gate u_div_d4_rx       (.clk(clk_core), .enable(d4_enable[0]), .test_enable(test_mode), .gated_clk(clk_d4_rx));
    sic_clock_gate u_div_d4_sched    (.clk(clk_core), .enable(d4_enable[1]), .test_enable(test_mode), .gated_clk(clk_d4_sched));
    sic_clock_gate u_div_d4_classify (.clk(clk_core), .enable(d4_enable[2]), .test_enable(test_mode), .gated_clk(clk_d4_classify));
    sic_clock_gate u_div_d4_bank     (.clk(clk_core), .enable(d4_enable[3]), .test_enable(test_mode), .gated_clk(clk_d4_bank));
    sic_clock_gate u_div_d4_blend    (.clk(clk_core), .enable(d4_enable[4]), .test_enable(test_mode), .gated_clk(clk_d4_blend));
    sic_clock_gate u_div_d4_rls      (.clk(clk_core), .enable(d4_enable[5]), .test_enable(test_mode), .gated_clk(clk_d4_rls));
    sic_clock_gate u_div_d4_regs     (.clk(clk_core), .enable(d4_enable[6]), .test_enable(test_mode), .gated_clk(clk_d4_regs));

    // in shift the fabric domain runs on the core clock
    sic_clock_mux u_fab_mux (
        .clk_0   (clk_fab),
        .clk_1   (clk_core),
        .select  (test_mode),
        .clk_out (clk_fab_tree)
    );

    // resets
    sic_reset_sync u_rst_core (.clk(clk_core),    .rst_n_in(rst_n), .test_mode(test_mode), .rst_n_out(rst_core_n));
    sic_reset_sync u_rst_d2   (.clk(clk_d2),      .rst_n_in(rst_n), .test_mode(test_mode), .rst_n_out(rst_d2_n));
    sic_reset_sync u_rst_d4   (.clk(clk_d4_regs), .rst_n_in(rst_n), .test_mode(test_mode), .rst_n_out(rst_d4_n));

    // transmit path
    wire [31:0] sample_data;
    wire        sample_valid;
    wire        sample_odd;

    sic_tx_in u_tx_in (
        .clk          (clk_d2),
        .rst_n        (rst_d2_n),
        .restart      (restart),
        .tx_data      (tx_data),
        .tx_valid     (tx_valid),
        .sample_data  (sample_data),
        .sample_valid (sample_valid),
        .sample_odd   (sample_odd)
    );

    wire [31:0] term_1;
    wire [31:0] term_3;
    wire [31:0] term_5;
    wire [15:0] term_power;
    wire        term_valid;
    wire        term_odd;

    sic_basis u_basis (
        .clk          (clk_core),
        .rst_n        (rst_core_n),
        .restart      (restart),
        .scan_en      (scan_en),
        .d2_tick      (d2_tick),
        .sample_data  (sample_data),
        .sample_valid (sample_valid),
        .sample_odd   (sample_odd),
        .term_1       (term_1),
        .term_3       (term_3),
        .term_5       (term_5),
        .term_power   (term_power),
        .term_valid   (term_valid),
        .term_odd     (term_odd)
    );

    wire [SET_BITS-1:0] active_set;
    wire                start_valid;
    wire [15:0]         start_index;
    wire [15:0]         start_power_0;
    wire [15:0]         start_power_1;
    wire                index_valid;
    wire                est_valid;
    wire [15:0]         est_index;
    wire [31:0]         est_data;
    wire                snap_request;
    wire [15:0]         snap_target;
    wire                snap_valid;
    wire [15:0]         snap_index;
    wire [SET_BITS-1:0] snap_data;

    sic_kernel #(.TAPS(TAPS)) u_kernel (
        .clk           (clk_core),
        .rst_n         (rst_core_n),
        .restart       (restart),
        .scan_en       (scan_en),
        .d4_tick       (d4_tick),
        .term_1        (term_1),
        .term_3        (term_3),
        .term_5        (term_5),
        .term_power    (term_power),
        .term_valid    (term_valid),
        .term_odd      (term_odd),
        .active_set    (active_set),
        .start_valid   (start_valid),
        .start_index   (start_index),
        .start_power_0 (start_power_0),
        .start_power_1 (start_power_1),
        .index_valid   (index_valid),
        .est_valid     (est_valid),
        .est_index     (est_index),
        .est_data      (est_data),
        .snap_request  (snap_request),
        .snap_target   (snap_target),
        .snap_valid    (snap_valid),
        .snap_index    (snap_index),
        .snap_data     (snap_data)
    );

    // configuration bus from the control port, clk_d4 side
    wire        cfg_write;
    wire [12:0] cfg_address;
    wire [31:0] cfg_write_data;
    wire        cfg_select_rx;
    wire        cfg_select_sched;
    wire        cfg_select_classify;
    wire        cfg_select_bank;
    wire        cfg_select_blend;
    wire        cfg_select_rls;
    wire [31:0] cfg_read_data_rx;
    wire [31:0] cfg_read_data_sched;
    wire [31:0] cfg_read_data_classify;
    wire [31:0] cfg_read_data_bank;
    wire [31:0] cfg_read_data_blend;
    wire [31:0] cfg_read_data_rls;
    wire        cfg_done_rx;
    wire        cfg_done_sched;
    wire        cfg_done_classify;
    wire        cfg_done_bank;
    wire        cfg_done_blend;
    wire        cfg_done_rls;
    wire        cfg_error_rx;
    wire        cfg_error_sched;
    wire        cfg_error_classify;
    wire        cfg_error_bank;
    wire        cfg_error_blend;
    wire        cfg_error_rls;

    // receive path
    wire        resid_valid;
    wire [15:0] resid_index;
    wire [31:0] resid_data;

    sic_rx u_rx (
        .clk             (clk_d4_rx),
        .rst_n           (rst_d4_n),
        .restart         (restart),
        .rx_data         (rx_data),
        .rx_valid        (rx_valid),
        .res_data        (res_data),
        .res_valid       (res_valid),
        .est_valid       (est_valid),
        .est_index       (est_index),
        .est_data        (est_data),
        .resid_valid     (resid_valid),
        .resid_index     (resid_index),
        .resid_data      (resid_data),
        .cfg_select      (cfg_select_rx),
        .cfg_write       (cfg_write),
        .cfg_address     (cfg_address),
        .cfg_write_data  (cfg_write_data),
        .cfg_read_data   (cfg_read_data_rx),
        .cfg_done        (cfg_done_rx),
        .cfg_error       (cfg_error_rx)
    );

    // symbol boundaries
    wire        head_valid;
    wire [15:0] head_index;
    wire [3:0]  head_amp_state;
    wire [11:0] head_window;
    wire        head_claim;
    wire        head_pop;

    sic_sched u_sched (
        .clk             (clk_d4_sched),
        .rst_n           (rst_d4_n),
        .restart         (restart),
        .sched_data      (sched_data),
        .sched_valid     (sched_valid),
        .sched_ready     (sched_ready),
        .start_valid     (start_valid),
        .start_index     (start_index),
        .index_valid     (index_valid),
        .head_valid      (head_valid),
        .head_index      (head_index),
        .head_amp_state  (head_amp_state),
        .head_window     (head_window),
        .head_claim      (head_claim),
        .head_pop        (head_pop),
        .cfg_select      (cfg_select_sched),
        .cfg_write       (cfg_write),
        .cfg_address     (cfg_address),
        .cfg_write_data  (cfg_write_data),
        .cfg_read_data   (cfg_read_data_sched),
        .cfg_done        (cfg_done_sched),
        .cfg_error       (cfg_error_sched)
    );

    wire        swap_event;
    wire [15:0] swap_index;
    wire [11:0] swap_window;
    wire        select_request;
    wire        select_valid;
    wire [5:0]  select_set_a;
    wire [5:0]  select_set_b;
    wire [8:0]  select_weight;

    sic_classify u_classify (
        .clk             (clk_d4_classify),
        .rst_n           (rst_d4_n),
        .restart         (restart),
        .scan_en         (scan_en),
        .start_valid     (start_valid),
        .start_power_0   (start_power_0),
        .start_power_1   (start_power_1),
        .swap_event      (swap_event),
        .select_request  (select_request),
        .select_amp_state(head_amp_state),
        .select_valid    (select_valid),
        .select_set_a    (select_set_a),
        .select_set_b    (select_set_b),
        .select_weight   (select_weight),
        .cfg_select      (cfg_select_classify),
        .cfg_write       (cfg_write),
        .cfg_address     (cfg_address),
        .cfg_write_data  (cfg_write_data),
        .cfg_read_data   (cfg_read_data_classify),
        .cfg_done        (cfg_done_classify),
        .cfg_error       (cfg_error_classify)
    );

    // kernel bank
    wire                blend_read_request;
    wire [5:0]          blend_read_set;
    wire                blend_read_done;
    wire [SET_BITS-1:0] blend_read_data;

    sic_bank #(.TAPS(TAPS)) u_bank (
        .clk                (clk_d4_bank),
        .rst_n              (rst_d4_n),
        .scan_en            (scan_en),
        .blend_read_request (blend_read_request),
        .blend_read_set     (blend_read_set),
        .blend_read_done    (blend_read_done),
        .blend_read_data    (blend_read_data),
        .cfg_select         (cfg_select_bank),
        .cfg_write          (cfg_write),
        .cfg_address        (cfg_address),
        .cfg_write_data     (cfg_write_data),
        .cfg_read_data      (cfg_read_data_bank),
        .cfg_done           (cfg_done_bank),
        .cfg_error          (cfg_error_bank)
    );

    // blender and active set
    wire                delta_valid;
    wire [15:0]         delta_index;
    wire [SET_BITS-1:0] delta_set;
    wire                delta_taken;

    sic_blend #(.TAPS(TAPS)) u_blend (
        .clk                (clk_d4_blend),
        .rst_n              (rst_d4_n),
        .restart            (restart),
        .scan_en            (scan_en),
        .start_valid        (start_valid),
        .start_index        (start_index),
        .head_valid         (head_valid),
        .head_index         (head_index),
        .head_window        (head_window),
        .head_claim         (head_claim),
        .head_pop           (head_pop),
        .select_request     (select_request),
        .select_valid       (select_valid),
        .select_set_a       (select_set_a),
        .select_set_b       (select_set_b),
        .select_weight      (select_weight),
        .blend_read_request (blend_read_request),
        .blend_read_set     (blend_read_set),
        .blend_read_done    (blend_read_done),
        .blend_read_data    (blend_read_data),
        .swap_event         (swap_event),
        .swap_index         (swap_index),
        .swap_window        (swap_window),
        .delta_valid        (delta_valid),
        .delta_index        (delta_index),
        .delta_set          (delta_set),
        .delta_taken        (delta_taken),
        .active_set         (active_set),
        .cfg_select         (cfg_select_blend),
        .cfg_write          (cfg_write),
        .cfg_address        (cfg_address),
        .cfg_write_data     (cfg_write_data),
        .cfg_read_data      (cfg_read_data_blend),
        .cfg_done           (cfg_done_blend),
        .cfg_error          (cfg_error_blend)
    );

    // recursive least-squares engine
    sic_rls #(.TAPS(TAPS)) u_rls (
        .clk            (clk_d4_rls),
        .rst_n          (rst_d4_n),
        .restart        (restart),
        .scan_en        (scan_en),
        .swap_event     (swap_event),
        .swap_index     (swap_index),
        .swap_window    (swap_window),
        .snap_request   (snap_request),
        .snap_target    (snap_target),
        .snap_valid     (snap_valid),
        .snap_index     (snap_index),
        .snap_data      (snap_data),
        .resid_valid    (resid_valid),
        .resid_index    (resid_index),
        .resid_data     (resid_data),
        .delta_valid    (delta_valid),
        .delta_index    (delta_index),
        .delta_set      (delta_set),
        .delta_taken    (delta_taken),
        .cfg_select     (cfg_select_rls),
        .cfg_write      (cfg_write),
        .cfg_address    (cfg_address),
        .cfg_write_data (cfg_write_data),
        .cfg_read_data  (cfg_read_data_rls),
        .cfg_done       (cfg_done_rls),
        .cfg_error      (cfg_error_rls)
    );

    // control port
    sic_regs #(.TAPS(TAPS)) u_regs (
        .clk_fab                (clk_fab_tree),
        .ahb_hresetn            (ahb_hresetn),
        .clk_d4                 (clk_d4_regs),
        .rst_d4_n               (rst_d4_n),
        .test_mode              (test_mode),
        .ahb_hsel               (ahb_hsel),
        .ahb_haddr              (ahb_haddr),
        .ahb_htrans             (ahb_htrans),
        .ahb_hwrite             (ahb_hwrite),
        .ahb_hsize              (ahb_hsize),
        .ahb_hwdata             (ahb_hwdata),
        .ahb_hready             (ahb_hready),
        .ahb_hrdata             (ahb_hrdata),
        .ahb_hreadyout          (ahb_hreadyout),
        .ahb_hresp              (ahb_hresp),
        .cfg_write              (cfg_write),
        .cfg_address            (cfg_address),
        .cfg_write_data         (cfg_write_data),
        .cfg_select_rx          (cfg_select_rx),
        .cfg_select_sched       (cfg_select_sched),
        .cfg_select_classify    (cfg_select_classify),
        .cfg_select_bank        (cfg_select_bank),
        .cfg_select_blend       (cfg_select_blend),
        .cfg_select_rls         (cfg_select_rls),
        .cfg_read_data_rx       (cfg_read_data_rx),
        .cfg_read_data_sched    (cfg_read_data_sched),
        .cfg_read_data_classify (cfg_read_data_classify),
        .cfg_read_data_bank     (cfg_read_data_bank),
        .cfg_read_data_blend    (cfg_read_data_blend),
        .cfg_read_data_rls      (cfg_read_data_rls),
        .cfg_done_rx            (cfg_done_rx),
        .cfg_done_sched         (cfg_done_sched),
        .cfg_done_classify      (cfg_done_classify),
        .cfg_done_bank          (cfg_done_bank),
        .cfg_done_blend         (cfg_done_blend),
        .cfg_done_rls           (cfg_done_rls),
        .cfg_error_rx           (cfg_error_rx),
        .cfg_error_sched        (cfg_error_sched),
        .cfg_error_classify     (cfg_error_classify),
        .cfg_error_bank         (cfg_error_bank),
        .cfg_error_blend        (cfg_error_blend),
        .cfg_error_rls          (cfg_error_rls)
    );

endmodule
