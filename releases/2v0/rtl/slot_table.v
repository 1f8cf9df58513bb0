// ============================================================================
// slot_table.v  Clip weight, slot allocation and release
// ============================================================================

module slot_table (
    input  wire        clk,
    input  wire        operand_clk,
    input  wire        core_rst,
    input  wire        scan_en,
    input  wire [3:0]  frame_phase,
    input  wire        peak,
    input  wire [15:0] excess_gain,
    input  wire [18:0] feedback_sum,
    input  wire [6:0]  window_length,
    output wire [7:0]  sweep_sample,
    output wire [2:0]  next_slot,
    output wire        slot_taken,
    output wire [4:0]  slot_held,
    output wire [79:0] slot_weight,
    output wire [39:0] slot_start,
    output wire        window_in_flight,
    output wire        unclipped_event
);

    // ------------------------------------------------------------------------
    // Sample count of the window sweep
    // ------------------------------------------------------------------------

    // Advances after phase 2, so it names the sample whose window reads run
    // from phase 3 of the frame before to phase 2.
    reg [7:0] sweep_sample_q;

    always @(posedge clk) begin
        if (core_rst) begin
            sweep_sample_q <= 8'd0;
        end else if (frame_phase[2]) begin
            sweep_sample_q <= sweep_sample_q + 8'd1;
        end
    end

    wire [5:0] half_length   = window_length[6:1];
    wire [7:0] start_offset  = {2'b00, half_length} + 8'd2;
    wire [7:0] release_delay = {1'b0, window_length} + {2'b00, half_length} + 8'd3;
    wire [7:0] new_start     = sweep_sample_q - start_offset;
    wire [7:0] release_start = sweep_sample_q - release_delay;

    // The window of a peak exactly W samples earlier is still held for its
    // last tap but does not overlap the new one.
    wire [7:0] finishing_start = release_start + 8'd1;

    // ------------------------------------------------------------------------
    // Weight r = e - S
    // ------------------------------------------------------------------------

    reg [19:0] difference;

    always @(posedge operand_clk) begin
        difference <= {4'd0, excess_gain} - {1'b0, feedback_sum};
    end

    // A positive r never exceeds e, so its low 16 bits are the weight.
    wire positive = !difference[19] && (difference != 20'd0);

    // ------------------------------------------------------------------------
    // Slots in allocation order
    // ------------------------------------------------------------------------

    // Five slots in a ring. The slot after next_slot holds the fourth newest
    // window, and a peak is refused only when that window, and so the three
    // newer ones too, overlaps it. The slot at next_slot is then always free.
    reg [4:0]  held;
    reg [2:0]  next_slot_q;
    wire [79:0] weight;
    wire [39:0] start;
    wire [4:0]  finishing;

    // Slot numbers 5 to 7 never occur. They read as free, so that no
    // index leaves the table and the logic is defined for every code.
    wire [7:0] held_table      = {3'b000, held};
    wire [7:0] finishing_table = {3'b000, finishing};

    wire [2:0] fourth_slot  = (next_slot_q == 3'd4) ? 3'd0 : next_slot_q + 3'd1;
    wire       four_overlap = held_table[fourth_slot] && !finishing_table[fourth_slot];
    wire       refused      = held_table[next_slot_q] || four_overlap;

    wire take = peak && positive && !refused;
    wire lost = peak && positive && refused;

    // Slot contents, clocked only in the cycle after a peak decision
    wire slot_clk;

    clock_gate u_cg_slot (
        .clk         (clk),
        .enable      (peak),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
    );

    // Release for peaks n >= n(j) + W + 1, after the last tap was read
    wire [4:0] held_next;

    genvar slot;

    generate
        for (slot = 0; slot < 5; slot = slot + 1) begin : g_slot
            reg [15:0] weight_q;
            reg [7:0]  start_q;

            wire load        = take && (next_slot_q == slot);
            wire release_now = frame_phase[0] && held[slot] && (start_q == release_start);

            assign held_next[slot] = load || (held[slot] && !release_now);
            assign finishing[slot] = (start_q == finishing_start);

            always @(posedge slot_clk) begin
                if (load) begin
                    weight_q <= difference[15:0];
                    start_q  <= new_start;
                end
            end

            assign weight[16*slot +: 16] = weight_q;
            assign start[8*slot +: 8]    = start_q;
        end
    endgenerate

    reg in_flight_q;
    reg unclipped_q;

    always @(posedge clk) begin
        if (core_rst) begin
            held        <= 5'd0;
            next_slot_q <= 3'd0;
            in_flight_q <= 1'b0;
            unclipped_q <= 1'b0;
        end else begin
            held        <= held_next;
            in_flight_q <= (held_next != 5'd0);
            unclipped_q <= lost;
            if (take) begin
                next_slot_q <= (next_slot_q == 3'd4) ? 3'd0 : next_slot_q + 3'd1;
            end
        end
    end

    assign sweep_sample     = sweep_sample_q;
    assign next_slot        = next_slot_q;
    assign slot_taken       = take;
    assign slot_held        = held;
    assign slot_weight      = weight;
    assign slot_start       = start;
    assign window_in_flight = in_flight_q;
    assign unclipped_event  = unclipped_q;

endmodule
