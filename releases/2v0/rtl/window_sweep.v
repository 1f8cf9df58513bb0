// ============================================================================
// window_sweep.v  Slot sweep and window-table addressing
// ============================================================================

module window_sweep (
    input  wire        clk,
    input  wire        index_clk,
    input  wire        core_rst,
    input  wire [3:0]  frame_phase,
    input  wire [7:0]  sweep_sample,
    input  wire [2:0]  next_slot,
    input  wire        slot_taken,
    input  wire [4:0]  slot_held,
    input  wire [39:0] slot_start,
    input  wire [6:0]  window_length,
    input  wire [7:0]  window_base,
    input  wire        clip_enable,
    output wire        window_fb_en,
    output wire [7:0]  window_fb_addr,
    output wire        window_apply_en,
    output wire [7:0]  window_apply_addr,
    output wire [2:0]  feedback_slot,
    output wire [2:0]  apply_slot
);

    // ------------------------------------------------------------------------
    // Sample indices of the next sweep
    // ------------------------------------------------------------------------

    wire [5:0] half_length = window_length[6:1];
    wire [7:0] apply_lag   = {2'b00, half_length} + 8'd2;

    reg [7:0] feedback_index;
    reg [7:0] apply_sample;
    reg [7:0] apply_index;

    always @(posedge index_clk) begin
        feedback_index <= window_base + sweep_sample + 8'd1;
        apply_sample   <= sweep_sample - apply_lag;
        apply_index    <= window_base + sweep_sample - apply_lag;
    end

    // ------------------------------------------------------------------------
    // Slot order
    // ------------------------------------------------------------------------

    // Each side reads four of the five slots. The apply side reads the four
    // after next_slot, which leaves out a weight that settles during the
    // sweep. The feedback side reads the three newest and then, from phase 2,
    // the slot that a weight has just settled into, else the fourth newest.
    wire [2:0] slot_plus_1 = (next_slot == 3'd4) ? 3'd0 : next_slot + 3'd1;
    wire [2:0] slot_plus_2 = (next_slot >= 3'd3) ? next_slot - 3'd3 : next_slot + 3'd2;

    reg [2:0] apply_sweep_slot;
    reg [2:0] feedback_sweep_slot;

    always @(posedge clk) begin
        if (core_rst) begin
            apply_sweep_slot    <= 3'd0;
            feedback_sweep_slot <= 3'd0;
        end else begin
            if (frame_phase[2]) begin
                apply_sweep_slot <= slot_plus_1;
            end else begin
                apply_sweep_slot <= (apply_sweep_slot == 3'd4) ? 3'd0 : apply_sweep_slot + 3'd1;
            end
            if (frame_phase[2]) begin
                feedback_sweep_slot <= slot_plus_2;
            end else if (frame_phase[1]) begin
                feedback_sweep_slot <= slot_taken ? next_slot : slot_plus_1;
            end else begin
                feedback_sweep_slot <= (feedback_sweep_slot == 3'd4) ? 3'd0 : feedback_sweep_slot + 3'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Taps and addresses of the selected slots
    // ------------------------------------------------------------------------

    // Slot numbers 5 to 7 never occur and read as free
    wire [63:0] start_table = {24'd0, slot_start};
    wire [7:0]  held_table  = {3'b000, slot_held};

    wire [7:0] feedback_start = start_table[8*feedback_sweep_slot +: 8];
    wire [7:0] apply_start    = start_table[8*apply_sweep_slot +: 8];
    wire       feedback_held  = held_table[feedback_sweep_slot];
    wire       apply_held     = held_table[apply_sweep_slot];
    wire [7:0] feedback_tap   = sweep_sample - feedback_start;
    wire [7:0] apply_tap      = apply_sample - apply_start;

    wire feedback_read = clip_enable && feedback_held && (feedback_tap < {1'b0, window_length});
    wire apply_read    = apply_held && (apply_tap < {1'b0, window_length});

    reg       fb_en_q;
    reg [7:0] fb_addr_q;
    reg       apply_en_q;
    reg [7:0] apply_addr_q;
    reg [2:0] feedback_slot_q;
    reg [2:0] apply_slot_q;

    always @(posedge clk) begin
        if (core_rst) begin
            fb_en_q    <= 1'b0;
            apply_en_q <= 1'b0;
        end else begin
            fb_en_q    <= feedback_read;
            apply_en_q <= apply_read;
        end
    end

    always @(posedge clk) begin
        feedback_slot_q <= feedback_sweep_slot;
        apply_slot_q    <= apply_sweep_slot;
        if (feedback_read) begin
            fb_addr_q <= feedback_index - feedback_start;
        end
        if (apply_read) begin
            apply_addr_q <= apply_index - apply_start;
        end
    end

    assign window_fb_en      = fb_en_q;
    assign window_fb_addr    = fb_addr_q;
    assign window_apply_en   = apply_en_q;
    assign window_apply_addr = apply_addr_q;
    assign feedback_slot     = feedback_slot_q;
    assign apply_slot        = apply_slot_q;

endmodule
