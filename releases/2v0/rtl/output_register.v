// ============================================================================
// output_register.v  I/Q output pin registers
// ============================================================================

module output_register (
    input  wire        clk,
    input  wire        core_rst,
    input  wire        core_rst_next,
    input  wire        scan_en,
    input  wire        sample_strobe,
    input  wire        sample_load,
    input  wire        sample_zero,
    input  wire [31:0] sample_data,
    output wire        iq_valid,
    output wire [31:0] iq_data
);

    // ------------------------------------------------------------------------
    // Valid strobe, every frame
    // ------------------------------------------------------------------------

    reg strobe_delay;
    reg iq_valid_q;

    always @(posedge clk) begin
        if (core_rst) begin
            strobe_delay <= 1'b0;
            iq_valid_q   <= 1'b0;
        end else begin
            strobe_delay <= sample_strobe;
            iq_valid_q   <= strobe_delay;
        end
    end

    // ------------------------------------------------------------------------
    // Data, loaded in the cycle before iq_valid
    // ------------------------------------------------------------------------

    reg load_enable;

    always @(posedge clk) begin
        load_enable <= core_rst_next || sample_load;
    end

    wire output_clk;

    clock_gate u_cg_output (
        .clk         (clk),
        .enable      (load_enable),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    reg [31:0] iq_data_q;

    always @(posedge output_clk) begin
        if (core_rst || sample_zero) begin
            iq_data_q <= 32'd0;
        end else begin
            iq_data_q <= sample_data;
        end
    end

    assign iq_valid = iq_valid_q;
    assign iq_data  = iq_data_q;

endmodule
