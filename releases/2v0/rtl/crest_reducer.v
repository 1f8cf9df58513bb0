// ============================================================================
// crest_reducer.v  Crest factor reduction by windowed clipping
// ============================================================================

module crest_reducer (
    input  wire        clk,
    input  wire        core_rst,
    input  wire        core_rst_next,
    input  wire        scan_en,

    input  wire        composite_valid,
    input  wire [15:0] composite_i,
    input  wire [15:0] composite_q,
    input  wire [7:0]  carrier_keyed,
    input  wire        bist_busy,

    input  wire        clip_enable,
    input  wire [31:0] cfr_threshold,
    input  wire [4:0]  cfr_shift,
    input  wire [6:0]  window_length,
    input  wire [7:0]  window_base,

    output wire        delay_en,
    output wire        delay_we,
    output wire [7:0]  delay_addr,
    output wire [31:0] delay_wdata,
    input  wire [31:0] delay_rdata,
    output wire        excess_en,
    output wire [7:0]  excess_addr,
    input  wire [15:0] excess_rdata,
    output wire        window_fb_en,
    output wire [7:0]  window_fb_addr,
    input  wire [15:0] window_fb_rdata,
    output wire        window_apply_en,
    output wire [7:0]  window_apply_addr,
    input  wire [15:0] window_apply_rdata,

    output wire        window_in_flight,
    output wire        unclipped_event,
    output wire        peak,
    output wire        sample_strobe,
    output wire        sample_load,
    output wire        sample_zero,
    output wire [31:0] sample_data
);

    // ------------------------------------------------------------------------
    // Frame phase, 0 in the composite_valid cycle
    // ------------------------------------------------------------------------

    // The one-hot phase starts with the second composite_valid, so that no
    // unit sees part of a frame, and it is predicted from the count, so that
    // composite_valid itself drives only this counter.
    reg [1:0] phase;
    reg       locked;
    reg [3:0] frame_phase;

    always @(posedge clk) begin
        if (core_rst) begin
            phase       <= 2'd0;
            locked      <= 1'b0;
            frame_phase <= 4'd0;
        end else begin
            if (composite_valid) begin
                phase  <= 2'd1;
                locked <= 1'b1;
            end else begin
                phase <= phase + 2'd1;
            end
            frame_phase[0]   <= locked && (phase == 2'd3);
            frame_phase[3:1] <= frame_phase[2:0];
        end
    end

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    wire delay_tail_active;
    wire window_tail_active;
    wire windows_held;

    wire busy          = (carrier_keyed != 8'd0) || windows_held;
    wire base_wanted   = busy || delay_tail_active;
    wire search_wanted = base_wanted && (clip_enable || windows_held);

    // The delay line and the search start and stop at frame boundaries, so
    // that their memory enables are low whenever their clocks stop.
    reg base_enable;
    reg search_enable;
    reg search_was_on;
    reg window_enable;

    wire base_next   = frame_phase[3] ? base_wanted : base_enable;
    wire search_next = frame_phase[3] ? search_wanted : search_enable;

    always @(posedge clk) begin
        if (core_rst_next) begin
            base_enable   <= 1'b1;
            search_enable <= 1'b1;
        end else begin
            base_enable   <= base_next;
            search_enable <= search_next;
        end
    end

    always @(posedge clk) begin
        search_was_on <= search_enable;
        window_enable <= core_rst_next || windows_held || window_tail_active;
    end

    wire restart = search_enable && !search_was_on;

    wire base_clk;
    wire search_clk;
    wire window_clk;

    clock_gate u_cg_base (
        .clk         (clk),
        .enable      (base_enable),
        .test_enable (scan_en),
        .gated_clk   (base_clk)
    );

    clock_gate u_cg_search (
        .clk         (clk),
        .enable      (search_enable),
        .test_enable (scan_en),
        .gated_clk   (search_clk)
    );

    clock_gate u_cg_window (
        .clk         (clk),
        .enable      (window_enable),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    // ------------------------------------------------------------------------
    // Search stage gates, one frame phase each
    // ------------------------------------------------------------------------

    // Frame phase 0 of the next cycle, never in a reset cycle
    wire phase_zero_next = locked && (phase == 2'd3) && !core_rst && !core_rst_next;

    // The operand enable runs on the free clock, so that it opens in the
    // restart cycle of the search. Each later stage follows the one before
    // within the frame, so after a reset or a restart the power group loads
    // only samples squared since then. The power gate also opens in every
    // reset cycle, for the synchronous reset of the power group.
    reg operand_enable_q;
    reg partial_enable_q;
    reg square_enable_q;
    reg power_enable_q;

    always @(posedge clk) begin
        operand_enable_q <= phase_zero_next && search_next;
        power_enable_q   <= core_rst_next || square_enable_q;
    end

    always @(posedge search_clk) begin
        if (core_rst_next) begin
            partial_enable_q <= 1'b0;
            square_enable_q  <= 1'b0;
        end else begin
            partial_enable_q <= operand_enable_q;
            square_enable_q  <= partial_enable_q;
        end
    end

    wire operand_clk;
    wire partial_clk;
    wire square_clk;
    wire power_clk;

    clock_gate u_cg_operand (
        .clk         (clk),
        .enable      (operand_enable_q),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    clock_gate u_cg_partial (
        .clk         (clk),
        .enable      (partial_enable_q),
        .test_enable (scan_en),
        .gated_clk   (partial_clk)
    );

    clock_gate u_cg_square (
        .clk         (clk),
        .enable      (square_enable_q),
        .test_enable (scan_en),
        .gated_clk   (square_clk)
    );

    clock_gate u_cg_power (
        .clk         (clk),
        .enable      (power_enable_q),
        .test_enable (scan_en),
        .gated_clk   (power_clk)
    );

    // ------------------------------------------------------------------------
    // Peak search and clip-weight loop
    // ------------------------------------------------------------------------

    wire [7:0]  sweep_sample;
    wire [2:0]  next_slot;
    wire        slot_taken;
    wire [4:0]  slot_held;
    wire [79:0] slot_weight;
    wire [39:0] slot_start;
    wire [18:0] feedback_sum;
    wire [18:0] apply_sum;
    wire [2:0]  feedback_slot;
    wire [2:0]  apply_slot;
    wire        apply_pending;
    wire        writeback_pending;

    peak_search u_search (
        .clk           (search_clk),
        .operand_clk   (operand_clk),
        .partial_clk   (partial_clk),
        .square_clk    (square_clk),
        .power_clk     (power_clk),
        .core_rst      (core_rst),
        .frame_phase   (frame_phase),
        .restart       (restart),
        .composite_i   (composite_i),
        .composite_q   (composite_q),
        .clip_enable   (clip_enable),
        .cfr_threshold (cfr_threshold),
        .cfr_shift     (cfr_shift),
        .excess_en     (excess_en),
        .excess_addr   (excess_addr),
        .peak          (peak)
    );

    slot_table u_slots (
        .clk              (search_clk),
        .operand_clk      (operand_clk),
        .core_rst         (core_rst),
        .scan_en          (scan_en),
        .frame_phase      (frame_phase),
        .peak             (peak),
        .excess_gain      (excess_rdata),
        .feedback_sum     (feedback_sum),
        .window_length    (window_length),
        .sweep_sample     (sweep_sample),
        .next_slot        (next_slot),
        .slot_taken       (slot_taken),
        .slot_held        (slot_held),
        .slot_weight      (slot_weight),
        .slot_start       (slot_start),
        .window_in_flight (windows_held),
        .unclipped_event  (unclipped_event)
    );

    window_sweep u_sweep (
        .clk               (search_clk),
        .index_clk         (square_clk),
        .core_rst          (core_rst),
        .frame_phase       (frame_phase),
        .sweep_sample      (sweep_sample),
        .next_slot         (next_slot),
        .slot_taken        (slot_taken),
        .slot_held         (slot_held),
        .slot_start        (slot_start),
        .window_length     (window_length),
        .window_base       (window_base),
        .clip_enable       (clip_enable),
        .window_fb_en      (window_fb_en),
        .window_fb_addr    (window_fb_addr),
        .window_apply_en   (window_apply_en),
        .window_apply_addr (window_apply_addr),
        .feedback_slot     (feedback_slot),
        .apply_slot        (apply_slot)
    );

    // ------------------------------------------------------------------------
    // Window products and apply
    // ------------------------------------------------------------------------

    wire [15:0] scaled_i;
    wire [15:0] scaled_q;

    window_products u_products (
        .clk                (window_clk),
        .core_rst           (core_rst),
        .frame_phase        (frame_phase),
        .window_fb_en       (window_fb_en),
        .window_apply_en    (window_apply_en),
        .feedback_slot      (feedback_slot),
        .apply_slot         (apply_slot),
        .slot_weight        (slot_weight),
        .window_fb_rdata    (window_fb_rdata),
        .window_apply_rdata (window_apply_rdata),
        .window_in_flight   (windows_held),
        .feedback_sum       (feedback_sum),
        .apply_sum          (apply_sum),
        .apply_pending      (apply_pending),
        .writeback_pending  (writeback_pending),
        .window_tail_active (window_tail_active)
    );

    sample_scaler u_scaler (
        .clk               (window_clk),
        .core_rst          (core_rst),
        .scan_en           (scan_en),
        .frame_phase       (frame_phase),
        .apply_pending     (apply_pending),
        .apply_sum         (apply_sum),
        .delay_rdata       (delay_rdata),
        .scaled_i          (scaled_i),
        .scaled_q          (scaled_q)
    );

    // The flag seen by the register guards and STATE also covers the apply
    // and write-back of the last windowed sample, because the write-back
    // address depends on the window length.
    assign window_in_flight = windows_held || apply_pending || writeback_pending;

    // ------------------------------------------------------------------------
    // Delay line
    // ------------------------------------------------------------------------

    delay_line_control u_delay (
        .clk               (base_clk),
        .free_clk          (clk),
        .core_rst          (core_rst),
        .core_rst_next     (core_rst_next),
        .scan_en           (scan_en),
        .phase_zero_next   (phase_zero_next),
        .base_next         (base_next),
        .base_enable       (base_enable),
        .frame_phase       (frame_phase),
        .busy              (busy),
        .bist_busy         (bist_busy),
        .composite_i       (composite_i),
        .composite_q       (composite_q),
        .window_length     (window_length),
        .apply_pending     (apply_pending),
        .writeback_pending (writeback_pending),
        .scaled_i          (scaled_i),
        .scaled_q          (scaled_q),
        .delay_en          (delay_en),
        .delay_we          (delay_we),
        .delay_addr        (delay_addr),
        .delay_wdata       (delay_wdata),
        .sample_zero       (sample_zero),
        .delay_tail_active (delay_tail_active)
    );

    // ------------------------------------------------------------------------
    // Output strobes
    // ------------------------------------------------------------------------

    reg sample_strobe_q;
    reg sample_load_q;

    always @(posedge clk) begin
        if (core_rst) begin
            sample_strobe_q <= 1'b0;
            sample_load_q   <= 1'b0;
        end else begin
            sample_strobe_q <= frame_phase[3];
            sample_load_q   <= frame_phase[3] && base_enable;
        end
    end

    assign sample_strobe = sample_strobe_q;
    assign sample_load   = sample_load_q;
    assign sample_data   = delay_rdata;

endmodule
