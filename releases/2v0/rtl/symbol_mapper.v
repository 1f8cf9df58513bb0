// ============================================================================
// symbol_mapper.v  GMSK differential encoding and rotated 8-PSK mapping
// ============================================================================

module symbol_mapper #(
    parameter CARRIERS = 6
) (
    input  wire       clk,
    input  wire       core_rst,
    input  wire       scan_en,
    input  wire       symbol_accept,
    input  wire [2:0] symbol_carrier,
    input  wire       symbol_start,
    input  wire       symbol_mod,
    input  wire [2:0] symbol_bits,
    output reg        mapped_valid,
    output reg  [2:0] mapped_carrier,
    output reg        mapped_start,
    output reg        mapped_mod,
    output reg  [3:0] mapped_value
);

    // ------------------------------------------------------------------------
    // Burst state of the addressed carrier
    // ------------------------------------------------------------------------

    wire [7:0]     state_mod;
    wire [7:0]     state_bit;
    wire [4*8-1:0] state_rotation;

    wire       burst_mod  = symbol_start ? symbol_mod : state_mod[symbol_carrier];
    wire       last_bit   = symbol_start ? 1'b1 : state_bit[symbol_carrier];
    wire [3:0] rotation   = symbol_start ? 4'd0 : state_rotation[4*symbol_carrier +: 4];

    // GMSK: bit 0 set for a = -1
    wire       difference = symbol_bits[0] ^ last_bit;

    // 8-PSK Gray map, index {d0, d1, d2} = sym_data[6:4]
    reg  [2:0] point;

    always @(*) begin
        case (symbol_bits)
            3'b000:  point = 3'd3;
            3'b001:  point = 3'd4;
            3'b010:  point = 3'd2;
            3'b011:  point = 3'd1;
            3'b100:  point = 3'd6;
            3'b101:  point = 3'd5;
            3'b110:  point = 3'd7;
            default: point = 3'd0;
        endcase
    end

    wire [3:0] edge_phase = {point, 1'b0} + rotation;

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (core_rst)
            mapped_valid <= 1'b0;
        else
            mapped_valid <= symbol_accept;
    end

    wire symbol_clk;

    clock_gate u_cg_mapper (
        .clk         (clk),
        .enable      (symbol_accept),
        .test_enable (scan_en),
        .gated_clk   (symbol_clk)
    );

    always @(posedge symbol_clk) begin
        mapped_carrier <= symbol_carrier;
        mapped_start   <= symbol_start;
        mapped_mod     <= burst_mod;
        mapped_value   <= burst_mod ? edge_phase : {3'b000, difference};
    end

    // ------------------------------------------------------------------------
    // Per-carrier state, written with each accepted symbol
    // ------------------------------------------------------------------------

    genvar c;
    generate
        for (c = 0; c < 8; c = c + 1) begin : carrier_state
            if (c < CARRIERS) begin : present_carrier
                reg       mod_q;
                reg       bit_q;
                reg [3:0] rotation_q;

                always @(posedge symbol_clk) begin
                    if (symbol_carrier == c) begin
                        mod_q      <= burst_mod;
                        bit_q      <= symbol_bits[0];
                        rotation_q <= rotation + 4'd3;
                    end
                end

                assign state_mod[c]              = mod_q;
                assign state_bit[c]              = bit_q;
                assign state_rotation[4*c +: 4]  = rotation_q;
            end else begin : absent_carrier
                assign state_mod[c]              = 1'b0;
                assign state_bit[c]              = 1'b0;
                assign state_rotation[4*c +: 4]  = 4'd0;
            end
        end
    endgenerate

endmodule
