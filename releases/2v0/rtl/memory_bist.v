// ============================================================================
// memory_bist.v  March C- test of all eight SRAMs
// ============================================================================

module memory_bist (
    input  wire        clk,
    input  wire        core_rst,
    input  wire        core_rst_next,
    input  wire        scan_en,

    input  wire        bist_start,
    input  wire [7:0]  carrier_keyed,
    input  wire        clip_enable,
    input  wire        window_in_flight,

    input  wire [63:0] pulse_rdata,
    input  wire [31:0] phase_rdata,
    input  wire [31:0] nco_a_rdata,
    input  wire [31:0] nco_b_rdata,
    input  wire [31:0] delay_rdata,
    input  wire [15:0] excess_rdata,
    input  wire [15:0] window_fb_rdata,
    input  wire [15:0] window_apply_rdata,

    output wire        bist_en,
    output wire        bist_men,
    output wire        bist_wen,
    output wire        bist_ren,
    output wire [7:0]  bist_addr,
    output wire [63:0] bist_wdata,
    output wire        bist_busy,
    output wire        bist_refused_event,
    output wire        bist_done,
    output wire        bist_fail,
    output wire [7:0]  bist_fail_ram
);

    localparam STATE_IDLE    = 3'd0;
    localparam STATE_CHECK   = 3'd1;
    localparam STATE_RECHECK = 3'd2;
    localparam STATE_ENABLE  = 3'd3;
    localparam STATE_RUN     = 3'd4;
    localparam STATE_DRAIN   = 3'd5;
    localparam STATE_DISABLE = 3'd6;

    localparam LAST_ELEMENT  = 3'd5;

    // ------------------------------------------------------------------------
    // Start pin and edge
    // ------------------------------------------------------------------------

    reg start_pin_q;
    reg start_previous_q;
    reg start_q;

    always @(posedge clk) begin
        start_pin_q <= bist_start;
    end

    // A level already high when reset ends is not taken as an edge
    always @(posedge clk) begin
        if (core_rst) begin
            start_previous_q <= 1'b1;
            start_q          <= 1'b0;
        end else begin
            start_previous_q <= start_pin_q;
            start_q          <= start_pin_q & ~start_previous_q;
        end
    end

    wire start_rise = start_pin_q & ~start_previous_q & ~core_rst;

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    reg [2:0] state_q;
    reg [2:0] element_q;
    reg       phase_q;
    reg [7:0] address_q;
    reg       enable_q;
    reg       busy_q;
    reg       men_q;
    reg       wen_q;
    reg       ren_q;
    reg       data_q;

    wire traffic = (|carrier_keyed) | clip_enable | window_in_flight;

    // The conditions are checked again in the two cycles after the start is
    // taken, because a symbol accepted just before bist_busy rose shows in
    // carrier_keyed up to two cycles later.
    wire checking = (state_q == STATE_CHECK) | (state_q == STATE_RECHECK);
    wire accept   = start_q & (state_q == STATE_IDLE) & ~traffic;
    wire abort    = checking & traffic;

    // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
    wire       single_op       = (element_q == 3'd0) | (element_q == LAST_ELEMENT);
    wire       descending      = (element_q == 3'd3) | (element_q == 3'd4);
    wire       last_address    = descending ? (address_q == 8'd0) : (address_q == 8'd255);
    wire       address_done    = single_op | phase_q;
    wire       element_done    = address_done & last_address;
    wire       march_done      = element_done & (element_q == LAST_ELEMENT);
    wire [2:0] element_next    = element_q + 3'd1;
    wire       descending_next = (element_next == 3'd3) | (element_next == 3'd4);
    wire [7:0] address_step    = descending ? 8'hff : 8'h01;

    reg [2:0] state_next;
    reg [2:0] op_element;
    reg       op_phase;
    reg [7:0] op_address;

    always @(*) begin
        state_next = state_q;
        op_element = element_q;
        op_phase   = phase_q;
        op_address = address_q;
        case (state_q)
            STATE_IDLE: begin
                if (accept) begin
                    state_next = STATE_CHECK;
                end
            end
            STATE_CHECK: begin
                if (abort) begin
                    state_next = STATE_IDLE;
                end else begin
                    state_next = STATE_RECHECK;
                end
            end
            STATE_RECHECK: begin
                if (abort) begin
                    state_next = STATE_IDLE;
                end else begin
                    state_next = STATE_ENABLE;
                end
            end
            STATE_ENABLE: begin
                state_next = STATE_RUN;
                op_element = 3'd0;
                op_phase   = 1'b0;
                op_address = 8'd0;
            end
            STATE_RUN: begin
                if (march_done) begin
                    state_next = STATE_DRAIN;
                end else if (element_done) begin
                    op_element = element_next;
                    op_phase   = 1'b0;
                    op_address = descending_next ? 8'd255 : 8'd0;
                end else if (address_done) begin
                    op_phase   = 1'b0;
                    op_address = address_q + address_step;
                end else begin
                    op_phase   = 1'b1;
                end
            end
            STATE_DRAIN: begin
                state_next = STATE_DISABLE;
            end
            default: begin
                state_next = STATE_IDLE;
            end
        endcase
    end

    // Operation of the next cycle: a read in phase 0 of a two-op element and
    // in the last element, a write otherwise. The data bit is the write value
    // or, for a read, the expected value.
    wire op_valid = (state_next == STATE_RUN);
    wire op_read  = (op_element == LAST_ELEMENT) | ((op_element != 3'd0) & ~op_phase);
    wire op_data  = op_read ? ~op_element[0] : op_element[0];

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    reg clock_enable_q;

    always @(posedge clk) begin
        clock_enable_q <= core_rst_next | start_rise | (state_next != STATE_IDLE);
    end

    wire test_clk;

    clock_gate u_cg_test (
        .clk         (clk),
        .enable      (clock_enable_q),
        .test_enable (scan_en),
        .gated_clk   (test_clk)
    );

    // The memory enable drops one cycle ahead of a core reset, so that the
    // test enable never falls next to an access when a reset stops the test.
    always @(posedge test_clk) begin
        if (core_rst) begin
            state_q  <= STATE_IDLE;
            enable_q <= 1'b0;
            busy_q   <= 1'b0;
            men_q    <= 1'b0;
            wen_q    <= 1'b0;
            ren_q    <= 1'b0;
        end else begin
            state_q  <= state_next;
            enable_q <= (state_next == STATE_ENABLE) | (state_next == STATE_RUN) | (state_next == STATE_DRAIN);
            busy_q   <= (state_next != STATE_IDLE);
            men_q    <= op_valid & ~core_rst_next;
            wen_q    <= op_valid & ~op_read;
            ren_q    <= op_valid & op_read;
        end
    end

    always @(posedge test_clk) begin
        element_q <= op_element;
        phase_q   <= op_phase;
        address_q <= op_address;
        data_q    <= op_data;
    end

    // ------------------------------------------------------------------------
    // Compare, two cycles after each read
    // ------------------------------------------------------------------------

    reg compare_stage_q;
    reg expected_stage_q;
    reg compare_q;
    reg expected_q;

    always @(posedge test_clk) begin
        if (core_rst) begin
            compare_stage_q <= 1'b0;
            compare_q       <= 1'b0;
        end else begin
            compare_stage_q <= men_q & ren_q;
            compare_q       <= compare_stage_q;
        end
    end

    always @(posedge test_clk) begin
        expected_stage_q <= data_q;
        expected_q       <= expected_stage_q;
    end

    wire [7:0] mismatch;

    assign mismatch[0] = (pulse_rdata        != {64{expected_q}});
    assign mismatch[1] = (phase_rdata        != {32{expected_q}});
    assign mismatch[2] = (nco_a_rdata        != {32{expected_q}});
    assign mismatch[3] = (nco_b_rdata        != {32{expected_q}});
    assign mismatch[4] = (delay_rdata        != {32{expected_q}});
    assign mismatch[5] = (excess_rdata       != {16{expected_q}});
    assign mismatch[6] = (window_fb_rdata    != {16{expected_q}});
    assign mismatch[7] = (window_apply_rdata != {16{expected_q}});

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    reg [7:0] fail_ram_q;
    reg       fail_q;
    reg       done_q;

    always @(posedge test_clk) begin
        if (core_rst) begin
            fail_ram_q <= 8'd0;
            fail_q     <= 1'b0;
            done_q     <= 1'b0;
        end else if (state_q == STATE_RECHECK && !abort) begin
            fail_ram_q <= 8'd0;
            fail_q     <= 1'b0;
            done_q     <= 1'b0;
        end else begin
            if (compare_q) begin
                fail_ram_q <= fail_ram_q | mismatch;
                fail_q     <= fail_q | (|mismatch);
            end
            if (state_q == STATE_DISABLE) begin
                done_q <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Refusal
    // ------------------------------------------------------------------------

    reg refused_q;

    always @(posedge clk) begin
        if (core_rst) begin
            refused_q <= 1'b0;
        end else begin
            refused_q <= (start_q & ((state_q != STATE_IDLE) | traffic)) | abort;
        end
    end

    assign bist_en            = enable_q;
    assign bist_men           = men_q;
    assign bist_wen           = wen_q;
    assign bist_ren           = ren_q;
    assign bist_addr          = address_q;
    assign bist_wdata         = {64{data_q}};
    assign bist_busy          = busy_q;
    assign bist_refused_event = refused_q;
    assign bist_done          = done_q;
    assign bist_fail          = fail_q;
    assign bist_fail_ram      = fail_ram_q;

endmodule
