// ============================================================================
// sample_scaler.v  Scale factor b and scaled sample y
// ============================================================================

module sample_scaler (
    input  wire        clk,
    input  wire        core_rst,
    input  wire        scan_en,
    input  wire [3:0]  frame_phase,
    input  wire        apply_pending,
    input  wire [18:0] apply_sum,
    input  wire [31:0] delay_rdata,
    output wire [15:0] scaled_i,
    output wire [15:0] scaled_q
);

    // ------------------------------------------------------------------------
    // Clock for phases 0 to 2 of a frame with a write-back
    // ------------------------------------------------------------------------

    reg scale_enable;

    always @(posedge clk) begin
        if (core_rst) begin
            scale_enable <= 1'b0;
        end else if (frame_phase[3]) begin
            scale_enable <= apply_pending;
        end else if (frame_phase[2]) begin
            scale_enable <= 1'b0;
        end
    end

    wire scale_clk;

    clock_gate u_cg_scale (
        .clk         (clk),
        .enable      (scale_enable),
        .test_enable (scan_en),
        .gated_clk   (scale_clk)
    );

    // ------------------------------------------------------------------------
    // Operands b and x
    // ------------------------------------------------------------------------

    // b is unsigned with 15 fraction bits, 32768 being exactly 1.0
    wire [15:0] scale_next = (apply_sum >= 19'd32768) ? 16'd0 : (16'd32768 - apply_sum[15:0]);

    reg        [15:0] scale;
    reg signed [15:0] sample_i;
    reg signed [15:0] sample_q;

    always @(posedge scale_clk) begin
        if (frame_phase[0]) begin
            scale    <= scale_next;
            sample_i <= delay_rdata[31:16];
            sample_q <= delay_rdata[15:0];
        end
    end

    // ------------------------------------------------------------------------
    // y = rnd(x * b, 15)
    // ------------------------------------------------------------------------

    wire signed [32:0] product_i;
    wire signed [32:0] product_q;

    pipelined_multiplier #(
        .A_WIDTH (16),
        .B_WIDTH (17)
    ) u_scale_i (
        .partial_clk (scale_clk),
        .product_clk (scale_clk),
        .a           (sample_i),
        .b           ({1'b0, scale}),
        .product     (product_i)
    );

    pipelined_multiplier #(
        .A_WIDTH (16),
        .B_WIDTH (17)
    ) u_scale_q (
        .partial_clk (scale_clk),
        .product_clk (scale_clk),
        .a           (sample_q),
        .b           ({1'b0, scale}),
        .product     (product_q)
    );

    // With b at most 1.0 the rounded product always fits 16 bits, so the
    // saturation of the other narrowings is left out here.
    assign scaled_i = product_i[30:15] + {15'd0, product_i[14]};
    assign scaled_q = product_q[30:15] + {15'd0, product_q[14]};

endmodule
