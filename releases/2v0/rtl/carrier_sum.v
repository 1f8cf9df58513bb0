// ============================================================================
// carrier_sum.v  Sum of both mixer lanes into the composite sample
// ============================================================================

module carrier_sum (
    input  wire        clk,
    input  wire        core_rst,
    input  wire        scan_en,
    input  wire [3:0]  frame_cycle,
    input  wire [7:0]  carrier_keyed,
    input  wire        lane_a_next,
    input  wire        lane_b_next,
    input  wire        lane_a_valid,
    input  wire [15:0] lane_a_i,
    input  wire [15:0] lane_a_q,
    input  wire        lane_b_valid,
    input  wire [15:0] lane_b_i,
    input  wire [15:0] lane_b_q,
    output reg         composite_valid,
    output reg  [15:0] composite_i,
    output reg  [15:0] composite_q
);

    // Carriers 0 and 1 arrive in composite frame cycle 3 and carriers 6 and 7
    // in cycle 2, which closes the sum.
    localparam [1:0] FIRST_PHASE = 2'd3;
    localparam [1:0] LAST_PHASE  = 2'd2;

    // ------------------------------------------------------------------------
    // Frame strobe and gate
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (core_rst)
            composite_valid <= 1'b0;
        else
            composite_valid <= (frame_cycle[1:0] == LAST_PHASE);
    end

    // The gate opens and closes only at frame boundaries, so the sum always
    // starts in the first phase. The composite is zero long before the last
    // carrier drops its key.
    reg sum_enable_q;

    always @(posedge clk) begin
        if (core_rst)
            sum_enable_q <= 1'b1;
        else if (frame_cycle[1:0] == LAST_PHASE)
            sum_enable_q <= |carrier_keyed;
    end

    reg gated_reset;

    always @(posedge clk) begin
        gated_reset <= core_rst;
    end

    reg composite_enable_q;

    always @(posedge clk) begin
        composite_enable_q <= core_rst | (sum_enable_q & (frame_cycle[1:0] == LAST_PHASE - 2'd1));
    end

    // Within a frame of the sum the total changes only when it restarts and
    // when a lane presents a carrier, so its gate opens in those cycles.
    wire sum_enable_next = (frame_cycle[1:0] == LAST_PHASE) ? |carrier_keyed : sum_enable_q;
    wire restart_next    = (frame_cycle[1:0] == FIRST_PHASE - 2'd1);

    reg total_enable_q;

    always @(posedge clk) begin
        total_enable_q <= core_rst | (sum_enable_next & (restart_next | lane_a_next | lane_b_next));
    end

    wire sum_clk;
    wire composite_clk;

    clock_gate u_cg_sum (
        .clk         (clk),
        .enable      (total_enable_q),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    clock_gate u_cg_composite (
        .clk         (clk),
        .enable      (composite_enable_q),
        .test_enable (scan_en),
        .gated_clk   (composite_clk)
    );

    // ------------------------------------------------------------------------
    // Accumulation, 4 is the rounding term of the final shift by 3
    // ------------------------------------------------------------------------

    wire signed [18:0] term_a_i = lane_a_valid ? {{3{lane_a_i[15]}}, lane_a_i} : 19'd0;
    wire signed [18:0] term_a_q = lane_a_valid ? {{3{lane_a_q[15]}}, lane_a_q} : 19'd0;
    wire signed [18:0] term_b_i = lane_b_valid ? {{3{lane_b_i[15]}}, lane_b_i} : 19'd0;
    wire signed [18:0] term_b_q = lane_b_valid ? {{3{lane_b_q[15]}}, lane_b_q} : 19'd0;

    reg  signed [18:0] total_i;
    reg  signed [18:0] total_q;

    reg first_q;

    always @(posedge clk) begin
        first_q <= (frame_cycle[1:0] == FIRST_PHASE - 2'd1);
    end

    wire signed [18:0] base_i = first_q ? 19'sd4 : total_i;
    wire signed [18:0] base_q = first_q ? 19'sd4 : total_q;

    wire signed [18:0] next_i = base_i + term_a_i + term_b_i;
    wire signed [18:0] next_q = base_q + term_a_q + term_b_q;

    always @(posedge sum_clk) begin
        if (gated_reset) begin
            total_i <= 19'd0;
            total_q <= 19'd0;
        end else begin
            total_i <= next_i;
            total_q <= next_q;
        end
    end

    // Eight 16-bit terms shifted right by 3 always fit 16 bits, so the
    // saturation of the sum can never act.
    always @(posedge composite_clk) begin
        if (gated_reset) begin
            composite_i <= 16'd0;
            composite_q <= 16'd0;
        end else begin
            composite_i <= next_i[18:3];
            composite_q <= next_q[18:3];
        end
    end

endmodule
