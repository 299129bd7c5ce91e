module sic_clkgen #(
    parameter D4_GATES = 7
) (
    input                     clk,
    input                     rst_n,
    input                     sync_pulse,
    output reg                d2_enable,
    (* keep *)
    output reg [D4_GATES-1:0] d4_enable,
    output reg                d2_tick,
    output reg                d4_tick,
    output reg                restart
);

    localparam [1:0] SYNC_PHASE = 2'd1;

    reg       sync_capture;
    reg       sync_load;
    reg [1:0] phase;
    reg [1:0] phase_ref;
    reg       restart_pending;

    wire [1:0] phase_ref_next = sync_capture ? SYNC_PHASE : phase_ref + 2'd1;
    wire       in_phase       = (phase == phase_ref);

    // out of phase, the counter waits at phase 0 for the reference, so a
    // divided cycle can only grow; in reset a sync pulse loads it outright
    wire [1:0] phase_next = sync_load ? SYNC_PHASE :
                            (in_phase || phase != 2'd0) ? phase + 2'd1 :
                            phase;

    wire aligned_next = (phase_next == phase_ref_next);

    // sync capture, no reset so that a pulse acts during reset. the load is
    // decided with the same reset sample as the blocked edge below: a pulse
    // sampled on the last edge of reset blocked the next edge but was not
    // loaded, which left the divided clocks off their phase
    always @(posedge clk) begin
        sync_capture <= sync_pulse;
        sync_load    <= sync_pulse && !rst_n;
    end

    // phase counters keep running through reset
    always @(posedge clk) begin
        phase     <= phase_next;
        phase_ref <= phase_ref_next;
    end

    // a pulse sampled in reset blocks the next edge, which belongs to the
    // phase that is about to be replaced
    wire load_now = sync_pulse && !rst_n;

    // divider gate enables, one register per gate
    always @(posedge clk) begin
        d2_enable <= phase_next[0] && !load_now;
        d4_enable <= {D4_GATES{phase_next == 2'd3 && !load_now}};
        d2_tick   <= d2_enable;
        d4_tick   <= d4_enable[0];
    end

    // restart on the first aligned clk_d4 edge after a sync pulse
    always @(posedge clk) begin
        if (!rst_n) begin
            restart_pending <= 1'b0;
            restart         <= 1'b0;
        end else if (sync_capture) begin
            restart_pending <= 1'b1;
            restart         <= 1'b0;
        end else if (restart_pending && aligned_next && phase_next == 2'd3) begin
            restart_pending <= 1'b0;
            restart         <= 1'b1;
        end else begin
            restart         <= 1'b0;
        end
    end

endmodule
