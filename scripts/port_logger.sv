// =============================================================================
// port_logger.sv  Every output port of the top, every cycle
// =============================================================================

`timescale 1ns/1ps

module port_logger (
    input wire        clk,
    input wire        rst_n,
    input wire        reg_clk,
    input wire        sym_frame,
    input wire        iq_valid,
    input wire [31:0] iq_data,
    input wire        reg_ack,
    input wire [31:0] reg_rdata,
    input wire        bist_done,
    input wire        bist_fail,
    input wire [7:0]  scan_out
);

    integer log_file;
    string  log_name;

    initial begin
        if (!$value$plusargs("port_log=%s", log_name)) begin
            $fatal(1, "port_logger: no +port_log=FILE");
        end
        log_file = $fopen(log_name, "w");
        if (log_file == 0) begin
            $fatal(1, "port_logger: cannot open %s", log_name);
        end
    end

    // From a random start the SRAM wrappers' enable assertion can fire before
    // reset has acted, so +assert_after_reset holds every assertion off until
    // rst_n first rises.
    initial begin
        if ($test$plusargs("assert_after_reset")) begin
            $assertoff;
            @(posedge rst_n);
            $asserton;
        end
    end

    // Sampled on the falling edges, where every registered output has settled
    always @(negedge clk) begin
        $fwrite(log_file, "C %0t %b %b %h %b %b %h %b %h\n", $realtime,
                sym_frame, iq_valid, iq_data, bist_done, bist_fail, scan_out, reg_ack, reg_rdata);
    end

    always @(negedge reg_clk) begin
        $fwrite(log_file, "R %0t %b %h\n", $realtime, reg_ack, reg_rdata);
    end

    final begin
        $fwrite(log_file, "END\n");
        $fclose(log_file);
    end

endmodule

bind pollack_cfr port_logger u_port_logger (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .sym_frame (sym_frame),
    .iq_valid  (iq_valid),
    .iq_data   (iq_data),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .bist_done (bist_done),
    .bist_fail (bist_fail),
    .scan_out  (scan_out)
);
