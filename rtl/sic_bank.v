module sic_bank #(
    parameter TAPS = 12
) (
    input                      clk,
    input                      rst_n,
    input                      scan_en,
    input                      blend_read_request,
    input      [5:0]           blend_read_set,
    output reg                 blend_read_done,
    output     [TAPS*32-1:0]   blend_read_data,
    input                      cfg_select,
    input                      cfg_write,
    // verilator lint_off UNUSEDSIGNAL
    input      [12:0]          cfg_address,
    // verilator lint_on UNUSEDSIGNAL
    input      [31:0]          cfg_write_data,
    output reg [31:0]          cfg_read_data,
    output reg                 cfg_done,
    output reg                 cfg_error
);

    // bank 1 is read for the blender only when it holds used taps
    localparam HIGH_USED = (TAPS > 8);

    // register decode
    wire [10:0] offset    = cfg_address[10:0];
    wire        at_bank   = !offset[10];
    wire        at_stage  = offset[10] && (offset[9:4] == 6'd0);
    wire        at_commit = offset[10] && (offset[9:0] == 10'h010);
    wire [5:0]  set_index = at_bank ? offset[9:4] : cfg_write_data[5:0];
    wire [3:0]  tap       = offset[3:0];

    // a bank read or a commit needs the macros, everything else answers at once
    // a commit answers in the cycle it is issued; the macros write at the
    // next edge whatever rst_n does, so a reset can never hide a commit
    localparam [1:0] CFG_IDLE   = 2'd0;
    localparam [1:0] CFG_ISSUED = 2'd1;
    localparam [1:0] CFG_FETCH  = 2'd2;

    reg [1:0] cfg_phase;
    reg       blend_issued;

    wire cfg_new    = cfg_select && !cfg_done && (cfg_phase == CFG_IDLE);
    wire needs_ram  = (at_bank && !cfg_write) || (at_commit && cfg_write);
    wire blend_take = blend_read_request && !blend_issued && !blend_read_done;
    wire cfg_issue  = cfg_new && needs_ram && !blend_take;
    wire cfg_local  = cfg_new && !needs_ram;

    // macro controls, all from registers for hold margin at the macro pins
    reg       ram_enable_low;
    reg       ram_enable_high;
    reg       ram_write;
    reg [5:0] ram_address;

    always @(posedge clk) begin
        if (!rst_n) begin
            ram_enable_low  <= 1'b0;
            ram_enable_high <= 1'b0;
            ram_write       <= 1'b0;
            ram_address     <= 6'd0;
        end else begin
            ram_enable_low  <= blend_take || (cfg_issue && (cfg_write || !tap[3]));
            ram_enable_high <= (blend_take && HIGH_USED) || (cfg_issue && (cfg_write || tap[3]));
            ram_write       <= cfg_issue && cfg_write;
            if (blend_take)
                ram_address <= blend_read_set;
            else if (cfg_issue)
                ram_address <= set_index;
        end
    end

    // staging buffer, written straight into both macros by a commit
    // one clock gate per staged tap, open during reset
    wire [511:0] stage_taps;
    genvar stage;

    generate
        for (stage = 0; stage < 16; stage = stage + 1) begin : stage_tap
            wire       tap_clk;
            wire       tap_load = !rst_n || (cfg_local && cfg_write && at_stage && tap == stage);
            reg [31:0] value;

            sic_clock_gate u_gate (
                .clk         (clk),
                .enable      (tap_load),
                .test_enable (scan_en),
                .gated_clk   (tap_clk)
            );

            always @(posedge tap_clk) begin
                if (!rst_n)
                    value <= 32'd0;
                else
                    value <= cfg_write_data;
            end

            assign stage_taps[stage * 32 +: 32] = value;
        end
    endgenerate

    wire [255:0] read_low;
    wire [255:0] read_high;

    sic_sram_64x256 u_ram0 (
        .clk        (clk),
        .enable     (ram_enable_low),
        .write      (ram_write),
        .address    (ram_address),
        .write_data (stage_taps[255:0]),
        .read_data  (read_low)
    );

    sic_sram_64x256 u_ram1 (
        .clk        (clk),
        .enable     (ram_enable_high),
        .write      (ram_write),
        .address    (ram_address),
        .write_data (stage_taps[511:256]),
        .read_data  (read_high)
    );

    // blender reads
    wire [511:0] read_both = {read_high, read_low};

    assign blend_read_data = read_both[TAPS*32-1:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            blend_issued    <= 1'b0;
            blend_read_done <= 1'b0;
        end else begin
            blend_issued    <= blend_take;
            blend_read_done <= blend_issued;
        end
    end

    // configuration accesses
    reg [5:0] last_commit;

    wire [31:0] tap_read   = read_both[tap * 32 +: 32];
    wire [31:0] local_read = at_stage ? stage_taps[tap * 32 +: 32] : {26'd0, last_commit};

    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_phase     <= CFG_IDLE;
            cfg_done      <= 1'b0;
            cfg_error     <= 1'b0;
            cfg_read_data <= 32'd0;
            last_commit   <= 6'd0;
        end else if (!cfg_select) begin
            cfg_phase     <= CFG_IDLE;
            cfg_done      <= 1'b0;
            cfg_error     <= 1'b0;
        end else begin
            cfg_done  <= 1'b0;
            cfg_error <= 1'b0;
            case (cfg_phase)
                CFG_IDLE: begin
                    if (cfg_issue && cfg_write) begin
                        cfg_done    <= 1'b1;
                        last_commit <= set_index;
                    end else if (cfg_issue) begin
                        cfg_phase <= CFG_ISSUED;
                    end else if (cfg_local) begin
                        cfg_done      <= 1'b1;
                        cfg_error     <= !(at_stage || at_commit);
                        cfg_read_data <= local_read;
                    end
                end
                CFG_ISSUED: begin
                    cfg_phase <= CFG_FETCH;
                end
                default: begin
                    cfg_phase     <= CFG_IDLE;
                    cfg_done      <= 1'b1;
                    cfg_read_data <= tap_read;
                end
            endcase
        end
    end

endmodule
