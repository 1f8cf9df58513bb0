// ============================================================================
// symbol_input.v  Symbol pin register, slot check and burst state
// ============================================================================

module symbol_input #(
    parameter CARRIERS = 6
) (
    input  wire        clk,
    input  wire        core_rst,
    input  wire        scan_en,
    input  wire        sym_valid,
    input  wire [15:0] sym_data,
    input  wire [3:0]  frame_cycle,
    input  wire        bist_busy,
    output reg         symbol_accept,
    output reg  [2:0]  symbol_carrier,
    output reg         symbol_start,
    output reg         symbol_mod,
    output reg  [2:0]  symbol_bits,
    output wire [7:0]  carrier_keyed,
    output reg         symbol_dropped_event,
    output reg         overrun_event
);

    // Frames counted from the last accepted symbol
    localparam [7:0] DUE_FRAMES   = 8'd32;
    localparam [7:0] KEYED_FRAMES = 8'd198;

    // ------------------------------------------------------------------------
    // Pin registers
    // ------------------------------------------------------------------------

    reg       pin_valid_q;
    reg [6:0] pin_data_q;

    always @(posedge clk) begin
        if (core_rst)
            pin_valid_q <= 1'b0;
        else
            pin_valid_q <= sym_valid;
    end

    always @(posedge clk) begin
        pin_data_q <= sym_data[6:0];
    end

    // ------------------------------------------------------------------------
    // Slot and burst check
    // ------------------------------------------------------------------------

    wire [2:0] carrier = pin_data_q[2:0];

    wire [8*8-1:0] frames_flat;
    wire [7:0]     keyed_flat;
    wire [7:0]     carrier_frames = frames_flat[8*carrier +: 8];

    wire present   = (carrier < CARRIERS);
    wire in_slot   = (frame_cycle == {carrier[1:0], 2'b01});
    wire dropped   = ~present | ~in_slot | bist_busy;
    // A new burst waits until the carrier's earlier burst is no longer keyed
    wire overrun   = ~dropped & (carrier_frames != DUE_FRAMES) & (carrier_frames < KEYED_FRAMES);
    wire accepted  = pin_valid_q & ~dropped & ~overrun;
    wire new_burst = (carrier_frames > DUE_FRAMES);

    always @(posedge clk) begin
        if (core_rst) begin
            symbol_accept        <= 1'b0;
            symbol_dropped_event <= 1'b0;
            overrun_event        <= 1'b0;
        end else begin
            symbol_accept        <= accepted;
            symbol_dropped_event <= pin_valid_q & dropped;
            overrun_event        <= pin_valid_q & overrun;
        end
    end

    // Accepted symbol fields
    wire symbol_clk;

    clock_gate u_cg_symbol (
        .clk         (clk),
        .enable      (pin_valid_q),
        .test_enable (scan_en),
        .gated_clk   (symbol_clk)
    );

    always @(posedge symbol_clk) begin
        symbol_carrier <= carrier;
        symbol_start   <= new_burst;
        symbol_mod     <= pin_data_q[3];
        symbol_bits    <= pin_data_q[6:4];
    end

    // ------------------------------------------------------------------------
    // Per-carrier frame counters
    // ------------------------------------------------------------------------

    // Gated registers take their reset one cycle late, because a gate
    // opened by core_rst stays open for one cycle after it falls.
    reg gated_reset;

    always @(posedge clk) begin
        gated_reset <= core_rst;
    end

    genvar c;
    generate
        for (c = 0; c < 8; c = c + 1) begin : carrier_state
            if (c < CARRIERS) begin : present_carrier
                localparam [3:0] CHECK_CYCLE = 4 * (c % 4) + 1;

                reg  [7:0] frames_q;
                reg        keyed_q;
                reg        count_enable_q;
                wire       count_clk;
                wire       own_symbol = accepted & (carrier == c);

                always @(posedge clk) begin
                    count_enable_q <= core_rst | ((frame_cycle == CHECK_CYCLE) & (keyed_q | own_symbol));
                end

                clock_gate u_cg_burst (
                    .clk         (clk),
                    .enable      (count_enable_q),
                    .test_enable (scan_en),
                    .gated_clk   (count_clk)
                );

                // The counter ticks one cycle after the check, with the accept
                // register, and stops with the gate when the key drops.
                wire restart = symbol_accept & (symbol_carrier == c);

                always @(posedge count_clk) begin
                    if (gated_reset) begin
                        frames_q <= KEYED_FRAMES;
                        keyed_q  <= 1'b0;
                    end else if (restart) begin
                        frames_q <= 8'd0;
                        keyed_q  <= 1'b1;
                    end else begin
                        frames_q <= frames_q + 8'd1;
                        keyed_q  <= (frames_q < KEYED_FRAMES - 8'd1);
                    end
                end

                assign frames_flat[8*c +: 8] = frames_q;
                assign keyed_flat[c]         = keyed_q;
            end else begin : absent_carrier
                assign frames_flat[8*c +: 8] = KEYED_FRAMES;
                assign keyed_flat[c]         = 1'b0;
            end
        end
    endgenerate

    assign carrier_keyed = keyed_flat;

endmodule
