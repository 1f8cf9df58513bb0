// ============================================================================
// control_registers.v  Control, status and configuration registers
// ============================================================================

module control_registers #(
    parameter CARRIERS = 6
) (
    input  wire           clk,
    input  wire           core_rst,
    input  wire           core_rst_next,
    input  wire           scan_en,

    input  wire           access_decode,
    input  wire           access_perform,
    input  wire           access_write,
    input  wire [13:0]    access_addr,
    input  wire [31:0]    access_wdata,
    input  wire           access_refused,
    input  wire           access_refused_event,
    output wire [31:0]    register_rdata,

    input  wire [7:0]     carrier_keyed,
    input  wire           window_in_flight,
    input  wire           symbol_dropped_event,
    input  wire           overrun_event,
    input  wire           unclipped_event,
    input  wire           peak,
    input  wire           bist_busy,
    input  wire           bist_refused_event,
    input  wire           bist_done,
    input  wire           bist_fail,
    input  wire [7:0]     bist_fail_ram,

    output wire           clip_enable,
    output wire [31:0]    cfr_threshold,
    output wire [4:0]     cfr_shift,
    output wire [6:0]     window_length,
    output wire [7:0]     window_base,
    output wire [16*8-1:0] carrier_gain,
    output wire [24*8-1:0] carrier_freq
);

    localparam ADDR_ID              = 5'h00;
    localparam ADDR_CONTROL         = 5'h01;
    localparam ADDR_STATUS          = 5'h02;
    localparam ADDR_STATE           = 5'h03;
    localparam ADDR_CFR_THRESHOLD   = 5'h04;
    localparam ADDR_CFR_SHIFT       = 5'h05;
    localparam ADDR_WINDOW_LENGTH   = 5'h06;
    localparam ADDR_WINDOW_BASE     = 5'h07;
    localparam ADDR_UNCLIPPED_PEAKS = 5'h08;

    localparam [7:0] CARRIER_COUNT = CARRIERS;

    // Revision in bits 15:8, from tie cells that metal alone can change
    wire [7:0] revision;

    revision_straps #(
        .REVISION (8'd3)
    ) u_revision (
        .revision (revision)
    );

    wire       register_space = (access_addr[13:5] == 9'd0);
    wire [4:0] index          = access_addr[4:0];
    wire       gain_index     = (index[4:3] == 2'b10);
    wire       freq_index     = (index[4:3] == 2'b11);

    wire write_now = access_perform & access_write & register_space & ~access_refused;

    // ------------------------------------------------------------------------
    // Configuration registers, clocked only in reset and for a write
    // ------------------------------------------------------------------------

    reg config_enable_q;

    always @(posedge clk) begin
        config_enable_q <= core_rst_next | (access_decode & access_write & register_space);
    end

    wire config_clk;

    clock_gate u_cg_config (
        .clk         (clk),
        .enable      (config_enable_q),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    reg        clip_enable_q;
    reg [31:0] threshold_q;
    reg [4:0]  shift_q;
    reg [6:0]  window_length_q;
    reg [7:0]  window_base_q;

    always @(posedge config_clk) begin
        if (core_rst) begin
            clip_enable_q   <= 1'b0;
            threshold_q     <= 32'hffffffff;
            shift_q         <= 5'd16;
            window_length_q <= 7'd16;
            window_base_q   <= 8'd0;
        end else if (write_now) begin
            if (index == ADDR_CONTROL) begin
                clip_enable_q <= access_wdata[0];
            end
            if (index == ADDR_CFR_THRESHOLD) begin
                threshold_q <= access_wdata;
            end
            if (index == ADDR_CFR_SHIFT) begin
                shift_q <= access_wdata[4:0];
            end
            if (index == ADDR_WINDOW_LENGTH) begin
                window_length_q <= access_wdata[6:0];
            end
            if (index == ADDR_WINDOW_BASE) begin
                window_base_q <= access_wdata[7:0];
            end
        end
    end

    reg [15:0] gain_q [0:CARRIERS-1];
    reg [23:0] freq_q [0:CARRIERS-1];

    genvar c;

    generate
        for (c = 0; c < CARRIERS; c = c + 1) begin : g_carrier
            always @(posedge config_clk) begin
                if (core_rst) begin
                    gain_q[c] <= 16'h7fff;
                    freq_q[c] <= 24'd0;
                end else if (write_now) begin
                    if (index == (5'h10 + c)) begin
                        gain_q[c] <= access_wdata[15:0];
                    end
                    if (index == (5'h18 + c)) begin
                        freq_q[c] <= access_wdata[23:0];
                    end
                end
            end

            assign carrier_gain[16*c+15:16*c] = gain_q[c];
            assign carrier_freq[24*c+23:24*c] = freq_q[c];
        end

        for (c = CARRIERS; c < 8; c = c + 1) begin : g_absent
            assign carrier_gain[16*c+15:16*c] = 16'd0;
            assign carrier_freq[24*c+23:24*c] = 24'd0;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Status and peak counter
    // ------------------------------------------------------------------------

    // An event in the cycle of a clearing write wins
    reg [3:0]  sticky_q;
    reg [15:0] unclipped_q;

    wire [3:0] sticky_event = {bist_refused_event, access_refused_event, overrun_event, symbol_dropped_event};
    wire       status_write = write_now & (index == ADDR_STATUS);
    wire       count_write  = write_now & (index == ADDR_UNCLIPPED_PEAKS);
    wire [3:0] sticky_clear = status_write ? access_wdata[3:0] : 4'd0;

    always @(posedge clk) begin
        if (core_rst) begin
            sticky_q <= 4'd0;
        end else begin
            sticky_q <= (sticky_q & ~sticky_clear) | sticky_event;
        end
    end

    // The refused-peak event follows the peak flag by one cycle, so the
    // counter's gate opens on the flag itself.
    reg count_enable_q;

    always @(posedge clk) begin
        count_enable_q <= core_rst_next | (access_decode & access_write & register_space & (index == ADDR_UNCLIPPED_PEAKS)) | peak;
    end

    wire count_clk;

    clock_gate u_cg_count (
        .clk         (clk),
        .enable      (count_enable_q),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always @(posedge count_clk) begin
        if (core_rst) begin
            unclipped_q <= 16'd0;
        end else if (count_write) begin
            unclipped_q <= {15'd0, unclipped_event};
        end else if (unclipped_event && unclipped_q != 16'hffff) begin
            unclipped_q <= unclipped_q + 16'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Read
    // ------------------------------------------------------------------------

    reg [15:0] gain_read;
    reg [23:0] freq_read;
    integer    k;

    always @(*) begin
        gain_read = 16'd0;
        freq_read = 24'd0;
        for (k = 0; k < CARRIERS; k = k + 1) begin
            if (index[2:0] == k[2:0]) begin
                gain_read = gain_q[k];
                freq_read = freq_q[k];
            end
        end
    end

    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        case (index)
            ADDR_ID:              read_value = {16'h5043, revision, CARRIER_COUNT};
            ADDR_CONTROL:         read_value = {31'd0, clip_enable_q};
            ADDR_STATUS:          read_value = {16'd0, bist_fail_ram, 2'b00, bist_fail, bist_done, sticky_q};
            ADDR_STATE:           read_value = {22'd0, bist_busy, window_in_flight, carrier_keyed};
            ADDR_CFR_THRESHOLD:   read_value = threshold_q;
            ADDR_CFR_SHIFT:       read_value = {27'd0, shift_q};
            ADDR_WINDOW_LENGTH:   read_value = {25'd0, window_length_q};
            ADDR_WINDOW_BASE:     read_value = {24'd0, window_base_q};
            ADDR_UNCLIPPED_PEAKS: read_value = {16'd0, unclipped_q};
            default: begin
                if (gain_index) begin
                    read_value = {16'd0, gain_read};
                end else if (freq_index) begin
                    read_value = {8'd0, freq_read};
                end
            end
        endcase
    end

    assign register_rdata = register_space ? read_value : 32'd0;

    assign clip_enable    = clip_enable_q;
    assign cfr_threshold  = threshold_q;
    assign cfr_shift      = shift_q;
    assign window_length  = window_length_q;
    assign window_base    = window_base_q;

endmodule
