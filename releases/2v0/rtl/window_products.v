// ============================================================================
// window_products.v  Weighted window taps summed for both sides
// ============================================================================

module window_products (
    input  wire        clk,
    input  wire        core_rst,
    input  wire [3:0]  frame_phase,
    input  wire        window_fb_en,
    input  wire        window_apply_en,
    input  wire [2:0]  feedback_slot,
    input  wire [2:0]  apply_slot,
    input  wire [79:0] slot_weight,
    input  wire [15:0] window_fb_rdata,
    input  wire [15:0] window_apply_rdata,
    input  wire        window_in_flight,
    output wire [18:0] feedback_sum,
    output wire [18:0] apply_sum,
    output wire        apply_pending,
    output wire        writeback_pending,
    output wire        window_tail_active
);

    // ------------------------------------------------------------------------
    // Weight operand
    // ------------------------------------------------------------------------

    reg [2:0]  feedback_operand_slot;
    reg [2:0]  apply_operand_slot;
    reg [3:0]  feedback_valid;
    reg [3:0]  apply_valid;
    reg [15:0] feedback_weight;
    reg [15:0] apply_weight;

    always @(posedge clk) begin
        feedback_operand_slot <= feedback_slot;
        apply_operand_slot    <= apply_slot;
    end

    always @(posedge clk) begin
        if (core_rst) begin
            feedback_valid <= 4'd0;
            apply_valid    <= 4'd0;
        end else begin
            feedback_valid <= {feedback_valid[2:0], window_fb_en};
            apply_valid    <= {apply_valid[2:0], window_apply_en};
        end
    end

    // Slot numbers 5 to 7 never occur and read as zero
    wire [127:0] weight_table = {48'd0, slot_weight};

    always @(posedge clk) begin
        if (feedback_valid[0]) begin
            feedback_weight <= weight_table[16*feedback_operand_slot +: 16];
        end
        if (apply_valid[0]) begin
            apply_weight <= weight_table[16*apply_operand_slot +: 16];
        end
    end

    // ------------------------------------------------------------------------
    // Products a(j) * w(t)
    // ------------------------------------------------------------------------

    wire signed [33:0] feedback_product;
    wire signed [33:0] apply_product;

    pipelined_multiplier #(
        .A_WIDTH (17),
        .B_WIDTH (17)
    ) u_feedback_product (
        .partial_clk (clk),
        .product_clk (clk),
        .a           ({1'b0, feedback_weight}),
        .b           ({1'b0, window_fb_rdata}),
        .product     (feedback_product)
    );

    pipelined_multiplier #(
        .A_WIDTH (17),
        .B_WIDTH (17)
    ) u_apply_product (
        .partial_clk (clk),
        .product_clk (clk),
        .a           ({1'b0, apply_weight}),
        .b           ({1'b0, window_apply_rdata}),
        .product     (apply_product)
    );

    // ------------------------------------------------------------------------
    // Sums over one sweep, complete in phase 0
    // ------------------------------------------------------------------------

    // A local copy of phase 0 keeps the wide phase net out of the adders.
    reg sum_start;

    always @(posedge clk) begin
        sum_start <= frame_phase[3];
    end

    reg [18:0] feedback_sum_q;
    reg [18:0] apply_sum_q;

    // Each product is rounded on its own: bit 14 enters as the carry.
    wire [18:0] feedback_base = sum_start ? 19'd0 : feedback_sum_q;
    wire [18:0] apply_base    = sum_start ? 19'd0 : apply_sum_q;
    wire [18:0] feedback_next = feedback_base + {2'b00, feedback_product[31:15]} + {18'd0, feedback_product[14]};
    wire [18:0] apply_next    = apply_base + {2'b00, apply_product[31:15]} + {18'd0, apply_product[14]};

    always @(posedge clk) begin
        if (core_rst) begin
            feedback_sum_q <= 19'd0;
            apply_sum_q    <= 19'd0;
        end else begin
            if (feedback_valid[3]) begin
                feedback_sum_q <= feedback_next;
            end else if (sum_start) begin
                feedback_sum_q <= 19'd0;
            end
            if (apply_valid[3]) begin
                apply_sum_q <= apply_next;
            end else if (sum_start) begin
                apply_sum_q <= 19'd0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Samples that need the write-back
    // ------------------------------------------------------------------------

    reg apply_seen;
    reg apply_pending_q;
    reg writeback_pending_q;

    always @(posedge clk) begin
        if (core_rst) begin
            apply_seen          <= 1'b0;
            apply_pending_q     <= 1'b0;
            writeback_pending_q <= 1'b0;
        end else begin
            if (frame_phase[0]) begin
                apply_seen <= window_apply_en;
            end else begin
                apply_seen <= apply_seen || window_apply_en;
            end
            if (frame_phase[3]) begin
                apply_pending_q     <= apply_seen || window_apply_en;
                writeback_pending_q <= apply_pending_q;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Clock tail after the last window
    // ------------------------------------------------------------------------

    reg [3:0] tail;

    always @(posedge clk) begin
        if (core_rst) begin
            tail <= 4'd0;
        end else if (window_in_flight) begin
            tail <= 4'd15;
        end else if (tail != 4'd0) begin
            tail <= tail - 4'd1;
        end
    end

    assign feedback_sum       = feedback_sum_q;
    assign apply_sum          = apply_sum_q;
    assign apply_pending      = apply_pending_q;
    assign writeback_pending  = writeback_pending_q;
    assign window_tail_active = (tail != 4'd0);

endmodule
