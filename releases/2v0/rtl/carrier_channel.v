// ============================================================================
// carrier_channel.v  Symbol history, CIC interpolator and NCO of one carrier
// ============================================================================

module carrier_channel #(
    parameter INDEX = 0
) (
    input  wire        clk,
    input  wire        core_rst,
    input  wire        scan_en,
    input  wire [3:0]  frame_cycle,
    input  wire        keyed,
    input  wire        symbol_accept,
    input  wire [2:0]  symbol_carrier,
    input  wire        mapped_valid,
    input  wire [2:0]  mapped_carrier,
    input  wire        mapped_start,
    input  wire        mapped_mod,
    input  wire [3:0]  mapped_value,
    input  wire [15:0] gain_value,
    input  wire        gain_load_next,
    input  wire [23:0] frequency,
    output wire [33:0] channel_state,
    output wire [15:0] sample_i,
    output wire [15:0] sample_q,
    output wire [9:0]  nco_index
);

    // Schedule in frame cycles. The history advances when the mapped symbol
    // is valid. The NCO steps in every composite frame, one cycle before the
    // mixer lane reads its index, and the integrators step in the same cycle
    // (I) and the next (Q). They take the comb output in the step of the
    // sample that the carrier's symbol slot defines.
    localparam integer STEP_VALUE  = (2 + INDEX / 2) % 4;
    localparam integer INPUT_VALUE = (4 * (INDEX % 4) + 26 + INDEX / 2) % 16;

    localparam [3:0] ADVANCE_CYCLE = 4 * (INDEX % 4) + 3;
    localparam [1:0] STEP_PHASE    = STEP_VALUE[1:0];
    localparam [3:0] INPUT_CYCLE   = INPUT_VALUE[3:0];

    localparam [5:0]  LAST_SAMPLE = 6'd32;
    localparam [19:0] ROUND_BIAS  = 20'd8;
    localparam [23:0] PHASE_BIAS  = 24'd8192;

    // Gated registers take their reset one cycle late, because a gate
    // opened by core_rst stays open for one cycle after it falls.
    reg gated_reset;

    always @(posedge clk) begin
        gated_reset <= core_rst;
    end

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    // The comb and the integrators serve I in their first cycle and Q in the
    // second, with one adder set. Their registers come in pairs: the front
    // register feeds the adders, the result enters the back register and the
    // back register moves to the front.
    reg history_enable_q;
    reg comb_load_q;
    reg comb_enable_q;
    reg step_enable_q;
    reg step_second_q;
    reg input_step_q;
    reg nco_enable_q;

    wire own_accept = symbol_accept & (symbol_carrier == INDEX);

    always @(posedge clk) begin
        history_enable_q <= core_rst | ((frame_cycle == ADVANCE_CYCLE - 4'd1) & (keyed | own_accept));
        comb_load_q      <= gain_load_next & ~core_rst;
        comb_enable_q    <= core_rst | gain_load_next | comb_load_q;
        step_enable_q    <= core_rst | (keyed & ((frame_cycle[1:0] == STEP_PHASE - 2'd1) | (frame_cycle[1:0] == STEP_PHASE)));
        step_second_q    <= (frame_cycle[1:0] == STEP_PHASE);
        input_step_q     <= (frame_cycle == INPUT_CYCLE - 4'd1) | (frame_cycle == INPUT_CYCLE);
        nco_enable_q     <= core_rst | (keyed & (frame_cycle[1:0] == STEP_PHASE - 2'd1));
    end

    wire history_clk;
    wire comb_clk;
    wire step_clk;
    wire nco_clk;

    clock_gate u_cg_history (
        .clk         (clk),
        .enable      (history_enable_q),
        .test_enable (scan_en),
        .gated_clk   (history_clk)
    );

    clock_gate u_cg_comb (
        .clk         (clk),
        .enable      (comb_enable_q),
        .test_enable (scan_en),
        .gated_clk   (comb_clk)
    );

    clock_gate u_cg_step (
        .clk         (clk),
        .enable      (step_enable_q),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    clock_gate u_cg_nco (
        .clk         (clk),
        .enable      (nco_enable_q),
        .test_enable (scan_en),
        .gated_clk   (nco_clk)
    );

    // ------------------------------------------------------------------------
    // Symbol history
    // ------------------------------------------------------------------------

    reg        burst_mod;
    reg [5:0]  sample_count;
    reg [1:0]  phase_base;
    reg [4:0]  history_valid;
    reg [19:0] history_value;
    reg [1:0]  start_age;

    wire own_symbol = mapped_valid & (mapped_carrier == INDEX);
    wire next_symbol_period = own_symbol | (sample_count == LAST_SAMPLE);

    // GMSK phase base in quarter turns, from the symbol leaving the history
    wire [1:0] leaving_step = history_value[16] ? 2'b11 : 2'b01;

    always @(posedge history_clk) begin
        if (gated_reset) begin
            burst_mod     <= 1'b0;
            sample_count  <= 6'd0;
            phase_base    <= 2'd0;
            history_valid <= 5'd0;
            history_value <= 20'd0;
            start_age     <= 2'd0;
        end else if (own_symbol & mapped_start) begin
            burst_mod     <= mapped_mod;
            sample_count  <= 6'd0;
            phase_base    <= 2'd0;
            history_valid <= 5'b00001;
            history_value <= {16'd0, mapped_value};
            start_age     <= 2'd1;
        end else begin
            if (next_symbol_period) begin
                sample_count  <= 6'd0;
                history_valid <= {history_valid[3:0], own_symbol};
                history_value <= {history_value[15:0], own_symbol ? mapped_value : 4'd0};
                if (history_valid[4])
                    phase_base <= phase_base + leaving_step;
            end else begin
                sample_count <= sample_count + 6'd1;
            end
            start_age <= (start_age == 2'd1) ? 2'd2 : 2'd0;
        end
    end

    assign channel_state = {burst_mod, sample_count, phase_base, history_valid, history_value};

    // ------------------------------------------------------------------------
    // Comb section, one step per input sample
    // ------------------------------------------------------------------------

    reg [15:0] delay_front;
    reg [15:0] delay_back;
    reg [16:0] comb1_front;
    reg [16:0] comb1_back;
    reg [17:0] comb2_front;
    reg [17:0] comb2_back;
    reg [18:0] comb3_front;
    reg [18:0] comb3_back;

    wire signed [18:0] input_wide = {{3{gain_value[15]}}, gain_value};
    wire signed [18:0] delay_wide = {{3{delay_front[15]}}, delay_front};
    wire signed [18:0] comb1_wide = {{2{comb1_front[16]}}, comb1_front};
    wire signed [18:0] comb2_wide = {comb2_front[17], comb2_front};

    wire signed [16:0] stage1 = input_wide[16:0] - delay_wide[16:0];
    wire signed [17:0] stage2 = input_wide[17:0] - delay_wide[17:0] - comb1_wide[17:0];
    wire signed [18:0] stage3 = input_wide - delay_wide - comb1_wide - comb2_wide;

    always @(posedge comb_clk) begin
        if (gated_reset) begin
            delay_front <= 16'd0;
            delay_back  <= 16'd0;
            comb1_front <= 17'd0;
            comb1_back  <= 17'd0;
            comb2_front <= 18'd0;
            comb2_back  <= 18'd0;
            comb3_front <= 19'd0;
            comb3_back  <= 19'd0;
        end else begin
            delay_front <= delay_back;
            delay_back  <= gain_value;
            comb1_front <= comb1_back;
            comb1_back  <= stage1;
            comb2_front <= comb2_back;
            comb2_back  <= stage2;
            comb3_front <= comb3_back;
            comb3_back  <= stage3;
        end
    end

    // ------------------------------------------------------------------------
    // Integrators, one step per composite sample
    // ------------------------------------------------------------------------

    // One polyphase branch sums to 16, so every output fits 20 bits and
    // 20-bit wrapping integrators give the exact result. integral3 holds the
    // sum plus 8, which turns the rounding into a plain shift.
    reg [19:0] integral1_front;
    reg [19:0] integral1_back;
    reg [19:0] integral2_front;
    reg [19:0] integral2_back;
    reg [19:0] integral3_front;
    reg [19:0] integral3_back;

    wire [18:0] comb_output = step_second_q ? comb3_back : comb3_front;
    wire [19:0] step_input  = input_step_q ? {comb_output[18], comb_output} : 20'd0;

    always @(posedge step_clk) begin
        if (gated_reset) begin
            integral1_front <= 20'd0;
            integral1_back  <= 20'd0;
            integral2_front <= 20'd0;
            integral2_back  <= 20'd0;
            integral3_front <= ROUND_BIAS;
            integral3_back  <= ROUND_BIAS;
        end else begin
            integral1_front <= integral1_back;
            integral1_back  <= integral1_front + step_input;
            integral2_front <= integral2_back;
            integral2_back  <= integral2_front + integral1_front + step_input;
            integral3_front <= integral3_back;
            integral3_back  <= integral3_front + integral2_front + integral1_front + step_input;
        end
    end

    assign sample_i = integral3_front[19:4];
    assign sample_q = integral3_back[19:4];

    // ------------------------------------------------------------------------
    // NCO, one step per composite sample
    // ------------------------------------------------------------------------

    // nco_phase holds the phase plus half an index step, and restarts in the
    // step of the burst's first sample.
    reg [23:0] nco_phase;

    wire nco_restart = input_step_q & (start_age == 2'd2);

    always @(posedge nco_clk) begin
        if (gated_reset)
            nco_phase <= PHASE_BIAS;
        else
            nco_phase <= nco_restart ? PHASE_BIAS : nco_phase + frequency;
    end

    assign nco_index = nco_phase[23:14];

endmodule
