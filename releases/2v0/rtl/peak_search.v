// ============================================================================
// peak_search.v  Squared envelope, peak search and excess-gain read
// ============================================================================

module peak_search (
    input  wire        clk,
    input  wire        operand_clk,
    input  wire        partial_clk,
    input  wire        square_clk,
    input  wire        power_clk,
    input  wire        core_rst,
    input  wire [3:0]  frame_phase,
    input  wire        restart,
    input  wire [15:0] composite_i,
    input  wire [15:0] composite_q,
    input  wire        clip_enable,
    input  wire [31:0] cfr_threshold,
    input  wire [4:0]  cfr_shift,
    output wire        excess_en,
    output wire [7:0]  excess_addr,
    output wire        peak
);

    // ------------------------------------------------------------------------
    // Squared envelope
    // ------------------------------------------------------------------------

    reg  signed [15:0] operand_i;
    reg  signed [15:0] operand_q;
    wire signed [31:0] square_i;
    wire signed [31:0] square_q;

    always @(posedge operand_clk) begin
        operand_i <= composite_i;
        operand_q <= composite_q;
    end

    pipelined_multiplier #(
        .A_WIDTH (16),
        .B_WIDTH (16)
    ) u_square_i (
        .partial_clk (partial_clk),
        .product_clk (square_clk),
        .a           (operand_i),
        .b           (operand_i),
        .product     (square_i)
    );

    pipelined_multiplier #(
        .A_WIDTH (16),
        .B_WIDTH (16)
    ) u_square_q (
        .partial_clk (partial_clk),
        .product_clk (square_clk),
        .a           (operand_q),
        .b           (operand_q),
        .product     (square_q)
    );

    // P and P - T together, so that the table index needs no subtraction
    wire [31:0] power_next  = square_i + square_q;
    wire [32:0] excess_next = {1'b0, square_i} + {1'b0, square_q} - {1'b0, cfr_threshold};

    reg [31:0] power;
    reg [31:0] previous_power;
    reg [32:0] excess_power;

    always @(posedge power_clk) begin
        if (core_rst) begin
            power          <= 32'd0;
            previous_power <= 32'd0;
            excess_power   <= 33'd0;
        end else begin
            power          <= power_next;
            previous_power <= power;
            excess_power   <= excess_next;
        end
    end

    // ------------------------------------------------------------------------
    // Peak decision
    // ------------------------------------------------------------------------

    // Samples squared before the search clock restarted are not valid, so
    // the first two comparisons after a restart are ignored. The restart
    // cycle itself still sees the state frozen when the clock stopped, so
    // it clears the candidate and masks the peak and the table read.
    reg [1:0] primed;

    always @(posedge clk) begin
        if (core_rst) begin
            primed <= 2'd0;
        end else if (frame_phase[0]) begin
            if (restart) begin
                primed <= 2'd1;
            end else if (!primed[1]) begin
                primed <= primed + 2'd1;
            end
        end
    end

    wire rising         = (power >= previous_power);
    wire above          = !excess_power[32] && (excess_power[31:0] != 32'd0);
    wire candidate_next = above && rising && primed[1] && clip_enable;

    reg candidate;
    reg peak_q;

    always @(posedge clk) begin
        if (core_rst) begin
            candidate <= 1'b0;
            peak_q    <= 1'b0;
        end else begin
            peak_q <= frame_phase[0] && candidate && !rising && clip_enable && !restart;
            if (frame_phase[0]) begin
                candidate <= candidate_next && !restart;
            end
        end
    end

    assign peak = peak_q;

    // ------------------------------------------------------------------------
    // Excess-gain read
    // ------------------------------------------------------------------------

    wire [31:0] shifted_excess = excess_power[31:0] >> cfr_shift;
    wire [7:0]  excess_index   = (shifted_excess[31:8] != 24'd0) ? 8'hFF : shifted_excess[7:0];

    reg       excess_en_q;
    reg [7:0] excess_addr_q;

    always @(posedge clk) begin
        if (core_rst) begin
            excess_en_q <= 1'b0;
        end else begin
            excess_en_q <= frame_phase[0] && candidate_next && !restart;
        end
    end

    always @(posedge operand_clk) begin
        if (candidate_next) begin
            excess_addr_q <= excess_index;
        end
    end

    assign excess_en   = excess_en_q;
    assign excess_addr = excess_addr_q;

endmodule
