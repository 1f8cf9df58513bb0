// ============================================================================
// carrier_gain.v  Per-carrier gain on the shared shaper output
// ============================================================================

module carrier_gain (
    input  wire            clk,
    input  wire            core_rst,
    input  wire            scan_en,
    input  wire [15:0]     shaper_value,
    input  wire            shaper_next_valid,
    input  wire [2:0]      shaper_next_carrier,
    input  wire [16*8-1:0] carrier_gains,
    output reg  [15:0]     gain_value,
    output reg  [7:0]      gain_load_next
);

    // ------------------------------------------------------------------------
    // Valid pipeline and gate enables
    // ------------------------------------------------------------------------

    // valid[i] is high when the I part is i cycles past the gain operand load
    reg [3:1] valid;
    reg       partial_enable_q;
    reg       product_enable_q;
    reg       output_enable_q;

    always @(posedge clk) begin
        if (core_rst) begin
            valid            <= 3'd0;
            partial_enable_q <= 1'b0;
            product_enable_q <= 1'b0;
            output_enable_q  <= 1'b0;
        end else begin
            valid            <= {valid[2:1], shaper_next_valid};
            partial_enable_q <= shaper_next_valid | valid[1];
            product_enable_q <= valid[1] | valid[2];
            output_enable_q  <= valid[2] | valid[3];
        end
    end

    wire operand_clk;
    wire partial_clk;
    wire product_clk;
    wire output_clk;

    clock_gate u_cg_operand (
        .clk         (clk),
        .enable      (shaper_next_valid),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    clock_gate u_cg_partial (
        .clk         (clk),
        .enable      (partial_enable_q),
        .test_enable (scan_en),
        .gated_clk   (partial_clk)
    );

    clock_gate u_cg_product (
        .clk         (clk),
        .enable      (product_enable_q),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    clock_gate u_cg_output (
        .clk         (clk),
        .enable      (output_enable_q),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    // ------------------------------------------------------------------------
    // Gain operand and product
    // ------------------------------------------------------------------------

    reg [15:0] gain_operand;
    reg [2:0]  carrier;

    always @(posedge operand_clk) begin
        gain_operand <= carrier_gains[16*shaper_next_carrier +: 16];
        carrier      <= shaper_next_carrier;
    end

    wire signed [31:0] product;

    pipelined_multiplier #(
        .A_WIDTH (16),
        .B_WIDTH (16)
    ) u_multiplier (
        .partial_clk (partial_clk),
        .product_clk (product_clk),
        .a           (shaper_value),
        .b           (gain_operand),
        .product     (product)
    );

    // sat16(rnd(v * G, 15)); only -32768 * -32768 saturates
    wire signed [32:0] rounded = product + 33'sd16384;
    wire        [17:0] scaled  = rounded[32:15];
    wire               high    = ~scaled[17] & scaled[15];

    always @(posedge output_clk) begin
        gain_value <= high ? 16'h7FFF : scaled[15:0];
    end

    // One-hot comb load, one cycle ahead of the I part
    always @(posedge clk) begin
        if (core_rst)
            gain_load_next <= 8'd0;
        else
            gain_load_next <= valid[2] ? (8'd1 << carrier) : 8'd0;
    end

endmodule
