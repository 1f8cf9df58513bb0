// ============================================================================
// register_front_end.v  Register-port pins and handshake on reg_clk
// ============================================================================

module register_front_end (
    input  wire        reg_clk,
    input  wire        port_rst,
    input  wire        scan_en,

    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [13:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,

    output wire        request,
    output wire        hold_we,
    output wire [13:0] hold_addr,
    output wire [31:0] hold_wdata,
    input  wire        core_ack,
    input  wire [31:0] core_rdata
);

    localparam QUIET_CYCLES = 3'd4;

    // ------------------------------------------------------------------------
    // Request pin and acknowledge synchronizer
    // ------------------------------------------------------------------------

    reg req_pin_q;

    always @(posedge reg_clk) begin
        req_pin_q <= reg_req;
    end

    wire ack_synced;

    sync_2ff u_sync_acknowledge (
        .clk (reg_clk),
        .d   (core_ack),
        .q   (ack_synced)
    );

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------

    reg       load_q;
    reg       request_level_q;
    reg       capture_q;
    reg       reg_ack_q;
    reg [2:0] quiet_q;

    // A request is taken only after the synchronized acknowledge has been low
    // for four cycles. After a reset of this side alone, an acknowledge of the
    // interrupted access may still be on its way through the synchronizer.
    wire quiet = (quiet_q == QUIET_CYCLES);
    wire take  = req_pin_q & quiet & ~load_q & ~request_level_q & ~capture_q & ~reg_ack_q;

    always @(posedge reg_clk) begin
        if (port_rst) begin
            load_q          <= 1'b0;
            request_level_q <= 1'b0;
            capture_q       <= 1'b0;
            reg_ack_q       <= 1'b0;
            quiet_q         <= 3'd0;
        end else begin
            load_q          <= take;
            request_level_q <= (request_level_q & ~capture_q) | load_q;
            capture_q       <= request_level_q & ack_synced & ~capture_q;
            reg_ack_q       <= capture_q | (reg_ack_q & req_pin_q);
            if (ack_synced) begin
                quiet_q <= 3'd0;
            end else if (!quiet) begin
                quiet_q <= quiet_q + 3'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Holding registers, loaded from the pins once per request
    // ------------------------------------------------------------------------

    wire load_clk;

    clock_gate u_cg_load (
        .clk         (reg_clk),
        .enable      (load_q),
        .test_enable (scan_en),
        .gated_clk   (load_clk)
    );

    reg        hold_we_q;
    reg [13:0] hold_addr_q;
    reg [31:0] hold_wdata_q;

    always @(posedge load_clk) begin
        hold_we_q    <= reg_we;
        hold_addr_q  <= reg_addr;
        hold_wdata_q <= reg_wdata;
    end

    // ------------------------------------------------------------------------
    // Read data, captured one cycle after the synchronized acknowledge
    // ------------------------------------------------------------------------

    wire capture_clk;

    clock_gate u_cg_capture (
        .clk         (reg_clk),
        .enable      (capture_q),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    reg [31:0] reg_rdata_q;

    always @(posedge capture_clk) begin
        reg_rdata_q <= core_rdata;
    end

    assign request    = request_level_q;
    assign hold_we    = hold_we_q;
    assign hold_addr  = hold_addr_q;
    assign hold_wdata = hold_wdata_q;
    assign reg_ack    = reg_ack_q;
    assign reg_rdata  = reg_rdata_q;

endmodule
