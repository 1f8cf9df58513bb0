// ============================================================================
// pulse_shaper.v  Shared five-symbol pulse shaper for GMSK and EDGE
// ============================================================================

module pulse_shaper #(
    parameter CARRIERS = 6
) (
    input  wire            clk,
    input  wire            core_rst,
    input  wire            scan_en,
    input  wire [3:0]      frame_cycle,
    input  wire [7:0]      carrier_keyed,
    input  wire [34*8-1:0] channel_state,
    output wire            pulse_en,
    output wire [7:0]      pulse_addr,
    input  wire [63:0]     pulse_rdata,
    output reg             phase_en,
    output reg  [7:0]      phase_addr,
    input  wire [31:0]     phase_rdata,
    output reg  [15:0]     shaper_value,
    output wire            shaper_next_valid,
    output reg  [2:0]      shaper_next_carrier
);

    // Carrier c multiplies in frame cycles s and s + 1, where s is
    // 4 * (c mod 4), plus 2 for carriers 4 to 7. A stage d cycles after s
    // serves the carrier decoded from frame_cycle - d.
    function [2:0] slot_carrier;
        input [3:0] slot_cycle;
        begin
            slot_carrier = {slot_cycle[1], slot_cycle[3:2]};
        end
    endfunction

    // round(32767 * cos(u * pi / 8))
    function signed [15:0] symbol_cosine;
        input [3:0] phase;
        begin
            case (phase)
                4'd0:    symbol_cosine = 16'sd32767;
                4'd1:    symbol_cosine = 16'sd30273;
                4'd2:    symbol_cosine = 16'sd23170;
                4'd3:    symbol_cosine = 16'sd12539;
                4'd4:    symbol_cosine = 16'sd0;
                4'd5:    symbol_cosine = -16'sd12539;
                4'd6:    symbol_cosine = -16'sd23170;
                4'd7:    symbol_cosine = -16'sd30273;
                4'd8:    symbol_cosine = -16'sd32767;
                4'd9:    symbol_cosine = -16'sd30273;
                4'd10:   symbol_cosine = -16'sd23170;
                4'd11:   symbol_cosine = -16'sd12539;
                4'd12:   symbol_cosine = 16'sd0;
                4'd13:   symbol_cosine = 16'sd12539;
                4'd14:   symbol_cosine = 16'sd23170;
                default: symbol_cosine = 16'sd30273;
            endcase
        end
    endfunction

    // sat16(-v)
    function [15:0] negate;
        input [15:0] value;
        begin
            negate = (value == 16'h8000) ? 16'h7FFF : (~value + 16'd1);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Slot pipeline flags, stage[i] in cycle s - 5 + i
    // ------------------------------------------------------------------------

    reg [9:0]  stage;
    reg [10:1] edge_stage;

    wire [2:0] select_carrier  = slot_carrier(frame_cycle + 4'd6);
    wire       select_active   = ~frame_cycle[0] & (select_carrier < CARRIERS) & carrier_keyed[select_carrier];

    wire [2:0] address_carrier = slot_carrier(frame_cycle + 4'd5);
    wire [33:0] address_state  = channel_state[34*address_carrier +: 34];
    wire       address_edge    = address_state[33];

    always @(posedge clk) begin
        if (core_rst) begin
            stage      <= 10'd0;
            edge_stage <= 10'd0;
        end else begin
            stage      <= {stage[8:0], select_active};
            edge_stage <= {edge_stage[9:1], stage[0] & address_edge};
        end
    end

    wire [7:4] gmsk_stage = stage[7:4] & ~edge_stage[7:4];

    // Gate enables, each high in the cycles that its registers load
    reg symbols_enable_q;
    reg partial_enable_q;
    reg product_enable_q;
    reg sums_enable_q;
    reg output_enable_q;
    reg gmsk_sum_enable_q;
    reg gmsk_index_enable_q;
    reg gmsk_quadrant_enable_q;

    always @(posedge clk) begin
        if (core_rst) begin
            symbols_enable_q       <= 1'b0;
            partial_enable_q       <= 1'b0;
            product_enable_q       <= 1'b0;
            sums_enable_q          <= 1'b0;
            output_enable_q        <= 1'b0;
            gmsk_sum_enable_q      <= 1'b0;
            gmsk_index_enable_q    <= 1'b0;
            gmsk_quadrant_enable_q <= 1'b0;
        end else begin
            symbols_enable_q       <= edge_stage[3] | edge_stage[4];
            partial_enable_q       <= edge_stage[4] | edge_stage[5];
            product_enable_q       <= edge_stage[5] | edge_stage[6];
            sums_enable_q          <= edge_stage[6] | edge_stage[7] | edge_stage[8];
            output_enable_q        <= stage[8] | stage[9];
            gmsk_sum_enable_q      <= gmsk_stage[4];
            gmsk_index_enable_q    <= gmsk_stage[5];
            gmsk_quadrant_enable_q <= gmsk_stage[7];
        end
    end

    // Registers behind the gates are plain datapath, written before use
    wire address_clk;
    wire tap_stage_clk;
    wire tap_clk;
    wire symbols_clk;
    wire partial_clk;
    wire product_clk;
    wire sums_clk;
    wire output_clk;
    wire gmsk_sum_clk;
    wire gmsk_index_clk;
    wire gmsk_quadrant_clk;

    clock_gate u_cg_address (
        .clk         (clk),
        .enable      (stage[0]),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    clock_gate u_cg_tap_stage (
        .clk         (clk),
        .enable      (stage[3]),
        .test_enable (scan_en),
        .gated_clk   (tap_stage_clk)
    );

    clock_gate u_cg_taps (
        .clk         (clk),
        .enable      (stage[4]),
        .test_enable (scan_en),
        .gated_clk   (tap_clk)
    );

    clock_gate u_cg_symbols (
        .clk         (clk),
        .enable      (symbols_enable_q),
        .test_enable (scan_en),
        .gated_clk   (symbols_clk)
    );

    clock_gate u_cg_partial (
        .clk         (clk),
        .enable      (partial_enable_q),
        .test_enable (scan_en),
        .gated_clk   (partial_clk)
    );

    clock_gate u_cg_product (
        .clk         (clk),
        .enable      (product_enable_q),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    clock_gate u_cg_sums (
        .clk         (clk),
        .enable      (sums_enable_q),
        .test_enable (scan_en),
        .gated_clk   (sums_clk)
    );

    clock_gate u_cg_output (
        .clk         (clk),
        .enable      (output_enable_q),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    clock_gate u_cg_gmsk_sum (
        .clk         (clk),
        .enable      (gmsk_sum_enable_q),
        .test_enable (scan_en),
        .gated_clk   (gmsk_sum_clk)
    );

    clock_gate u_cg_gmsk_index (
        .clk         (clk),
        .enable      (gmsk_index_enable_q),
        .test_enable (scan_en),
        .gated_clk   (gmsk_index_clk)
    );

    clock_gate u_cg_gmsk_quadrant (
        .clk         (clk),
        .enable      (gmsk_quadrant_enable_q),
        .test_enable (scan_en),
        .gated_clk   (gmsk_quadrant_clk)
    );

    // ------------------------------------------------------------------------
    // Pulse table reads, row 128 * mod + 2 * k + w in cycles s-4 and s-3
    // ------------------------------------------------------------------------

    reg       pulse_en_q;
    reg       pulse_word_q;
    reg [6:0] pulse_row_q;

    always @(posedge clk) begin
        if (core_rst)
            pulse_en_q <= 1'b0;
        else
            pulse_en_q <= stage[0] | stage[1];
    end

    always @(posedge clk) begin
        pulse_word_q <= stage[1];
    end

    always @(posedge address_clk) begin
        pulse_row_q <= {address_state[33], address_state[32:27]};
    end

    assign pulse_en   = pulse_en_q;
    assign pulse_addr = {pulse_row_q, pulse_word_q};

    // Taps 0 to 3 arrive one cycle before tap 4
    reg [63:0] tap_stage;

    always @(posedge tap_stage_clk) begin
        tap_stage <= pulse_rdata;
    end

    // ------------------------------------------------------------------------
    // Operands, loaded in cycle s-1
    // ------------------------------------------------------------------------

    wire [2:0]  history_carrier = slot_carrier(frame_cycle + 4'd1);
    wire [33:0] history_state   = channel_state[34*history_carrier +: 34];

    reg [16*5-1:0] taps;
    reg [1:0]      slot_base;
    reg [4:0]      slot_valid;
    reg [19:0]     slot_value;

    always @(posedge tap_clk) begin
        taps       <= {pulse_rdata[15:0], tap_stage};
        slot_base  <= history_state[26:25];
        slot_valid <= history_state[24:20];
        slot_value <= history_state[19:0];
    end

    wire slot_empty = ~|slot_valid;

    // EDGE symbols: cosine in cycle s, sine in cycle s+1
    reg [16*5-1:0] symbols;

    genvar j;
    generate
        for (j = 0; j < 5; j = j + 1) begin : symbol_operand
            wire [3:0] next_phase    = history_state[4*j +: 4];
            wire [3:0] sine_phase    = slot_value[4*j +: 4] + 4'd12;
            wire       next_present  = history_state[20+j];
            wire       sine_present  = slot_valid[j];

            always @(posedge symbols_clk) begin
                if (stage[4])
                    symbols[16*j +: 16] <= next_present ? symbol_cosine(next_phase) : 16'd0;
                else
                    symbols[16*j +: 16] <= sine_present ? symbol_cosine(sine_phase) : 16'd0;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // EDGE: five products, summed in three stages
    // ------------------------------------------------------------------------

    wire signed [31:0] product [0:4];

    generate
        for (j = 0; j < 5; j = j + 1) begin : edge_product
            pipelined_multiplier #(
                .A_WIDTH (16),
                .B_WIDTH (16)
            ) u_multiplier (
                .partial_clk (partial_clk),
                .product_clk (product_clk),
                .a           (taps[16*j +: 16]),
                .b           (symbols[16*j +: 16]),
                .product     (product[j])
            );
        end
    endgenerate

    reg signed [32:0] pair_low;
    reg signed [32:0] pair_high;
    reg signed [32:0] single_rounded;
    reg        [18:0] edge_scaled;

    wire signed [33:0] edge_total = pair_low + pair_high + single_rounded;

    always @(posedge sums_clk) begin
        pair_low       <= product[0] + product[1];
        pair_high      <= product[2] + product[3];
        single_rounded <= product[4] + 33'sd16384;
        edge_scaled    <= edge_total[33:15];
    end
    wire        edge_high   = ~edge_scaled[18] & (edge_scaled[17:15] != 3'b000);
    wire        edge_low    = edge_scaled[18] & (edge_scaled[17:15] != 3'b111);
    wire [15:0] edge_result = edge_high ? 16'h7FFF : (edge_low ? 16'h8000 : edge_scaled[15:0]);

    // ------------------------------------------------------------------------
    // GMSK: phase sum, phase-to-I/Q table, quadrant
    // ------------------------------------------------------------------------

    wire [16*5-1:0] phase_terms;

    generate
        for (j = 0; j < 5; j = j + 1) begin : gmsk_term
            wire [15:0] tap = taps[16*j +: 16];
            assign phase_terms[16*j +: 16] = ~slot_valid[j] ? 16'd0 : (slot_value[4*j] ? (~tap + 16'd1) : tap);
        end
    endgenerate

    // 32 rounds the phase to the 10-bit table index
    reg [15:0] phase_low;
    reg [15:0] phase_high;

    always @(posedge gmsk_sum_clk) begin
        phase_low  <= {slot_base, 14'd0} + phase_terms[15:0] + phase_terms[31:16] + 16'd32;
        phase_high <= phase_terms[47:32] + phase_terms[63:48] + phase_terms[79:64];
    end

    wire [15:0] phase_sum = phase_low + phase_high;

    reg [1:0] quadrant_index;
    reg       empty_index;
    reg [1:0] quadrant_output;
    reg       empty_output;

    always @(posedge clk) begin
        if (core_rst)
            phase_en <= 1'b0;
        else
            phase_en <= gmsk_stage[6] & ~slot_empty;
    end

    always @(posedge gmsk_index_clk) begin
        phase_addr     <= phase_sum[13:6];
        quadrant_index <= phase_sum[15:14];
        empty_index    <= slot_empty;
    end

    always @(posedge gmsk_quadrant_clk) begin
        quadrant_output <= quadrant_index;
        empty_output    <= empty_index;
    end

    wire        output_i     = stage[9];
    wire [15:0] table_cosine = phase_rdata[31:16];
    wire [15:0] table_sine   = phase_rdata[15:0];
    wire        take_sine    = output_i ^ ~quadrant_output[0];
    wire        negative     = output_i ? (quadrant_output[0] ^ quadrant_output[1]) : quadrant_output[1];
    wire [15:0] gmsk_value   = take_sine ? table_sine : table_cosine;
    wire [15:0] gmsk_result  = empty_output ? 16'd0 : (negative ? negate(gmsk_value) : gmsk_value);

    // ------------------------------------------------------------------------
    // Output, I in cycle s+5 and Q in cycle s+6
    // ------------------------------------------------------------------------

    wire output_edge = edge_stage[9] | edge_stage[10];

    always @(posedge output_clk) begin
        shaper_value <= output_edge ? edge_result : gmsk_result;
    end

    assign shaper_next_valid = stage[9];

    always @(posedge clk) begin
        shaper_next_carrier <= slot_carrier(frame_cycle - 4'd3);
    end

endmodule
