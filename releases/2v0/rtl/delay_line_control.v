// ============================================================================
// delay_line_control.v  Two-part composite delay line in one macro
// ============================================================================

module delay_line_control (
    input  wire        clk,
    input  wire        free_clk,
    input  wire        core_rst,
    input  wire        core_rst_next,
    input  wire        scan_en,
    input  wire        phase_zero_next,
    input  wire        base_next,
    input  wire        base_enable,
    input  wire [3:0]  frame_phase,
    input  wire        busy,
    input  wire        bist_busy,
    input  wire [15:0] composite_i,
    input  wire [15:0] composite_q,
    input  wire [6:0]  window_length,
    input  wire        apply_pending,
    input  wire        writeback_pending,
    input  wire [15:0] scaled_i,
    input  wire [15:0] scaled_q,
    output wire        delay_en,
    output wire        delay_we,
    output wire [7:0]  delay_addr,
    output wire [31:0] delay_wdata,
    output wire        sample_zero,
    output wire        delay_tail_active
);

    // Sample m lives in word m mod 64 for its whole stay. x(m) is written in
    // phase 1 of frame m, read for the apply in phase 2 of frame m + W/2 + 4,
    // overwritten by y(m) in phase 0 of frame m + W/2 + 6 when a window
    // touched it, and read for the output in phase 3 of frame m + 38.
    localparam OUTPUT_OFFSET = 6'd26;
    localparam FILLED        = 6'd39;

    // ------------------------------------------------------------------------
    // Word of the current frame
    // ------------------------------------------------------------------------

    reg [5:0] entry;

    always @(posedge clk) begin
        if (core_rst) begin
            entry <= 6'd0;
        end else if (frame_phase[3]) begin
            entry <= entry + 6'd1;
        end
    end

    wire [5:0] half_length     = window_length[6:1];
    wire [5:0] writeback_entry = entry - half_length - 6'd5;
    wire [5:0] apply_entry     = entry - half_length - 6'd4;
    wire [5:0] output_entry    = entry + OUTPUT_OFFSET;

    // ------------------------------------------------------------------------
    // Access of the next cycle
    // ------------------------------------------------------------------------

    reg       access_next;
    reg       write_next;
    reg [5:0] address_next;

    always @(*) begin
        case (1'b1)
            frame_phase[3]: begin
                access_next  = writeback_pending;
                write_next   = 1'b1;
                address_next = writeback_entry;
            end
            frame_phase[0]: begin
                access_next  = 1'b1;
                write_next   = 1'b1;
                address_next = entry;
            end
            frame_phase[1]: begin
                access_next  = apply_pending;
                write_next   = 1'b0;
                address_next = apply_entry;
            end
            default: begin
                access_next  = 1'b1;
                write_next   = 1'b0;
                address_next = output_entry;
            end
        endcase
    end

    reg        en_q;
    reg        we_q;
    reg [5:0]  addr_q;
    reg [31:0] wdata_q;

    always @(posedge clk) begin
        if (core_rst) begin
            en_q <= 1'b0;
            we_q <= 1'b0;
        end else begin
            en_q <= access_next;
            we_q <= access_next && write_next;
        end
    end

    always @(posedge clk) begin
        if (access_next) begin
            addr_q <= address_next;
        end
    end

    // The write data loads x(m) in phase 0 and y(m) in phase 3 of a frame
    // with a write-back. Its enable runs on the free clock, so that the gate
    // opens in the first frame of a line that starts again after idle.
    reg write_enable_q;

    always @(posedge free_clk) begin
        write_enable_q <= (phase_zero_next && base_next)
                          || (frame_phase[2] && writeback_pending && base_enable && !core_rst && !core_rst_next);
    end

    wire write_clk;

    clock_gate u_cg_write (
        .clk         (free_clk),
        .enable      (write_enable_q),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always @(posedge write_clk) begin
        if (frame_phase[0]) begin
            wdata_q <= {composite_i, composite_q};
        end else begin
            wdata_q <= {scaled_i, scaled_q};
        end
    end

    // ------------------------------------------------------------------------
    // Words written since reset
    // ------------------------------------------------------------------------

    // Words not written since reset or since the memory test read as zero.
    reg [5:0] fill;
    reg       sample_zero_q;

    always @(posedge clk) begin
        if (core_rst || bist_busy) begin
            fill <= 6'd0;
        end else if (frame_phase[1] && (fill != FILLED)) begin
            fill <= fill + 6'd1;
        end
    end

    always @(posedge clk) begin
        if (core_rst) begin
            sample_zero_q <= 1'b1;
        end else begin
            sample_zero_q <= (fill != FILLED);
        end
    end

    // ------------------------------------------------------------------------
    // Run on after the last activity until the line holds zeros
    // ------------------------------------------------------------------------

    reg [5:0] tail;

    always @(posedge clk) begin
        if (core_rst) begin
            tail <= 6'd0;
        end else if (busy) begin
            tail <= 6'd63;
        end else if (frame_phase[3] && (tail != 6'd0)) begin
            tail <= tail - 6'd1;
        end
    end

    assign delay_en          = en_q;
    assign delay_we          = we_q;
    assign delay_addr        = {2'b00, addr_q};
    assign delay_wdata       = wdata_q;
    assign sample_zero       = sample_zero_q;
    assign delay_tail_active = (tail != 6'd0);

endmodule
