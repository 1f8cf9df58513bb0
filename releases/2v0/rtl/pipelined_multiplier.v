// ============================================================================
// pipelined_multiplier.v  Two-cycle signed multiplier
// ============================================================================

module pipelined_multiplier #(
    parameter A_WIDTH = 16,
    parameter B_WIDTH = 16
) (
    input  wire                             partial_clk,
    input  wire                             product_clk,
    input  wire signed [A_WIDTH-1:0]        a,
    input  wire signed [B_WIDTH-1:0]        b,
    output reg  signed [A_WIDTH+B_WIDTH-1:0] product
);

    localparam LOW_WIDTH  = B_WIDTH / 2;
    localparam HIGH_WIDTH = B_WIDTH - LOW_WIDTH;

    // Partial products, registered inside the multiplier
    wire signed [LOW_WIDTH:0]          b_low  = {1'b0, b[LOW_WIDTH-1:0]};
    wire signed [HIGH_WIDTH-1:0]       b_high = b[B_WIDTH-1:LOW_WIDTH];
    reg  signed [A_WIDTH+LOW_WIDTH:0]  partial_low;
    reg  signed [A_WIDTH+HIGH_WIDTH-1:0] partial_high;

    always @(posedge partial_clk) begin
        partial_low  <= a * b_low;
        partial_high <= a * b_high;
    end

    // Final sum
    always @(posedge product_clk) begin
        product <= (partial_high <<< LOW_WIDTH) + partial_low;
    end

endmodule
