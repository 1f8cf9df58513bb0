// ============================================================================
// window_sweep.v  Slot sweep and window-table addressing
// ============================================================================

module window_sweep (
    input  wire        clk,
    input  wire        core_rst,
    input  wire [3:0]  frame_phase,
    input  wire [7:0]  sweep_sample,
    input  wire [1:0]  next_slot,
    input  wire [3:0]  slot_held,
    input  wire [31:0] slot_start,
    input  wire [6:0]  window_length,
    input  wire [7:0]  window_base,
    input  wire        clip_enable,
    output wire        window_fb_en,
    output wire [7:0]  window_fb_addr,
    output wire        window_apply_en,
    output wire [7:0]  window_apply_addr,
    output wire [1:0]  read_slot
);

    // ------------------------------------------------------------------------
    // Sample indices of the next sweep
    // ------------------------------------------------------------------------

    wire [5:0] half_length = window_length[6:1];
    wire [7:0] apply_lag   = {2'b00, half_length} + 8'd2;

    reg [7:0] feedback_index;
    reg [7:0] apply_sample;
    reg [7:0] apply_index;

    always @(posedge clk) begin
        if (frame_phase[2]) begin
            feedback_index <= window_base + sweep_sample + 8'd1;
            apply_sample   <= sweep_sample - apply_lag;
            apply_index    <= window_base + sweep_sample - apply_lag;
        end
    end

    // ------------------------------------------------------------------------
    // Slot order
    // ------------------------------------------------------------------------

    // The slot that the next peak will take is read last, from phase 2, so
    // a weight that settles in that phase is already part of the sweep.
    reg [1:0] sweep_slot;

    always @(posedge clk) begin
        if (core_rst) begin
            sweep_slot <= 2'd0;
        end else if (frame_phase[2]) begin
            sweep_slot <= next_slot + 2'd1;
        end else begin
            sweep_slot <= sweep_slot + 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Tap and address of the selected slot
    // ------------------------------------------------------------------------

    wire [7:0] start        = slot_start[8*sweep_slot +: 8];
    wire       held         = slot_held[sweep_slot];
    wire [7:0] feedback_tap = sweep_sample - start;
    wire [7:0] apply_tap    = apply_sample - start;

    wire feedback_read = clip_enable && held && (feedback_tap < {1'b0, window_length});
    wire apply_read    = held && (apply_tap < {1'b0, window_length});

    reg       fb_en_q;
    reg [7:0] fb_addr_q;
    reg       apply_en_q;
    reg [7:0] apply_addr_q;
    reg [1:0] read_slot_q;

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
        read_slot_q <= sweep_slot;
        if (feedback_read) begin
            fb_addr_q <= feedback_index - start;
        end
        if (apply_read) begin
            apply_addr_q <= apply_index - start;
        end
    end

    assign window_fb_en      = fb_en_q;
    assign window_fb_addr    = fb_addr_q;
    assign window_apply_en   = apply_en_q;
    assign window_apply_addr = apply_addr_q;
    assign read_slot         = read_slot_q;

endmodule
