// ============================================================================
// frame_counter.v  Shaper-frame counter and frame strobe pin
// ============================================================================

module frame_counter (
    input  wire       clk,
    input  wire       core_rst,
    input  wire       core_rst_next,
    output wire [3:0] frame_cycle,
    output wire       sym_frame
);

    reg [3:0] frame_cycle_q;
    reg       sym_frame_q;

    // Held at 15 in reset, so the first active cycle reads 0
    always @(posedge clk) begin
        if (core_rst) begin
            frame_cycle_q <= 4'd15;
        end else begin
            frame_cycle_q <= frame_cycle_q + 4'd1;
        end
    end

    // The strobe follows the early reset, so it is low in every reset cycle
    always @(posedge clk) begin
        sym_frame_q <= ~core_rst & ~core_rst_next & (frame_cycle_q == 4'd15);
    end

    assign frame_cycle = frame_cycle_q;
    assign sym_frame   = sym_frame_q;

endmodule
