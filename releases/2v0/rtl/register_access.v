// ============================================================================
// register_access.v  Core-side register access engine and guards
// ============================================================================

module register_access (
    input  wire        clk,
    input  wire        core_rst,
    input  wire        scan_en,

    input  wire        request,
    input  wire        hold_we,
    input  wire [13:0] hold_addr,
    input  wire [31:0] hold_wdata,
    output wire        core_ack,
    output wire [31:0] core_rdata,

    input  wire [7:0]  carrier_keyed,
    input  wire        clip_enable,
    input  wire        window_in_flight,

    output wire        access_decode,
    output wire        access_perform,
    output wire        access_write,
    output wire [13:0] access_addr,
    output wire [31:0] access_wdata,
    output wire        access_refused,
    output wire        access_refused_event,

    input  wire        table_blocked,
    input  wire [31:0] register_rdata,
    input  wire [31:0] table_rdata
);

    localparam ADDR_WINDOW_LENGTH = 14'h0006;
    localparam ADDR_WINDOW_BASE   = 14'h0007;

    // ------------------------------------------------------------------------
    // Request synchronizer and start
    // ------------------------------------------------------------------------

    wire request_synced;

    sync_2ff u_sync_request (
        .clk (clk),
        .d   (request),
        .q   (request_synced)
    );

    reg start_q;
    reg decode_q;
    reg perform_q;
    reg wait_q;
    reg done_q;
    reg dropped_q;
    reg acknowledge_level_q;

    // The access steps form a shift register without feedback, so that any
    // unknown start value has left it a few cycles after the request is low.
    wire busy  = start_q | decode_q | perform_q | wait_q | done_q;

    // No new access starts while the core is in reset
    wire start = request_synced & ~acknowledge_level_q & ~busy & ~core_rst;

    always @(posedge clk) begin
        if (core_rst) begin
            start_q   <= 1'b0;
            decode_q  <= 1'b0;
            perform_q <= 1'b0;
            wait_q    <= 1'b0;
            done_q    <= 1'b0;
            dropped_q <= 1'b0;
        end else begin
            start_q   <= start;
            decode_q  <= start_q;
            perform_q <= decode_q;
            wait_q    <= perform_q;
            done_q    <= wait_q;
            dropped_q <= ~start_q & (dropped_q | ~request_synced);
        end
    end

    // ------------------------------------------------------------------------
    // Capture of the holding registers
    // ------------------------------------------------------------------------

    // The holding registers are stable while the request is high, so they are
    // captured once, in the cycle after the synchronized request starts an access.
    wire capture_clk;

    clock_gate u_cg_capture (
        .clk         (clk),
        .enable      (start_q),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    reg        write_q;
    reg [13:0] addr_q;
    reg [31:0] wdata_q;

    always @(posedge capture_clk) begin
        write_q <= hold_we;
        addr_q  <= hold_addr;
        wdata_q <= hold_wdata;
    end

    // ------------------------------------------------------------------------
    // Guards
    // ------------------------------------------------------------------------

    wire shaper_idle     = ~(|carrier_keyed);
    wire cfr_idle        = ~clip_enable & ~window_in_flight;

    wire table_space     = (addr_q[13:11] == 3'b010) & (addr_q[10:8] <= 3'd5);
    wire shaper_table    = table_space & (addr_q[10:8] <= 3'd3);
    wire cfr_table       = table_space & (addr_q[10:8] >= 3'd4);
    wire length_register = (addr_q == ADDR_WINDOW_LENGTH);
    wire base_register   = (addr_q == ADDR_WINDOW_BASE);

    // Window length must be even and 2 to 64, judged on the whole written word
    wire length_valid    = ~wdata_q[0] & (wdata_q[31:1] >= 31'd1) & (wdata_q[31:1] <= 31'd32);

    wire guard_refused   = (shaper_table & ~shaper_idle) |
                           ((cfr_table | length_register | base_register) & ~cfr_idle) |
                           (length_register & write_q & ~length_valid);

    reg refused_q;

    always @(posedge clk) begin
        if (core_rst) begin
            refused_q <= 1'b0;
        end else if (decode_q) begin
            refused_q <= guard_refused;
        end else if (perform_q) begin
            refused_q <= refused_q | table_blocked;
        end
    end

    // ------------------------------------------------------------------------
    // Acknowledge and read data
    // ------------------------------------------------------------------------

    // Both follow the handshake alone and carry no reset. A low request forces
    // them to idle from any state, and a core reset only stops new accesses,
    // so an access acknowledged just before it still completes with its data.
    reg [31:0] read_data_q;

    wire        complete   = done_q & ~dropped_q & request_synced;
    wire [31:0] read_value = refused_q ? 32'd0 : (table_space ? table_rdata : register_rdata);

    always @(posedge clk) begin
        if (!request_synced) begin
            acknowledge_level_q <= 1'b0;
        end else if (complete) begin
            acknowledge_level_q <= 1'b1;
        end
    end

    // The read data changes only in the last access step and while the
    // acknowledge is high, so its gate opens in the step and with the
    // acknowledge, as a core reset leaves them.
    reg read_data_enable_q;

    always @(posedge clk) begin
        read_data_enable_q <= (wait_q & ~core_rst) | (request_synced & (acknowledge_level_q | complete));
    end

    wire read_data_clk;

    clock_gate u_cg_read_data (
        .clk         (clk),
        .enable      (read_data_enable_q),
        .test_enable (scan_en),
        .gated_clk   (read_data_clk)
    );

    always @(posedge read_data_clk) begin
        if (!request_synced) begin
            read_data_q <= 32'd0;
        end else if (complete) begin
            read_data_q <= write_q ? 32'd0 : read_value;
        end
    end

    assign core_ack             = acknowledge_level_q;
    assign core_rdata           = read_data_q;

    assign access_decode        = decode_q;
    assign access_perform       = perform_q;
    assign access_write         = write_q;
    assign access_addr          = addr_q;
    assign access_wdata         = wdata_q;
    assign access_refused       = decode_q ? guard_refused : refused_q;
    assign access_refused_event = perform_q & (refused_q | table_blocked);

endmodule
