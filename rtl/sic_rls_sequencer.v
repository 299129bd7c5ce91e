module sic_rls_sequencer #(
    parameter TAPS = 12
) (
    input            clk,
    input            rst_n,
    input            start,
    input            init_request,
    input            change_go,
    output           idle,
    output           finish,
    output     [8:0] elapsed,
    output reg       did_change,
    output reg       init_write,
    output reg       op_product,
    output reg       op_denominator,
    output reg       op_gain,
    output reg       op_update,
    output reg       op_change,
    output reg [3:0] op_row,
    output reg [1:0] op_group,
    output reg [5:0] op_address,
    output reg       op_last
);

    localparam LAST_GROUP = TAPS / 4 - 1;
    localparam LAST_CELL  = TAPS * TAPS / 4 - 1;

    localparam [3:0] IDLE        = 4'd0;
    localparam [3:0] INIT        = 4'd1;
    localparam [3:0] PRODUCT     = 4'd2;
    localparam [3:0] WAIT_DEN    = 4'd3;
    localparam [3:0] DENOMINATOR = 4'd4;
    localparam [3:0] WAIT_GAIN   = 4'd5;
    localparam [3:0] GAIN        = 4'd6;
    localparam [3:0] WAIT_UPDATE = 4'd7;
    localparam [3:0] UPDATE      = 4'd8;
    localparam [3:0] CHANGE      = 4'd9;
    localparam [3:0] DRAIN       = 4'd10;

    // a phase that reads results of the one before starts three issue
    // cycles after its last operation. The gain also waits for the sixteen
    // quotient bits, and the finish for the last P write or change
    localparam [4:0] GAP_RESULT = 5'd1;
    localparam [4:0] GAP_DIVIDE = 5'd18;
    localparam [4:0] GAP_WRITE  = 5'd4;
    localparam [4:0] GAP_CHANGE = 5'd3;

    reg [3:0] state;
    reg [4:0] wait_count;
    reg [3:0] row;
    reg [1:0] group;
    reg [5:0] address;
    reg [8:0] cycles;

    wire last_group = (group == LAST_GROUP[1:0]);
    wire last_cell  = (address == LAST_CELL[5:0]);
    wire waited     = (wait_count == 5'd0);

    wire [1:0] group_step   = last_group ? 2'd0 : group + 2'd1;
    wire [5:0] address_step = last_cell ? 6'd0 : address + 6'd1;
    wire [3:0] row_step     = last_cell ? 4'd0 : last_group ? row + 4'd1 : row;

    assign idle    = (state == IDLE);
    assign finish  = (state == DRAIN) & waited;
    assign elapsed = cycles + 9'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            state          <= IDLE;
            wait_count     <= 5'd0;
            row            <= 4'd0;
            group          <= 2'd0;
            address        <= 6'd0;
            cycles         <= 9'd0;
            did_change     <= 1'b0;
            init_write     <= 1'b0;
            op_product     <= 1'b0;
            op_denominator <= 1'b0;
            op_gain        <= 1'b0;
            op_update      <= 1'b0;
            op_change      <= 1'b0;
            op_row         <= 4'd0;
            op_group       <= 2'd0;
            op_address     <= 6'd0;
            op_last        <= 1'b0;
        end else begin
            init_write     <= 1'b0;
            op_product     <= 1'b0;
            op_denominator <= 1'b0;
            op_gain        <= 1'b0;
            op_update      <= 1'b0;
            op_change      <= 1'b0;
            op_row         <= row;
            op_group       <= group;
            op_address     <= address;
            op_last        <= last_group;
            cycles         <= cycles + 9'd1;
            if (!waited)
                wait_count <= wait_count - 5'd1;

            case (state)
                IDLE: begin
                    cycles     <= 9'd0;
                    did_change <= 1'b0;
                    if (init_request) begin
                        state      <= INIT;
                        init_write <= 1'b1;
                        row        <= row_step;
                        group      <= group_step;
                        address    <= address_step;
                    end else if (start) begin
                        state      <= PRODUCT;
                        op_product <= 1'b1;
                        row        <= row_step;
                        group      <= group_step;
                        address    <= address_step;
                    end
                end

                INIT: begin
                    init_write <= 1'b1;
                    row        <= row_step;
                    group      <= group_step;
                    address    <= address_step;
                    if (last_cell)
                        state <= IDLE;
                end

                PRODUCT: begin
                    op_product <= 1'b1;
                    row        <= row_step;
                    group      <= group_step;
                    address    <= address_step;
                    if (last_cell) begin
                        state      <= WAIT_DEN;
                        wait_count <= GAP_RESULT;
                    end
                end

                WAIT_DEN: begin
                    if (waited)
                        state <= DENOMINATOR;
                end

                DENOMINATOR: begin
                    op_denominator <= 1'b1;
                    group          <= group_step;
                    if (last_group) begin
                        state      <= WAIT_GAIN;
                        wait_count <= GAP_DIVIDE;
                    end
                end

                WAIT_GAIN: begin
                    if (waited)
                        state <= GAIN;
                end

                GAIN: begin
                    op_gain <= 1'b1;
                    group   <= group_step;
                    if (last_group) begin
                        state      <= WAIT_UPDATE;
                        wait_count <= GAP_RESULT;
                    end
                end

                WAIT_UPDATE: begin
                    if (waited)
                        state <= UPDATE;
                end

                UPDATE: begin
                    op_update <= 1'b1;
                    row       <= row_step;
                    group     <= group_step;
                    address   <= address_step;
                    if (last_cell && change_go) begin
                        state <= CHANGE;
                    end else if (last_cell) begin
                        state      <= DRAIN;
                        wait_count <= GAP_WRITE;
                    end
                end

                CHANGE: begin
                    op_change  <= 1'b1;
                    did_change <= 1'b1;
                    group      <= group_step;
                    if (last_group) begin
                        state      <= DRAIN;
                        wait_count <= GAP_CHANGE;
                    end
                end

                default: begin
                    if (waited)
                        state <= IDLE;
                end
            endcase
        end
    end

endmodule
