// ============================================================================
// complex_mixer.v  One mixer lane, one carrier per cycle
// ============================================================================

module complex_mixer #(
    parameter LANE     = 0,
    parameter CARRIERS = 6
) (
    input  wire            clk,
    input  wire            core_rst,
    input  wire            scan_en,
    input  wire [3:0]      frame_cycle,
    input  wire [7:0]      carrier_keyed,
    input  wire [10*8-1:0] channel_nco_index,
    input  wire [16*8-1:0] channel_sample_i,
    input  wire [16*8-1:0] channel_sample_q,
    output reg             nco_en,
    output reg  [7:0]      nco_addr,
    input  wire [31:0]     nco_rdata,
    output reg             lane_valid,
    output wire            lane_next_valid,
    output reg  [15:0]     lane_i,
    output reg  [15:0]     lane_q
);

    // The lane takes the NCO index of carrier 2 * p + LANE in the cycle with
    // frame_cycle[1:0] = (p + 3) mod 4, so its table read falls in composite
    // frame cycle p. A stage d cycles later decodes p from frame_cycle - d.
    function [2:0] lane_carrier;
        input [1:0] cycle_phase;
        begin
            lane_carrier = {cycle_phase + 2'd1, LANE[0]};
        end
    endfunction

    // sat16(-v)
    function [15:0] negate;
        input [15:0] value;
        begin
            negate = (value == 16'h8000) ? 16'h7FFF : (~value + 16'd1);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Valid pipeline and gate enables, valid[d] in cycle L + d
    // ------------------------------------------------------------------------

    wire [2:0] next_carrier = lane_carrier(frame_cycle[1:0] + 2'd1);
    wire       next_active  = (next_carrier < CARRIERS) & carrier_keyed[next_carrier];

    reg [7:0] valid;
    reg       front_enable_q;

    always @(posedge clk) begin
        if (core_rst) begin
            valid          <= 8'd0;
            front_enable_q <= 1'b0;
            nco_en         <= 1'b0;
            lane_valid     <= 1'b0;
        end else begin
            valid          <= {valid[6:0], next_active};
            front_enable_q <= next_active | valid[0] | valid[1];
            nco_en         <= valid[0];
            lane_valid     <= valid[7];
        end
    end

    // Each later stage loads in one cycle of the step, so its gate takes
    // the valid bit of that cycle.
    assign lane_next_valid = valid[7];

    wire front_clk;
    wire operand_clk;
    wire partial_clk;
    wire product_clk;
    wire scaled_clk;
    wire lane_clk;

    clock_gate u_cg_front (
        .clk         (clk),
        .enable      (front_enable_q),
        .test_enable (scan_en),
        .gated_clk   (front_clk)
    );

    clock_gate u_cg_operand (
        .clk         (clk),
        .enable      (valid[3]),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    clock_gate u_cg_partial (
        .clk         (clk),
        .enable      (valid[4]),
        .test_enable (scan_en),
        .gated_clk   (partial_clk)
    );

    clock_gate u_cg_product (
        .clk         (clk),
        .enable      (valid[5]),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    clock_gate u_cg_scaled (
        .clk         (clk),
        .enable      (valid[6]),
        .test_enable (scan_en),
        .gated_clk   (scaled_clk)
    );

    clock_gate u_cg_lane (
        .clk         (clk),
        .enable      (valid[7]),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    // ------------------------------------------------------------------------
    // NCO table read and quadrant
    // ------------------------------------------------------------------------

    wire [2:0] index_carrier = lane_carrier(frame_cycle[1:0]);
    wire [9:0] index         = channel_nco_index[10*index_carrier +: 10];

    reg [1:0] quadrant [1:3];

    always @(posedge front_clk) begin
        nco_addr    <= index[7:0];
        quadrant[1] <= index[9:8];
        quadrant[2] <= quadrant[1];
        quadrant[3] <= quadrant[2];
    end

    wire [15:0] table_cosine = nco_rdata[31:16];
    wire [15:0] table_sine   = nco_rdata[15:0];

    reg [15:0] cosine;
    reg [15:0] sine;

    always @(*) begin
        case (quadrant[3])
            2'd0: begin
                cosine = table_cosine;
                sine   = table_sine;
            end
            2'd1: begin
                cosine = negate(table_sine);
                sine   = table_cosine;
            end
            2'd2: begin
                cosine = negate(table_cosine);
                sine   = negate(table_sine);
            end
            default: begin
                cosine = table_sine;
                sine   = negate(table_cosine);
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Operands, loaded in cycle L + 3
    // ------------------------------------------------------------------------

    wire [2:0] sample_carrier = lane_carrier(frame_cycle[1:0] - 2'd3);

    reg [15:0] cosine_operand;
    reg [15:0] sine_operand;
    reg [15:0] sample_i_operand;
    reg [15:0] sample_q_operand;

    always @(posedge operand_clk) begin
        cosine_operand   <= cosine;
        sine_operand     <= sine;
        sample_i_operand <= channel_sample_i[16*sample_carrier +: 16];
        sample_q_operand <= channel_sample_q[16*sample_carrier +: 16];
    end

    // ------------------------------------------------------------------------
    // Products and result
    // ------------------------------------------------------------------------

    wire signed [31:0] product_ic;
    wire signed [31:0] product_qs;
    wire signed [31:0] product_is;
    wire signed [31:0] product_qc;

    pipelined_multiplier #(
        .A_WIDTH (16),
        .B_WIDTH (16)
    ) u_multiplier_ic (
        .partial_clk (partial_clk),
        .product_clk (product_clk),
        .a           (sample_i_operand),
        .b           (cosine_operand),
        .product     (product_ic)
    );

    pipelined_multiplier #(
        .A_WIDTH (16),
        .B_WIDTH (16)
    ) u_multiplier_qs (
        .partial_clk (partial_clk),
        .product_clk (product_clk),
        .a           (sample_q_operand),
        .b           (sine_operand),
        .product     (product_qs)
    );

    pipelined_multiplier #(
        .A_WIDTH (16),
        .B_WIDTH (16)
    ) u_multiplier_is (
        .partial_clk (partial_clk),
        .product_clk (product_clk),
        .a           (sample_i_operand),
        .b           (sine_operand),
        .product     (product_is)
    );

    pipelined_multiplier #(
        .A_WIDTH (16),
        .B_WIDTH (16)
    ) u_multiplier_qc (
        .partial_clk (partial_clk),
        .product_clk (product_clk),
        .a           (sample_q_operand),
        .b           (cosine_operand),
        .product     (product_qc)
    );

    wire signed [32:0] sum_i = product_ic - product_qs + 33'sd16384;
    wire signed [32:0] sum_q = product_is + product_qc + 33'sd16384;

    reg [17:0] scaled_i;
    reg [17:0] scaled_q;

    wire high_i = ~scaled_i[17] & (scaled_i[16:15] != 2'b00);
    wire low_i  = scaled_i[17] & (scaled_i[16:15] != 2'b11);
    wire high_q = ~scaled_q[17] & (scaled_q[16:15] != 2'b00);
    wire low_q  = scaled_q[17] & (scaled_q[16:15] != 2'b11);

    always @(posedge scaled_clk) begin
        scaled_i <= sum_i[32:15];
        scaled_q <= sum_q[32:15];
    end

    always @(posedge lane_clk) begin
        lane_i <= high_i ? 16'h7FFF : (low_i ? 16'h8000 : scaled_i[15:0]);
        lane_q <= high_q ? 16'h7FFF : (low_q ? 16'h8000 : scaled_q[15:0]);
    end

endmodule
