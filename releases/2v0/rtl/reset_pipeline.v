// ============================================================================
// reset_pipeline.v  Core and register-port reset pipelines
// ============================================================================

module reset_pipeline (
    input  wire clk,
    input  wire rst_n,
    input  wire reg_clk,
    input  wire reg_rst_n,
    output wire core_rst,
    output wire core_rst_next,
    output wire port_rst
);

    // Core reset: pin register and exactly two more stages
    reg rst_pin_q;
    reg rst_stage_q;
    reg core_rst_q;

    always @(posedge clk) begin
        rst_pin_q   <= rst_n;
        rst_stage_q <= rst_pin_q;
        core_rst_q  <= ~rst_stage_q;
    end

    assign core_rst = core_rst_q;

    // Value of core_rst in the next cycle, so that clock-gate enables can
    // open in time for a synchronous reset behind the gate.
    assign core_rst_next = ~rst_stage_q;

    // Register-port reset: pin register and one stage
    reg port_rst_pin_q;
    reg port_rst_q;

    always @(posedge reg_clk) begin
        port_rst_pin_q <= reg_rst_n;
        port_rst_q     <= ~port_rst_pin_q;
    end

    assign port_rst = port_rst_q;

endmodule
