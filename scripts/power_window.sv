// =============================================================================
// power_window.sv  Testbench run that ends with its power window
// =============================================================================

`timescale 1ns/1ps

module power_window;

    pollack_cfr_tb bench ();

    real window_end_ns;

    initial begin
        if (!$value$plusargs("window_end_ns=%f", window_end_ns)) begin
            $display("POWER WINDOW ERROR +window_end_ns is needed");
            $finish;
        end
        #(window_end_ns);
        $display("POWER WINDOW END %0.3f ns", $realtime);
        $finish;
    end

endmodule
