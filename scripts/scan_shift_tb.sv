// =============================================================================
// scan_shift_tb.sv  Shift-mode bench of the routed netlist
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int  MAX_CYCLES = 8192;
    localparam real PERIOD_NS  = 40.0;

    logic        clk        = 1'b0;
    logic        reg_clk    = 1'b0;
    logic        rst_n      = 1'b1;
    logic        reg_rst_n  = 1'b1;
    logic        scan_en    = 1'b1;
    logic [7:0]  scan_in    = 8'hxx;
    wire  [7:0]  scan_out;

    wire         sym_frame;
    wire         iq_valid;
    wire  [31:0] iq_data;
    wire         reg_ack;
    wire  [31:0] reg_rdata;
    wire         bist_done;
    wire         bist_fail;

    pollack_cfr dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .sym_valid  (1'b0),
        .sym_data   (16'h0000),
        .sym_frame  (sym_frame),
        .iq_valid   (iq_valid),
        .iq_data    (iq_data),
        .reg_clk    (reg_clk),
        .reg_rst_n  (reg_rst_n),
        .reg_req    (1'b0),
        .reg_we     (1'b0),
        .reg_addr   (14'h0000),
        .reg_wdata  (32'h0000_0000),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .bist_start (1'b0),
        .bist_done  (bist_done),
        .bist_fail  (bist_fail),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // Both clocks at the shift rate with common edges, as a tester drives them
    always #(PERIOD_NS / 2.0) clk = ~clk;
    always #(PERIOD_NS / 2.0) reg_clk = ~reg_clk;

    logic [7:0] pattern [MAX_CYCLES];
    string      pattern_file;
    int         cycles;

    // Output sampled before each shift edge, then the next input bit driven
    initial begin
        if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
            $display("SCAN BENCH ERROR: +pattern=FILE and +cycles=N are needed");
            $finish;
        end
        $readmemh(pattern_file, pattern);
        for (int t = 0; t < cycles; t++) begin
            @(negedge clk);
            $display("SCAN %0d %b", t, scan_out);
            scan_in = pattern[t];
        end
        $display("SCAN END %0d", cycles);
        $finish;
    end

endmodule
