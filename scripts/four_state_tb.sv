// =============================================================================
// four_state_tb.sv  Routed netlist from X through both resets
// =============================================================================

`timescale 1ns/1ps

module four_state_tb;

    localparam real CLK_PERIOD_NS = 6.993;
    localparam int  RESET_CYCLES  = 8;
    localparam int  CHECK_CYCLES  = 600;
    localparam int  READ_CYCLE    = 200;
    localparam int  ACK_TIMEOUT   = 40;

    logic        clk        = 1'b0;
    logic        reg_clk    = 1'b0;
    logic        rst_n      = 1'b0;
    logic        reg_rst_n  = 1'b0;
    logic        reg_req    = 1'b0;
    logic [13:0] reg_addr   = 14'h0000;

    wire         sym_frame;
    wire         iq_valid;
    wire  [31:0] iq_data;
    wire         reg_ack;
    wire  [31:0] reg_rdata;
    wire         bist_done;
    wire         bist_fail;
    wire  [7:0]  scan_out;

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
        .reg_req    (reg_req),
        .reg_we     (1'b0),
        .reg_addr   (reg_addr),
        .reg_wdata  (32'h0000_0000),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .bist_start (1'b0),
        .bist_done  (bist_done),
        .bist_fail  (bist_fail),
        .scan_en    (1'b0),
        .scan_in    (8'h00),
        .scan_out   (scan_out)
    );

    always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

    // reg_clk edges kept off the clk grid
    initial begin
        #7.3;
        forever #10 reg_clk = ~reg_clk;
    end

    // Release in bits 15:8 of ID: 2 for release 1.2, +revision=N for another
    int revision     = 2;

    int errors       = 0;
    int cycle        = 0;
    int first_frame  = -1;
    int valid_count  = 0;
    bit checking     = 1'b0;

    task automatic report(input string message);
        errors++;
        if (errors <= 20)
            $display("FOUR STATE ERROR %s", message);
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // Both resets low from time zero for RESET_CYCLES of their own clock
    initial begin
        fork
            begin
                repeat (RESET_CYCLES) @(negedge clk);
                rst_n = 1'b1;
            end
            begin
                repeat (RESET_CYCLES) @(negedge reg_clk);
                reg_rst_n = 1'b1;
            end
        join
        checking = 1'b1;
        $display("resets released at %0.1f ns, reg_rdata %h and scan_out %b then (not judged)",
                 $realtime, reg_rdata, scan_out);
    end

    // ------------------------------------------------------------------------
    // Control outputs and iq_data in every cycle after the release
    // ------------------------------------------------------------------------

    always @(negedge clk) begin
        if (checking) begin
            cycle++;
            if ($isunknown({sym_frame, iq_valid, bist_done, bist_fail}))
                report($sformatf("clk cycle %0d: sym_frame %b iq_valid %b bist_done %b bist_fail %b",
                                 cycle, sym_frame, iq_valid, bist_done, bist_fail));
            if ($isunknown(iq_data))
                report($sformatf("clk cycle %0d: iq_data %h", cycle, iq_data));
            else if (iq_data !== 32'h0)
                report($sformatf("clk cycle %0d: iq_data %h before any symbol", cycle, iq_data));
            if (sym_frame === 1'b1 && first_frame < 0)
                first_frame = cycle;
            if (iq_valid === 1'b1)
                valid_count++;
        end
    end

    always @(negedge reg_clk) begin
        if (checking && $isunknown(reg_ack))
            report($sformatf("reg_clk edge at %0t ns: reg_ack %b", $realtime, reg_ack));
    end

    // ------------------------------------------------------------------------
    // One read of ID, whose data must be known while reg_ack is high
    // ------------------------------------------------------------------------

    initial begin
        int waited;
        void'($value$plusargs("revision=%d", revision));
        wait (checking && cycle >= READ_CYCLE);
        @(negedge reg_clk);
        reg_addr = 14'h0000;
        reg_req  = 1'b1;
        waited   = 0;
        while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
            @(negedge reg_clk);
            waited++;
        end
        if (reg_ack !== 1'b1)
            report("no reg_ack for a read of ID");
        // Any carrier count in bits 7:0
        else if ($isunknown(reg_rdata) || reg_rdata[31:8] !== {16'h5043, 8'(revision)})
            report($sformatf("ID reads %h, revision %0d expected", reg_rdata, revision));
        else
            $display("ID reads %h after %0d reg_clk cycles", reg_rdata, waited);
        reg_req = 1'b0;
        waited  = 0;
        while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
            @(negedge reg_clk);
            waited++;
        end
        if (reg_ack !== 1'b0)
            report("reg_ack stays high after the request fell");
    end

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------

    initial begin
        wait (checking && cycle >= CHECK_CYCLES);
        if (first_frame < 0)
            report("sym_frame never rose");
        if (valid_count == 0)
            report("iq_valid never rose");
        $display("first sym_frame in cycle %0d after the release, iq_valid high in %0d of %0d cycles",
                 first_frame, valid_count, cycle);
        $display("reg_rdata %h, scan_out %b (not judged)", reg_rdata, scan_out);
        if (errors == 0)
            $display("FOUR STATE PASS %0d cycles", cycle);
        else
            $display("FOUR STATE FAIL %0d errors", errors);
        $finish;
    end

endmodule
