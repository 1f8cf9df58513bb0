// =============================================================================
// pollack_cfr_tb.sv  Self-checking top-level testbench
// =============================================================================
//
// Design-review findings and where they are checked
//   R1   test=peaks          three slot patterns bit-exact, UNCLIPPED_PEAKS
//   R2   test=reset_core     sym_frame low in reset and back at a fixed count,
//                            symbol in the first frame accepted, traffic after
//        test=symbols        frame period, symbols around a reset
//   R3   test=reset_core     read against core reset at every offset, request
//                            during reset, access in the first cycle after it
//   R4   test=reset_regport  reg_rst_n during writes, read in the first cycle
//   R5   test=bist           refused in traffic and against a symbol, stopped
//                            by a core reset with the table words read back,
//                            run in idle, reload bit-exact
//        test=tables         table accesses refused in traffic
//   R6   test=clip_off       y equals x with full-scale samples
//   R7   test=tables         CFR tables, WINDOW_LENGTH and WINDOW_BASE refused
//                            during traffic and while a window is in flight
//   R8   test=bist           assertion in the SRAM wrappers, run by the memory test
//   R9   none                scan shift simulation of the routed netlist
//   R10  test=latency        FIGURE latency_cycles and latency_spread_cycles
//   R11  none                routed hold timing into the SRAM pins
//   R12  test=reset_regport  one-edge reg_rst_n at every offset into a read,
//                            a read or a write in the first cycle after it
//   R13  every run           iq_data zero from reset to the first compared sample
//        test=bist           iq_data zero while the memory test runs and until
//                            the traffic after it is compared
//   R14  test=tables         WINDOW_LENGTH written with carriers keyed, clipping
//                            off and no window in flight, traffic bit-exact
//   R15  test=peaks          every sample and UNCLIPPED_PEAKS of both patterns
//   R16  test=symbols        restart refused while keyed, accepted at t1 + 3,184
//   R18  test=peaks          W = 20, the oldest window in the feedback of a peak
//                            with four windows held, UNCLIPPED_PEAKS in traffic
//   R20  test=tables         WINDOW_LENGTH with cycle a + 1 from F to F + 11 as
//                            24 windows drain, traffic bit-exact
//   R24  test=tables         the same as 12 windows of W = 64 drain, and after
//                            4 windows of W = 2, counted under R20
//   R26  none                search restart phase held by the activity monitor
//   R21  test=clip_off       clipping off with P above T and rising, and on
//                            again, twice in traffic, bit-exact
//   R20, test=errata_drain   release 1.0 workarounds in traffic, and the same
//   R21  test=errata_restart sequences without them (+workaround=0), outside
//                            the sign-off's runs (make bench-errata)
//   R22  test=symbols        NCO table access at the key drop of carriers 0, 1
//                            (the macro rule is held by the activity monitor)
//   R23  every run           output reset cycles against rst_n and reg_rst_n
//        test=reset_core     symbols at cycles r to r + 3 and s + 2 of a reset

`timescale 1ns/1ps

module pollack_cfr_tb;

    // =========================================================================
    // Constants
    // =========================================================================

    localparam int PIPELINE_DELAY     = 53;
    localparam int COMPOSITE_DELAY    = 39;
    localparam int DELAY_LINE_SAMPLES = 36;
    localparam int PULSE_CENTRE       = 1330;
    localparam int LATENCY_LIMIT      = 1600;
    localparam int SYMBOL_PERIOD      = 528;
    localparam int BIST_LENGTH        = 2568;
    localparam int ACK_MIN            = 9;
    localparam int ACK_MAX            = 14;

    // Keyed from 3 cycles after the first symbol to 3,170 after the last
    localparam int KEYED_START        = 3;
    localparam int KEYED_END          = 3170;

    // First slot of a new burst after the last accepted symbol (199 frames)
    localparam int RESTART_AFTER      = 3184;

    localparam int FRAME_LENGTH       = 16;
    localparam int RESET_TO_FRAME     = 4;
    localparam int REG_TIMEOUT        = 400;

    // Samples after the last expected one that must stay zero
    localparam int TAIL_SAMPLES       = 256;

    localparam int SETUP_DEPTH        = 8192;
    localparam int SYMBOL_DEPTH       = 8192;
    localparam int SAMPLE_DEPTH       = 65536;

    // Register map
    localparam logic [13:0] ADDR_ID              = 14'h0000;
    localparam logic [13:0] ADDR_CONTROL         = 14'h0001;
    localparam logic [13:0] ADDR_STATUS          = 14'h0002;
    localparam logic [13:0] ADDR_STATE           = 14'h0003;
    localparam logic [13:0] ADDR_CFR_THRESHOLD   = 14'h0004;
    localparam logic [13:0] ADDR_CFR_SHIFT       = 14'h0005;
    localparam logic [13:0] ADDR_WINDOW_LENGTH   = 14'h0006;
    localparam logic [13:0] ADDR_WINDOW_BASE     = 14'h0007;
    localparam logic [13:0] ADDR_UNCLIPPED_PEAKS = 14'h0008;
    localparam logic [13:0] ADDR_CARRIER_GAIN    = 14'h0010;
    localparam logic [13:0] ADDR_CARRIER_FREQ    = 14'h0018;

    // Tables
    localparam logic [13:0] TABLE_PULSE          = 14'h1000;
    localparam logic [13:0] TABLE_PHASE          = 14'h1200;
    localparam logic [13:0] TABLE_NCO            = 14'h1300;
    localparam logic [13:0] TABLE_EXCESS         = 14'h1400;
    localparam logic [13:0] TABLE_WINDOW         = 14'h1500;

    // STATUS bits
    localparam logic [31:0] SYMBOL_DROPPED       = 32'h0000_0001;
    localparam logic [31:0] OVERRUN              = 32'h0000_0002;
    localparam logic [31:0] ACCESS_REFUSED       = 32'h0000_0004;
    localparam logic [31:0] BIST_REFUSED         = 32'h0000_0008;
    localparam logic [31:0] STATUS_BIST_DONE     = 32'h0000_0010;
    localparam logic [31:0] STATE_BIST           = 32'h0000_0200;

    // =========================================================================
    // Ports and clocks
    // =========================================================================

    logic        clk        = 1'b0;
    logic        reg_clk    = 1'b0;
    logic        rst_n      = 1'b0;
    logic        reg_rst_n  = 1'b0;
    logic        sym_valid  = 1'b0;
    logic [15:0] sym_data   = 16'h0000;
    logic        reg_req    = 1'b0;
    logic        reg_we     = 1'b0;
    logic [13:0] reg_addr   = 14'h0000;
    logic [31:0] reg_wdata  = 32'h0000_0000;
    logic        bist_start = 1'b0;
    logic        scan_en    = 1'b0;
    logic [7:0]  scan_in    = 8'h00;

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
        .sym_valid  (sym_valid),
        .sym_data   (sym_data),
        .sym_frame  (sym_frame),
        .iq_valid   (iq_valid),
        .iq_data    (iq_data),
        .reg_clk    (reg_clk),
        .reg_rst_n  (reg_rst_n),
        .reg_req    (reg_req),
        .reg_we     (reg_we),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .bist_start (bist_start),
        .bist_done  (bist_done),
        .bist_fail  (bist_fail),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    real period_ns = 6.993;
    real clk_high_ns;
    real clk_low_ns;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        clk_high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
        clk_low_ns  = period_ns - clk_high_ns;
        forever begin
            #(clk_low_ns) clk = 1'b1;
            #(clk_high_ns) clk = 1'b0;
        end
    end

    // The offset keeps the reg_clk edges off the clk grid. A slip stretches
    // one high phase of reg_clk, which moves the crossing of an aimed request
    // onto the clk cycle that the test needs.
    real reg_clk_slip = 0.0;

    initial begin
        #7.3;
        forever begin
            #10 reg_clk = ~reg_clk;
            if (reg_clk && reg_clk_slip > 0.0) begin
                #(reg_clk_slip);
                reg_clk_slip = 0.0;
            end
        end
    end

    int  cycle      = 0;
    int  reg_cycle  = 0;
    real cycle_time = 0.0;

    always @(posedge clk) begin
        cycle      <= cycle + 1;
        cycle_time <= $realtime;
    end
    always @(posedge reg_clk) reg_cycle <= reg_cycle + 1;

    // =========================================================================
    // Results
    // =========================================================================

    // Kept in a class so that the many calls stay small when compiled
    class BenchLog;
        int    errors = 0;
        int    by_check[string];
        string first_of_check[string];
        string first[$];

        function void add(input string tag, input string line);
            errors++;
            if (by_check.exists(tag)) begin
                by_check[tag]++;
            end else begin
                by_check[tag] = 1;
                first_of_check[tag] = line;
            end
            if (first.size() < 6)
                first.push_back(line);
            if (errors <= 25)
                $display("ERROR %s", line);
        endfunction
    endclass

    string   test_name;
    BenchLog bench_log = new;

    // Errors are counted by the design-review check running when they occur,
    // so that a run on release 1.0 can show which checks fail there.
    string   check_tag = "other";

    // Release in the ID register: 2 for release 1.2, +revision=1 for 1.1 and
    // +revision=0 for 1.0
    int      revision  = 2;

    function automatic void fail(input string message);
        bench_log.add(check_tag, $sformatf("cycle %0d: %s", cycle, message));
    endfunction

    function automatic string iq_text(input logic [31:0] value);
        return $sformatf("(%0d, %0d)", $signed(value[31:16]), $signed(value[15:0]));
    endfunction

    // =========================================================================
    // Reset bookkeeping
    // =========================================================================

    // Cycles in which rst_n and reg_rst_n were last driven low and high. The
    // core registers are in reset from 4 cycles after the fall until 4 cycles
    // after the rise, because the pin register and two stages sit in between.
    int core_reset_fall = 0;
    int core_reset_rise = 0;
    bit core_reset_low  = 1'b1;
    int reg_reset_fall  = 0;
    int reg_reset_rise  = 0;
    bit reg_reset_low   = 1'b1;

    function automatic bit core_in_reset(input int at);
        return at >= core_reset_fall + RESET_TO_FRAME
            && (core_reset_low || at < core_reset_rise + RESET_TO_FRAME);
    endfunction

    // Output reset cycles, with r the first cycle of rst_n low at the pin and
    // s the first high again: sym_frame is low from r + 3, the other outputs
    // from r + 4, and iq_valid rises again in cycle 13 after the reset.
    localparam int FRAME_RESET_AFTER = 3;
    localparam int FIRST_VALID       = 13;

    function automatic bit frame_in_reset(input int at);
        return at >= core_reset_fall + FRAME_RESET_AFTER
            && (core_reset_low || at < core_reset_rise + RESET_TO_FRAME);
    endfunction

    function automatic bit valid_in_reset(input int at);
        return at >= core_reset_fall + RESET_TO_FRAME
            && (core_reset_low || at < core_reset_rise + RESET_TO_FRAME + FIRST_VALID);
    endfunction

    task automatic core_reset_pulse(input int low_cycles);
        @(negedge clk);
        rst_n = 1'b0;
        core_reset_fall = cycle;
        core_reset_low = 1'b1;
        repeat (low_cycles) @(negedge clk);
        rst_n = 1'b1;
        core_reset_rise = cycle;
        core_reset_low = 1'b0;
    endtask

    task automatic wait_core_out_of_reset();
        while (core_reset_low || cycle < core_reset_rise + RESET_TO_FRAME)
            @(negedge clk);
    endtask

    // =========================================================================
    // Output monitors
    // =========================================================================

    int          next_frame      = -1;
    int          last_valid      = -1;
    int          valid_min       = 1 << 30;
    int          valid_max       = 0;
    int          valid_intervals = 0;
    logic [31:0] last_iq_data    = 32'h0;
    bit          was_in_reset    = 1'b1;
    int          zero_from       = 0;
    int          zero_to         = 0;

    // Zero output from the power-up reset until the first compared sample or
    // a symbol could reach the output, and from the start of a memory test
    // until the traffic after it is compared
    int          startup_zero_to  = 1 << 30;
    int          startup_checked  = 0;
    bit          memory_test_arm  = 1'b0;
    int          memory_zero_from = 1 << 30;
    int          memory_zero_to   = 1 << 30;
    int          memory_checked   = 0;

    always @(negedge clk) begin : frame_monitor
        bit in_reset;
        in_reset = core_in_reset(cycle);
        if (cycle >= RESET_TO_FRAME) begin

            // Outputs held low in reset, from their stated cycles
            if (in_reset) begin
                if (bist_done !== 1'b0 || bist_fail !== 1'b0 || iq_data !== 32'h0)
                    fail($sformatf("outputs not cleared in core reset (rst_n low from cycle %0d): bist_done %b bist_fail %b iq_data %s",
                                   core_reset_fall, bist_done, bist_fail, iq_text(iq_data)));
            end
            if (valid_in_reset(cycle) && iq_valid !== 1'b0)
                fail($sformatf("iq_valid high in cycle r + %0d of a core reset, or before cycle 13 after it (rst_n rose in %0d)",
                               cycle - core_reset_fall, core_reset_rise));
            if (frame_in_reset(cycle) && sym_frame !== 1'b0)
                fail($sformatf("sym_frame high in cycle r + %0d of a core reset", cycle - core_reset_fall));

            // Frame strobe restart and period, kept up to cycle r + 2
            if (!frame_in_reset(cycle)) begin
                if (!core_reset_low && cycle == core_reset_rise + RESET_TO_FRAME)
                    next_frame = cycle;
                if (next_frame >= 0) begin
                    if (cycle == next_frame) begin
                        if (sym_frame !== 1'b1)
                            fail($sformatf("sym_frame low in frame cycle 0 (reset fell in cycle %0d, rose in %0d)",
                                           core_reset_fall, core_reset_rise));
                        next_frame += FRAME_LENGTH;
                    end else if (sym_frame !== 1'b0) begin
                        fail($sformatf("sym_frame high outside frame cycle 0, next expected in cycle %0d", next_frame));
                    end
                end
            end

            // Composite sample spacing, kept up to cycle r + 3, and the first
            // strobe in cycle 13 after a reset
            if (!core_reset_low && cycle == core_reset_rise + RESET_TO_FRAME + FIRST_VALID && iq_valid !== 1'b1)
                fail($sformatf("iq_valid low in cycle 13 after the reset that rose in cycle %0d", core_reset_rise));
            if (!in_reset && last_valid >= 0 && cycle == last_valid + 4 && iq_valid !== 1'b1)
                fail($sformatf("iq_valid missing 4 cycles after the last strobe (rst_n last fell in cycle %0d)",
                               core_reset_fall));
            if (in_reset) begin
                last_valid = -1;
            end else if (iq_valid === 1'b1) begin
                if (last_valid >= 0) begin
                    if (cycle - last_valid < valid_min) valid_min = cycle - last_valid;
                    if (cycle - last_valid > valid_max) valid_max = cycle - last_valid;
                    valid_intervals++;
                end
                last_valid = cycle;
            end else if (iq_valid !== 1'b0) begin
                fail("iq_valid unknown out of reset");
            end

            // Data held between strobes
            if (!in_reset && !was_in_reset && iq_valid !== 1'b1 && iq_data !== last_iq_data)
                fail($sformatf("iq_data changed without iq_valid: %s to %s", iq_text(last_iq_data), iq_text(iq_data)));

            // Zero output while the delay line refills
            if (cycle >= zero_from && cycle < zero_to && iq_valid === 1'b1 && iq_data !== 32'h0)
                fail($sformatf("iq_data %s before any symbol since the reset can reach the output", iq_text(iq_data)));

            // Power-up and memory-test contents of the delay line held back
            if (!in_reset && iq_valid === 1'b1 && cycle < startup_zero_to) begin
                startup_checked++;
                if (iq_data !== 32'h0)
                    fail($sformatf("iq_data %s after the power-up reset, before any symbol or compared sample",
                                   iq_text(iq_data)));
            end
            if (!in_reset && iq_valid === 1'b1 && cycle >= memory_zero_from && cycle < memory_zero_to) begin
                memory_checked++;
                if (iq_data !== 32'h0)
                    fail($sformatf("iq_data %s during or after the memory test (started in cycle %0d), before the next compared sample",
                                   iq_text(iq_data), memory_zero_from));
            end
        end
        was_in_reset = in_reset;
        last_iq_data = iq_data;
    end

    // No symbol reaches the output within the delay line's 36 samples.
    always @(posedge clk)
        if (sym_valid === 1'b1 && cycle + 4 * DELAY_LINE_SAMPLES < startup_zero_to)
            startup_zero_to = cycle + 4 * DELAY_LINE_SAMPLES;

    // =========================================================================
    // Register port master
    // =========================================================================

    bit          reg_open        = 1'b0;
    bit          reg_open_read   = 1'b0;
    bit          reg_prev_ack    = 1'b0;
    int          reg_ack_low_from = 0;
    logic [31:0] reg_prev_rdata  = 32'h0;
    int          reg_raise_cycle = 0;
    bit          reg_quiet       = 1'b0;
    int          reg_raise_reg_cycle = 0;
    int          reg_ack_cycle   = 0;
    int          reg_min_wait    = 1 << 30;
    int          reg_max_wait    = 0;

    always @(negedge reg_clk) begin : regport_monitor
        bit in_reset;
        // reg_ack may be high up to cycle r + 2 of a register-port reset and
        // stays low to s + 6, the first cycle in which a request is taken.
        in_reset = reg_cycle >= reg_reset_fall + 3 && (reg_reset_low || reg_cycle < reg_reset_rise + 6);
        if (reg_cycle >= 4) begin
            if (in_reset && reg_ack !== 1'b0)
                fail("reg_ack not low in register-port reset");
            // An acknowledge already under way may still rise until the
            // register-port reset reaches the front end.
            if (reg_ack === 1'b1 && reg_prev_ack !== 1'b1 && !reg_open
                && !(reg_cycle >= reg_reset_fall && reg_cycle < reg_reset_fall + 3))
                fail($sformatf("reg_ack rose in reg_clk cycle %0d with no request open (reg_rst_n last rose in %0d)",
                               reg_cycle, reg_reset_rise));
            if (reg_ack === 1'b1 && reg_prev_ack === 1'b1 && reg_open_read && reg_rdata !== reg_prev_rdata)
                fail($sformatf("reg_rdata changed from %h to %h while reg_ack high", reg_prev_rdata, reg_rdata));
        end
        if (reg_ack !== 1'b0)
            reg_ack_low_from = reg_cycle + 1;
        reg_prev_ack   = reg_ack;
        reg_prev_rdata = reg_rdata;
    end

    // -------------------------------------------------------------------------
    // Requests aimed at a core cycle
    // -------------------------------------------------------------------------

    // The request is taken at the third reg_clk edge after it is raised, the
    // core synchronizer needs two clk edges more, and the access starts in
    // the cycle after the next one (its cycle a). The bench checks this count
    // against the guard boundary at a key drop in test=symbols.
    localparam int  TAKE_EDGES_NS = 50;
    localparam int  START_AFTER   = 3;
    localparam int  QUIET_CYCLES  = 6;

    int aim_start    = -1;
    int aimed_start  = -1;

    // With aim_late set, a request that can no longer reach its cycle is
    // raised at once and aim_missed is set, in place of an error.
    bit aim_late     = 1'b0;
    bit aim_missed   = 1'b0;

    // clk cycle number at a later time that is not on a clk edge
    function automatic int cycle_at(input real at);
        return cycle + int'($floor((at - cycle_time) / period_ns));
    endfunction

    // Called at a reg_clk falling edge with the request about to be raised
    task automatic aim_wait();
        real now;
        real slip;
        int  tries;
        tries = 0;
        aim_missed = 1'b0;
        forever begin
            now  = $realtime;
            slip = cycle_time + real'(aim_start - START_AFTER - cycle) * period_ns + period_ns / 2.0
                   - (now + TAKE_EDGES_NS);
            if (reg_cycle >= reg_ack_low_from + QUIET_CYCLES && slip <= 20.0) begin
                if (slip < 0.0 && aim_late)
                    aim_missed = 1'b1;
                else if (slip < 0.0)
                    fail($sformatf("request aimed at cycle a = %0d raised too late", aim_start));
                else if (slip > 0.01)
                    reg_clk_slip = slip;
                break;
            end
            @(negedge reg_clk);
            tries++;
        end
        aimed_start = aim_start;
        aim_start   = -1;
    endtask

    // Raise a request in the next reg_clk cycle.
    task automatic reg_raise(input bit write, input logic [13:0] address, input logic [31:0] data);
        int waited;
        @(negedge reg_clk);
        waited = 0;
        while (reg_ack !== 1'b0 && waited < REG_TIMEOUT) begin
            @(negedge reg_clk);
            waited++;
        end
        if (reg_ack !== 1'b0)
            fail("reg_ack stuck high before a new request");
        if (aim_start >= 0)
            aim_wait();
        reg_we          = write;
        reg_addr        = address;
        reg_wdata       = data;
        reg_req         = 1'b1;
        reg_open        = 1'b1;
        reg_open_read   = !write;
        reg_raise_cycle = cycle;
        reg_raise_reg_cycle = reg_cycle;
        reg_quiet       = !core_reset_low && !reg_reset_low
                          && cycle > core_reset_rise + 4 * REG_TIMEOUT && reg_cycle > reg_reset_rise + 8;
    endtask

    // Complete the open request through both handshake phases.
    task automatic reg_finish(output logic [31:0] read_data);
        int waited;
        waited = 0;
        read_data = 32'hx;
        do begin
            @(negedge reg_clk);
            waited++;
        end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT);
        if (reg_ack !== 1'b1) begin
            fail($sformatf("no reg_ack for %s of address %h", reg_we ? "write" : "read", reg_addr));
            reg_req  = 1'b0;
            reg_open = 1'b0;
            return;
        end

        // Away from resets the acknowledge comes within its stated window.
        if (waited < 3 || (reg_quiet && (waited < ACK_MIN || waited > ACK_MAX)))
            fail($sformatf("reg_ack %0d reg_clk cycles after the request", waited));
        if (reg_we && reg_rdata !== 32'h0)
            fail($sformatf("reg_rdata %h with the acknowledge of a write", reg_rdata));
        if (waited < reg_min_wait) reg_min_wait = waited;
        if (waited > reg_max_wait) reg_max_wait = waited;
        read_data     = reg_rdata;
        reg_ack_cycle = cycle;
        reg_req       = 1'b0;

        waited = 0;
        do begin
            @(negedge reg_clk);
            waited++;
        end while (reg_ack !== 1'b0 && waited < REG_TIMEOUT);
        if (reg_ack !== 1'b0)
            fail("reg_ack did not fall after the request fell");
        reg_open = 1'b0;
    endtask

    // One process performs every access, so that each call stays small.
    bit          master_request = 1'b0;
    bit          master_write;
    bit          master_check;
    logic [13:0] master_address;
    logic [31:0] master_data;
    logic [31:0] master_mask;
    logic [31:0] master_result;
    string       master_what;

    initial begin : master
        forever begin
            wait (master_request);
            reg_raise(master_write, master_address, master_data);
            reg_finish(master_result);
            if (master_check && (master_result & master_mask) !== (master_data & master_mask))
                fail($sformatf("%s: address %h read %h, expected %h (mask %h)", master_what, master_address,
                               master_result, master_data, master_mask));
            master_request = 1'b0;
        end
    end

    task automatic reg_access(input bit write, input logic [13:0] address, input logic [31:0] data,
                              output logic [31:0] result);
        master_write   = write;
        master_check   = 1'b0;
        master_address = address;
        master_data    = data;
        master_request = 1'b1;
        wait (!master_request);
        result = master_result;
    endtask

    task automatic reg_write(input logic [13:0] address, input logic [31:0] data);
        logic [31:0] unused;
        reg_access(1'b1, address, data, unused);
    endtask

    task automatic reg_read(input logic [13:0] address, output logic [31:0] data);
        reg_access(1'b0, address, 32'h0, data);
    endtask

    task automatic reg_expect(input logic [13:0] address, input logic [31:0] expected,
                              input logic [31:0] mask, input string what);
        master_write   = 1'b0;
        master_check   = 1'b1;
        master_address = address;
        master_data    = expected;
        master_mask    = mask;
        master_what    = what;
        master_request = 1'b1;
        wait (!master_request);
    endtask

    // Access whose cycle a is the given core cycle
    task automatic aimed_access(input int start, input bit write, input logic [13:0] address,
                                input logic [31:0] data, output logic [31:0] result);
        aim_start = start;
        reg_access(write, address, data, result);
    endtask

    task automatic status_clear();
        reg_write(ADDR_STATUS, 32'h0000_000F);
    endtask

    task automatic status_expect(input logic [31:0] expected, input string what);
        reg_expect(ADDR_STATUS, expected, 32'h0000_000F, {what, ", STATUS[3:0]"});
    endtask

    // =========================================================================
    // Test vectors
    // =========================================================================

    logic [47:0] setup_words     [SETUP_DEPTH];
    logic [39:0] symbol_words    [SYMBOL_DEPTH];
    logic [31:0] expected_words  [SAMPLE_DEPTH + 1];
    logic [31:0] composite_words [SAMPLE_DEPTH + 1];
    logic [31:0] final_words     [4];
    int          setup_count;
    int          symbol_count;
    int          sample_count;
    string       case_name;
    int          carriers = 0;

    task automatic load_case(input string name);
        string folder;
        folder    = {"tests/cases/", name, "/"};
        case_name = name;
        foreach (setup_words[i])     setup_words[i]     = '0;
        foreach (symbol_words[i])    symbol_words[i]    = '0;
        foreach (expected_words[i])  expected_words[i]  = '0;
        foreach (composite_words[i]) composite_words[i] = '0;
        foreach (final_words[i])     final_words[i]     = 32'hDEAD_BEEF;
        $readmemh({folder, "setup.hex"},     setup_words);
        $readmemh({folder, "symbols.hex"},   symbol_words);
        $readmemh({folder, "expected.hex"},  expected_words);
        $readmemh({folder, "composite.hex"}, composite_words);
        $readmemh({folder, "final.hex"},     final_words);

        setup_count = -1;
        foreach (setup_words[i])
            if (setup_count < 0 && setup_words[i] === 48'hFFFF_FFFF_FFFF)
                setup_count = i;
        symbol_count = -1;
        foreach (symbol_words[i])
            if (symbol_count < 0 && symbol_words[i] === 40'hFF_FFFF_FFFF)
                symbol_count = i;
        sample_count = int'(expected_words[0]);

        if (setup_count < 0)
            fail({"no readable setup.hex with its end marker in ", folder});
        if (symbol_count < 0)
            fail({"no readable symbols.hex with its end marker in ", folder});
        if (sample_count <= 0 || sample_count > SAMPLE_DEPTH)
            fail($sformatf("expected.hex in %s gives %0d samples", folder, sample_count));
        if (composite_words[0] !== expected_words[0])
            fail($sformatf("composite.hex in %s gives %0d samples, expected.hex %0d", folder,
                           composite_words[0], expected_words[0]));
        if (final_words[2] === 32'hDEAD_BEEF)
            fail({"no readable final.hex in ", folder});
        if (setup_count < 0) setup_count = 0;
        if (symbol_count < 0) symbol_count = 0;
        if (sample_count < 0 || sample_count > SAMPLE_DEPTH) sample_count = 0;

        // Every symbol on its carrier's slot, in order
        for (int i = 0; i < symbol_count; i++) begin
            if (symbol_words[i][17:16] !== symbol_words[i][1:0])
                fail($sformatf("%s symbol %0d at n=%0d is off the slot of carrier %0d", name, i,
                               symbol_words[i][39:16], symbol_words[i][2:0]));
            if (i > 0 && symbol_words[i][39:16] <= symbol_words[i - 1][39:16])
                fail($sformatf("%s symbols %0d and %0d out of order", name, i - 1, i));
        end
        $display("case %s: %0d setup writes, %0d symbols, %0d samples", name, setup_count, symbol_count, sample_count);
    endtask

    function automatic bit setup_value(input logic [13:0] address, output logic [31:0] value);
        bit found;
        found = 1'b0;
        value = 32'h0;
        for (int i = 0; i < setup_count; i++) begin
            if (setup_words[i][45:32] == address && setup_words[i][47:46] == 2'b00) begin
                value = setup_words[i][31:0];
                found = 1'b1;
            end
        end
        return found;
    endfunction

    // Setup value of a register, or its reset value
    function automatic logic [31:0] register_setting(input logic [13:0] address, input logic [31:0] reset_value);
        logic [31:0] value;
        if (setup_value(address, value))
            return value;
        return reset_value;
    endfunction

    task automatic play_setup(input bit registers_only);
        logic [15:0] address;
        for (int i = 0; i < setup_count; i++) begin
            address = setup_words[i][47:32];
            if (address[15:14] != 2'b00)
                fail($sformatf("setup write %0d to address %h outside the port", i, address));
            if (!(registers_only && address >= 16'h1000))
                reg_write(address[13:0], setup_words[i][31:0]);
        end
        status_expect(32'h0, {case_name, " setup while idle"});
    endtask

    task automatic wait_idle();
        logic [31:0] state;
        int tries;
        tries = 0;
        do begin
            reg_read(ADDR_STATE, state);
            tries++;
        end while (state[9:0] != 10'h0 && tries < 600);
        if (state[9:0] != 10'h0)
            fail($sformatf("block not idle, STATE %h", state));
        else if (state !== 32'h0)
            fail($sformatf("STATE %h has bits set above bit 9", state));
    endtask

    // =========================================================================
    // Traffic
    // =========================================================================

    int  traffic_start      = 0;
    bit  traffic_abort      = 1'b0;
    bit  compare_composite  = 1'b0;
    int  checked_samples    = 0;
    int  mismatches         = 0;
    int  first_mismatch     = -1;
    int  first_nonzero      = -1;

    task automatic find_time_zero();
        do @(negedge clk); while (sym_frame !== 1'b1);
        traffic_start = cycle;
    endtask

    task automatic drive_symbols(input int start);
        int arrival;
        for (int i = 0; i < symbol_count; i++) begin
            arrival = start + 4 * int'(symbol_words[i][39:16]);
            while (cycle < arrival && !traffic_abort) @(negedge clk);
            if (traffic_abort) break;
            if (cycle != arrival)
                fail($sformatf("symbol %0d driven late", i));
            sym_valid = 1'b1;
            sym_data  = symbol_words[i][15:0];
            @(negedge clk);
            sym_valid = 1'b0;
            sym_data  = 16'h0;
        end
    endtask

    task automatic check_outputs(input int start);
        logic [31:0] expected;
        logic [31:0] composite;
        int          due;
        int          first_expected;
        mismatches     = 0;
        first_mismatch = -1;
        first_nonzero  = -1;
        first_expected = -1;
        if (start + PIPELINE_DELAY < startup_zero_to)
            startup_zero_to = start + PIPELINE_DELAY;
        if (start + PIPELINE_DELAY < memory_zero_to)
            memory_zero_to = start + PIPELINE_DELAY;
        for (int n = -DELAY_LINE_SAMPLES; n < sample_count + TAIL_SAMPLES; n++) begin
            due = start + 4 * (n + DELAY_LINE_SAMPLES) + PIPELINE_DELAY;
            while (cycle < due && !traffic_abort) begin
                @(negedge clk);
                if (first_nonzero < 0 && iq_valid === 1'b1 && iq_data !== 32'h0)
                    first_nonzero = cycle - start;
            end
            if (traffic_abort) break;
            if (n < 0 || n >= sample_count) begin
                expected  = 32'h0;
                composite = 32'h0;
            end else begin
                expected  = compare_composite ? composite_words[n + 1] : expected_words[n + 1];
                composite = composite_words[n + 1];
            end
            if (first_expected < 0 && expected != 32'h0)
                first_expected = n;
            checked_samples++;
            if (iq_valid !== 1'b1 || iq_data !== expected) begin
                if (mismatches == 0)
                    first_mismatch = n;
                mismatches++;
                fail($sformatf("%s sample %0d in cycle T0+%0d: iq_valid %b, iq_data %s, expected %s, composite %s",
                               case_name, n, due - start, iq_valid, iq_text(iq_data), iq_text(expected),
                               iq_text(composite)));
            end
        end

        // Alignment hint for a first mismatch
        if (mismatches > 0 && first_nonzero >= 0 && first_expected >= 0)
            $display("note: first non-zero output in cycle T0+%0d, first non-zero expected sample %0d, so the output delay is %0d",
                     first_nonzero, first_expected, first_nonzero - 4 * (first_expected + DELAY_LINE_SAMPLES));
    endtask

    // Symbol driver and output checker, started together at time zero
    event traffic_event;
    bit   traffic_check = 1'b0;
    bit   driver_done   = 1'b1;
    bit   checker_done  = 1'b1;

    initial begin : symbol_driver
        forever begin
            @(traffic_event);
            drive_symbols(traffic_start);
            driver_done = 1'b1;
        end
    end

    initial begin : output_checker
        forever begin
            @(traffic_event);
            if (traffic_check)
                check_outputs(traffic_start);
            checker_done = 1'b1;
        end
    end

    task automatic start_traffic(input bit check);
        find_time_zero();
        traffic_abort = 1'b0;
        traffic_check = check;
        driver_done   = 1'b0;
        checker_done  = 1'b0;
        -> traffic_event;
    endtask

    task automatic wait_traffic();
        wait (driver_done && checker_done);
    endtask

    // Counter readings in traffic, in counts.hex of a case
    logic [39:0] count_words [16];
    int          count_readings;

    task automatic load_counts(input string name);
        foreach (count_words[i]) count_words[i] = '0;
        $readmemh({"tests/cases/", name, "/counts.hex"}, count_words);
        count_readings = -1;
        foreach (count_words[i])
            if (count_readings < 0 && count_words[i] === 40'hFF_FFFF_FFFF)
                count_readings = i;
        if (count_readings <= 0) begin
            fail({"no readable counts.hex with a reading and its end marker in tests/cases/", name});
            count_readings = 0;
        end
    endtask

    // CONTROL writes in traffic and the peaks of the windows drained after
    // them, (sample, value) in control.hex and windows.hex of a case
    logic [39:0] control_words [64];
    logic [39:0] window_words  [64];
    int          control_count;
    int          window_count;

    task automatic load_schedule(input string name, input bit windows);
        foreach (control_words[i]) control_words[i] = '0;
        foreach (window_words[i])  window_words[i]  = '0;
        $readmemh({"tests/cases/", name, "/control.hex"}, control_words);
        if (windows)
            $readmemh({"tests/cases/", name, "/windows.hex"}, window_words);
        control_count = -1;
        window_count  = -1;
        foreach (control_words[i])
            if (control_count < 0 && control_words[i] === 40'hFF_FFFF_FFFF)
                control_count = i;
        foreach (window_words[i])
            if (window_count < 0 && window_words[i] === 40'hFF_FFFF_FFFF)
                window_count = i;
        if (control_count <= 0 || (windows && window_count <= 0)) begin
            fail({"no readable control.hex or windows.hex with its end marker in tests/cases/", name});
            control_count = 0;
            window_count  = 0;
        end
    endtask

    // A CONTROL write for sample k takes effect from cycle 4k + 45, so the
    // search gate decision in 4k + 46 and the peak decision of x(k) in
    // 4k + 47 see the new value, and the peak decision of x(k - 1) the old one.
    localparam int CONTROL_START = 42;

    task automatic control_at(input int sample, input logic [31:0] value);
        logic [31:0] unused;
        aimed_access(traffic_start + 4 * sample + CONTROL_START, 1'b1, ADDR_CONTROL, value, unused);
    endtask

    // UNCLIPPED_PEAKS is read as x(n) reaches the crest factor reduction.
    task automatic read_counts();
        logic [31:0] count;
        int          n;
        for (int i = 0; i < count_readings; i++) begin
            n = int'(count_words[i][39:16]);
            while (cycle < traffic_start + 4 * n + COMPOSITE_DELAY && !traffic_abort)
                @(negedge clk);
            if (traffic_abort) break;
            reg_read(ADDR_UNCLIPPED_PEAKS, count);
            $display("%s: UNCLIPPED_PEAKS %0d at sample %0d, model %0d", case_name, count[15:0], n,
                     count_words[i][15:0]);
            if (count[15:0] !== count_words[i][15:0])
                fail($sformatf("%s: UNCLIPPED_PEAKS %0d at sample %0d, model %0d", case_name, count[15:0], n,
                               count_words[i][15:0]));
        end
    endtask

    task automatic check_final(input string what);
        reg_expect(ADDR_UNCLIPPED_PEAKS, final_words[0], 32'h0000_FFFF, {what, ", UNCLIPPED_PEAKS"});
        status_expect(final_words[2], what);
    endtask

    int traffic_start_ns = 0;
    int traffic_end_ns   = 0;

    // Steady state of the keyed carriers
    // Every keyed carrier is present at the output from the first sample of
    // the carrier that starts last to the last sample of the carrier that
    // stops first. A burst's signal starts at the composite index of its
    // first symbol and ends 164 pulse samples of 4 composite samples and the
    // 9 later CIC taps after its last accepted symbol.
    localparam int PULSE_SAMPLES  = 165;
    localparam int CIC_TAIL       = 9;
    localparam int BUILD_CARRIERS = 4;

    int steady_first    = 0;
    int steady_last     = -1;
    int steady_start_ns = 0;
    int steady_end_ns   = 0;

    // Accepted symbols by the burst rules of the specification
    function automatic bit steady_samples(output int first, output int last);
        int begun    [8];
        int accepted [8];
        bit in_burst [8];
        int carrier;
        int arrival;
        bit keyed;
        foreach (begun[c]) begin
            begun[c]    = -1;
            accepted[c] = -1;
            in_burst[c] = 1'b0;
        end

        for (int i = 0; i < symbol_count; i++) begin
            carrier = int'(symbol_words[i][2:0]);
            arrival = 4 * int'(symbol_words[i][39:16]);
            if (carrier >= BUILD_CARRIERS)
                continue;
            if (in_burst[carrier] && arrival - accepted[carrier] < SYMBOL_PERIOD)
                continue;
            if (in_burst[carrier] && arrival - accepted[carrier] == SYMBOL_PERIOD) begin
                accepted[carrier] = arrival;
                continue;
            end

            // A missed due cycle ends the burst, and a new one waits for the key to drop.
            in_burst[carrier] = 1'b0;
            if (accepted[carrier] >= 0 && arrival <= accepted[carrier] + KEYED_END)
                continue;
            if (begun[carrier] < 0)
                begun[carrier] = arrival;
            in_burst[carrier] = 1'b1;
            accepted[carrier] = arrival;
        end

        keyed = 1'b0;
        first = 0;
        last  = 1 << 30;
        foreach (begun[c]) begin
            if (begun[c] >= 0) begin
                keyed = 1'b1;
                if (begun[c] / 4 > first)
                    first = begun[c] / 4;
                if (accepted[c] / 4 + 4 * (PULSE_SAMPLES - 1) + CIC_TAIL < last)
                    last = accepted[c] / 4 + 4 * (PULSE_SAMPLES - 1) + CIC_TAIL;
            end
        end
        return keyed && first <= last;
    endfunction

    // The window holds the composite frames of samples first to last.
    task automatic mark_steady(input int first, input int last);
        while (cycle < traffic_start + 4 * (first + DELAY_LINE_SAMPLES) + PIPELINE_DELAY && !traffic_abort)
            @(negedge clk);
        steady_start_ns = int'($realtime);
        while (cycle < traffic_start + 4 * (last + 1 + DELAY_LINE_SAMPLES) + PIPELINE_DELAY && !traffic_abort)
            @(negedge clk);
        steady_end_ns = int'($realtime);
    endtask

    task automatic run_case(input string name, input bit against_composite, input bit counted = 1'b0);
        load_case(name);
        if (counted)
            load_counts(name);
        play_setup(1'b0);
        wait_idle();
        compare_composite = against_composite;
        steady_start_ns = 0;
        steady_end_ns   = 0;
        if (!steady_samples(steady_first, steady_last))
            steady_last = -1;
        start_traffic(1'b1);
        traffic_start_ns = int'($realtime);
        if (steady_last >= 0)
            fork
                mark_steady(steady_first, steady_last);
            join_none
        if (counted)
            read_counts();
        wait_traffic();
        traffic_end_ns = int'($realtime);
        check_final({name, " after the traffic"});
        $display("%s: %0d samples compared, %0d mismatches", name,
                 DELAY_LINE_SAMPLES + sample_count + TAIL_SAMPLES, mismatches);
    endtask

    // Drive one symbol in a slot of the next frame and return its cycle.
    task automatic drive_in_slot(input int offset, input logic [15:0] data, output int arrival);
        do @(negedge clk); while (sym_frame !== 1'b1);
        arrival = cycle + offset;
        while (cycle < arrival) @(negedge clk);
        sym_valid = 1'b1;
        sym_data  = data;
        @(negedge clk);
        sym_valid = 1'b0;
        sym_data  = 16'h0;
    endtask

    task automatic drive_at(input int arrival, input logic [15:0] data);
        if (cycle >= arrival) begin
            fail($sformatf("symbol for cycle %0d cannot be driven any more", arrival));
            return;
        end
        while (cycle < arrival) @(negedge clk);
        sym_valid = 1'b1;
        sym_data  = data;
        @(negedge clk);
        sym_valid = 1'b0;
        sym_data  = 16'h0;
    endtask

    // An armed window opens with the bist_start of an accepted test.
    function automatic void memory_zero_open();
        if (memory_test_arm) begin
            memory_zero_from = cycle;
            memory_zero_to   = 1 << 30;
            memory_test_arm  = 1'b0;
        end
    endfunction

    // bist_start rising a given number of cycles before a carrier 0 symbol
    task automatic bist_with_symbol(input int lead, output int arrival);
        do @(negedge clk); while (sym_frame !== 1'b1);
        arrival = cycle + FRAME_LENGTH;
        while (cycle < arrival - lead) @(negedge clk);
        bist_start = 1'b1;
        memory_zero_open();
        while (cycle < arrival) @(negedge clk);
        sym_valid = 1'b1;
        sym_data  = 16'h0010;
        @(negedge clk);
        sym_valid = 1'b0;
        sym_data  = 16'h0;
        repeat (3) @(negedge clk);
        bist_start = 1'b0;
        repeat (8) @(negedge clk);
    endtask

    task automatic pulse_bist_start(output int rise);
        @(negedge clk);
        bist_start = 1'b1;
        memory_zero_open();
        rise = cycle;
        repeat (3) @(negedge clk);
        bist_start = 1'b0;
    endtask

    // bist_done of an accepted test rises exactly BIST_LENGTH cycles after the start
    task automatic bist_expect_done(input int start, input string what);
        while (bist_done !== 1'b1 && cycle < start + 2 * BIST_LENGTH) @(negedge clk);
        if (bist_done !== 1'b1) begin
            fail($sformatf("%s: bist_done never rose", what));
        end else begin
            $display("%s: bist_done %0d cycles after bist_start rose", what, cycle - start);
            if (cycle - start != BIST_LENGTH)
                fail($sformatf("%s: test took %0d cycles, specified %0d", what, cycle - start, BIST_LENGTH));
        end
        if (bist_fail !== 1'b0)
            fail($sformatf("%s: bist_fail high on fault-free memories", what));
    endtask

    // =========================================================================
    // Table access tasks
    // =========================================================================

    // One written row of each table, taken from the setup of the loaded case
    logic [13:0] table_base [5] = '{TABLE_PULSE, TABLE_PHASE, TABLE_NCO, TABLE_EXCESS, TABLE_WINDOW};
    logic [13:0] table_end  [5] = '{14'h11FF, 14'h12FF, 14'h13FF, 14'h14FF, 14'h15FF};
    logic [31:0] table_mask [5] = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_FFFF, 32'h0000_FFFF};
    string       table_name [5] = '{"pulse", "phase", "NCO", "excess gain", "window"};

    function automatic bit table_sample(input int index, output logic [13:0] address, output logic [31:0] value);
        bit found;
        found = 1'b0;
        for (int i = 0; i < setup_count && !found; i++) begin
            if (setup_words[i][45:32] >= table_base[index] && setup_words[i][45:32] <= table_end[index]
                && (setup_words[i][31:0] & table_mask[index]) != 32'h0) begin
                address = setup_words[i][45:32];
                value   = setup_words[i][31:0];
                found   = 1'b1;
            end
        end
        return found;
    endfunction

    task automatic tables_read_back(input string what);
        logic [13:0] address;
        logic [31:0] value;
        for (int t = 0; t < 5; t++) begin
            if (!table_sample(t, address, value))
                fail($sformatf("%s: setup writes no non-zero %s row", what, table_name[t]));
            else
                reg_expect(address, value, table_mask[t], {what, ", ", table_name[t], " table"});
        end
    endtask

    // Mask of the bits that read back as written, zero where a read does not
    function automatic logic [31:0] readback_mask(input logic [13:0] address);
        if (address >= TABLE_PULSE && address <= 14'h13FF) return 32'hFFFF_FFFF;
        if (address >= TABLE_EXCESS && address <= 14'h15FF) return 32'h0000_FFFF;
        if (address >= ADDR_CARRIER_GAIN && address < ADDR_CARRIER_GAIN + carriers) return 32'h0000_FFFF;
        if (address >= ADDR_CARRIER_FREQ && address < ADDR_CARRIER_FREQ + carriers) return 32'h00FF_FFFF;
        case (address)
            ADDR_CFR_THRESHOLD: return 32'hFFFF_FFFF;
            ADDR_CFR_SHIFT:     return 32'h0000_001F;
            ADDR_WINDOW_LENGTH: return 32'h0000_007F;
            ADDR_WINDOW_BASE:   return 32'h0000_00FF;
            default:            return 32'h0;
        endcase
    endfunction

    // Every table row and register that the setup wrote, with its last value,
    // or zero for the table rows after the memory test
    task automatic setup_read_back(input string what, input bit tables_cleared = 1'b0);
        logic [13:0] address;
        bit          later;
        int          reads;
        reads = 0;
        for (int i = 0; i < setup_count; i++) begin
            address = setup_words[i][45:32];
            later = 1'b0;
            for (int j = i + 1; j < setup_count && !later; j++)
                if (setup_words[j][45:32] == address)
                    later = 1'b1;
            if (!later && readback_mask(address) != 32'h0) begin
                if (address >= TABLE_PULSE && tables_cleared)
                    reg_expect(address, 32'h0, 32'hFFFF_FFFF, what);
                else
                    reg_expect(address, setup_words[i][31:0], readback_mask(address), what);
                reads++;
            end
        end
        $display("%s: %0d addresses read back", what, reads);
    endtask

    // Write the complement of a used row and expect a refusal that changes nothing.
    task automatic table_write_refused(input int index, input string what);
        logic [13:0] address;
        logic [31:0] value;
        if (!table_sample(index, address, value)) begin
            fail($sformatf("%s: no %s row to write", what, table_name[index]));
            return;
        end
        status_clear();
        reg_write(address, ~value);
        status_expect(ACCESS_REFUSED, {what, ", ", table_name[index], " table write"});
        status_clear();
        reg_expect(address, 32'h0, 32'hFFFF_FFFF, {what, ", refused ", table_name[index], " table read"});
        status_expect(ACCESS_REFUSED, {what, ", ", table_name[index], " table read"});
        status_clear();
    endtask

    // The guard covers reads too, so a kept value is read back once allowed.
    task automatic register_write_refused(input logic [13:0] address, input logic [31:0] data, input string what);
        status_clear();
        reg_write(address, data);
        status_expect(ACCESS_REFUSED, what);
        status_clear();
        reg_expect(address, 32'h0, 32'hFFFF_FFFF, {what, ", refused read"});
        status_expect(ACCESS_REFUSED, {what, ", read"});
        status_clear();
    endtask

    task automatic register_write_refused_idle(input logic [13:0] address, input logic [31:0] data,
                                               input logic [31:0] kept, input logic [31:0] mask, input string what);
        status_clear();
        reg_write(address, data);
        status_expect(ACCESS_REFUSED, what);
        status_clear();
        reg_expect(address, kept, mask, {what, ", value kept"});
        status_expect(32'h0, {what, ", read"});
    endtask

    task automatic window_registers_expect(input logic [31:0] window, input logic [31:0] base, input string what);
        reg_expect(ADDR_WINDOW_LENGTH, window, 32'h7F, {what, ", WINDOW_LENGTH"});
        reg_expect(ADDR_WINDOW_BASE, base, 32'hFF, {what, ", WINDOW_BASE"});
        status_expect(32'h0, {what, ", window register reads"});
    endtask

    task automatic register_write_allowed(input logic [13:0] address, input logic [31:0] data,
                                          input logic [31:0] mask, input string what);
        reg_write(address, data);
        status_expect(32'h0, what);
        reg_expect(address, data, mask, {what, ", read back"});
    endtask

    // =========================================================================
    // Register map after reset
    // =========================================================================

    task automatic read_carriers();
        logic [31:0] value;
        reg_read(ADDR_ID, value);
        carriers = value[3:0];
    endtask

    task automatic check_reset_values(input string what, input logic [31:0] state);
        logic [31:0] value;
        reg_read(ADDR_ID, value);
        if (value[31:16] !== 16'h5043 || value[15:8] !== 8'(revision) || value[7:4] !== 4'h0
            || value[3:0] < 4 || value[3:0] > 8)
            fail($sformatf("%s: ID reads %h, revision %0d expected", what, value, revision));
        if (value[3:0] !== 4'd4)
            fail($sformatf("%s: ID gives %0d carriers, the specification sets 4", what, value[3:0]));
        carriers = value[3:0];
        reg_expect(ADDR_CONTROL,         32'h0,         32'h0000_0001, what);
        reg_expect(ADDR_STATUS,          32'h0,         32'h0000_FF3F, what);
        reg_expect(ADDR_STATE,           state,         32'h0000_03FF, what);
        reg_expect(ADDR_CFR_THRESHOLD,   32'hFFFF_FFFF, 32'hFFFF_FFFF, what);
        reg_expect(ADDR_CFR_SHIFT,       32'd16,        32'h0000_001F, what);
        reg_expect(ADDR_WINDOW_LENGTH,   32'd16,        32'h0000_007F, what);
        reg_expect(ADDR_WINDOW_BASE,     32'h0,         32'h0000_00FF, what);
        reg_expect(ADDR_UNCLIPPED_PEAKS, 32'h0,         32'h0000_FFFF, what);
        for (int c = 0; c < 8; c++) begin
            reg_expect(ADDR_CARRIER_GAIN + c, c < carriers ? 32'h7FFF : 32'h0, 32'h0000_FFFF, {what, ", gain"});
            reg_expect(ADDR_CARRIER_FREQ + c, 32'h0, 32'h00FF_FFFF, {what, ", frequency"});
        end
    endtask

    // =========================================================================
    // Runs
    // =========================================================================

    // Power runs and full-load traffic
    // Power is taken over the steady state, where the run has one.
    task automatic test_vectors(input string name);
        run_case(name, 1'b0);
        $display("FIGURE traffic_start_ns %0d", traffic_start_ns);
        $display("FIGURE traffic_end_ns %0d", traffic_end_ns);
        if (steady_last >= 0) begin
            if (steady_end_ns <= steady_start_ns)
                fail($sformatf("%s: steady state of samples %0d to %0d not reached", name, steady_first, steady_last));
            $display("%s: every keyed carrier at the output from sample %0d to %0d", name, steady_first, steady_last);
            $display("FIGURE steady_start_ns %0d", steady_start_ns);
            $display("FIGURE steady_end_ns %0d", steady_end_ns);
        end
    endtask

    // R6: clipping off, so every sample leaves unchanged
    task automatic test_clip_off();
        int largest;
        int magnitude;
        run_case("clip_off", 1'b1);
        largest = 0;
        for (int n = 1; n <= sample_count; n++) begin
            if (expected_words[n] !== composite_words[n])
                fail($sformatf("clip_off vectors: y(%0d) %s differs from x %s", n - 1,
                               iq_text(expected_words[n]), iq_text(composite_words[n])));
            magnitude = $signed(composite_words[n][31:16]);
            if (magnitude <= -16384 || magnitude > 16384) largest = largest + 1;
            magnitude = $signed(composite_words[n][15:0]);
            if (magnitude <= -16384 || magnitude > 16384) largest = largest + 1;
        end
        $display("clip_off: %0d composite components that a scale of 1 - 2^-15 would change", largest);

        // b = 1 - 2^-15 changes x exactly when x > 16384 or x <= -16384
        if (largest == 0)
            fail("clip_off has no sample that a scale of 1 - 2^-15 would change");
        wait_idle();
        clip_restart();
    endtask

    // R21: clipping switched off and on twice in traffic. The first switch
    // stops the search with P above T and rising and no window in flight,
    // the second with a window in flight. Both restarts fall where P is below
    // T, and no peak may be judged from the state left at the stop.
    task automatic clip_restart();
        load_case("clip_restart");
        load_schedule("clip_restart", 1'b0);
        play_setup(1'b0);
        wait_idle();

        check_tag = "R21";
        compare_composite = 1'b0;
        start_traffic(1'b1);
        for (int i = 0; i < control_count; i++)
            control_at(int'(control_words[i][39:16]), control_words[i][15:0]);
        wait_traffic();
        check_final("clip_restart after the traffic");
        $display("clip_restart: %0d samples compared, %0d mismatches%s",
                 DELAY_LINE_SAMPLES + sample_count + TAIL_SAMPLES, mismatches,
                 mismatches > 0 ? $sformatf(", the first at sample %0d", first_mismatch) : "");
        $display("CHECK R21 done");
        check_tag = "other";
    endtask

    // =========================================================================
    // Release 1.0 workarounds
    // =========================================================================

    // The sequences below are those that the integration notes give software
    // for release 1.0. Only the first write of a sequence is aimed, to place
    // the situation that the fault needs. The rest follows the handshake as a
    // driver would, and +workaround=0 leaves out the workaround steps.
    bit workaround = 1'b1;

    localparam logic [31:0] THRESHOLD_MAX  = 32'hFFFF_FFFF;
    localparam int          POLL_LIMIT     = 200;
    localparam int          FIXED_WAITS    = 12;
    localparam int          QUIET_SAMPLES  = 48;
    localparam int          STEP_SAMPLES   = 30;

    task automatic poll_windows(output int reads);
        logic [31:0] state;
        reads = 0;
        do begin
            reg_read(ADDR_STATE, state);
            reads++;
        end while (state[8] && reads < POLL_LIMIT);
        if (state[8])
            fail($sformatf("%s: STATE bit 8 still set after %0d reads", case_name, reads));
    endtask

    // Errors are counted under a sequence until its last sample has left.
    task automatic wait_samples_out(input int last);
        while (cycle < traffic_start + 4 * (last + DELAY_LINE_SAMPLES) + PIPELINE_DELAY && !traffic_abort)
            @(negedge clk);
    endtask

    // R20 in 24 trials: after CONTROL = 0 with the window in flight, even
    // trials read STATE until bit 8 is 0 and then write WINDOW_LENGTH, odd
    // trials write at once and repeat a refused write only after such a read.
    // Without the workaround the write follows CONTROL = 0 after a fixed wait
    // of 0 to 11 reg_clk cycles. Two R21 trials follow, in which P is above T
    // and rising where the search stops after the window. They play the six
    // steps with WINDOW_LENGTH in step 4, or without step 1 the R20 sequence
    // alone, and clipping is switched on once more where P is below T.
    task automatic errata_drain();
        logic [31:0] window;
        logic [31:0] threshold;
        logic [31:0] status;
        logic [31:0] length;
        logic [31:0] unused;
        int          peak;
        int          free;
        int          written;
        int          reads;
        int          trials;
        bit          hazard;
        string       sweep;
        string       first;

        load_case("errata_drain");
        load_schedule("errata_drain", 1'b1);
        trials = 0;
        for (int i = 0; i < window_count; i++)
            if (window_words[i][15:0] == 16'h0)
                trials++;
        if (control_count != 2 * window_count + 2 || trials != 2 * FIXED_WAITS)
            fail($sformatf("errata_drain: %0d CONTROL writes for %0d windows, %0d R20 trials",
                           control_count, window_count, trials));
        window    = register_setting(ADDR_WINDOW_LENGTH, 32'd16);
        threshold = register_setting(ADDR_CFR_THRESHOLD, THRESHOLD_MAX);
        play_setup(1'b0);
        wait_idle();

        compare_composite = 1'b0;
        start_traffic(1'b1);
        sweep = "";
        for (int i = 0; i < window_count; i++) begin
            hazard    = window_words[i][15:0] != 16'h0;
            check_tag = hazard ? "R21_DRAIN" : !workaround ? "R20_WAIT" : i % 2 == 0 ? "R20_POLL" : "R20_RETRY";
            control_at(int'(control_words[2 * i][39:16]), control_words[2 * i][15:0]);
            peak   = int'(window_words[i][39:16]);
            free   = traffic_start + 4 * (peak + int'(window) / 2 - 1) + 2 * int'(window) + 56;
            length = i < FIXED_WAITS || hazard ? 32'd64 : 32'd2;
            first  = "";
            reads  = 0;

            // Switch-off, with step 1 before it in the R21 trials
            if (hazard && workaround) begin
                aimed_access(traffic_start + 4 * int'(control_words[2 * i + 1][39:16]) + CONTROL_START, 1'b1,
                             ADDR_CFR_THRESHOLD, THRESHOLD_MAX, unused);
                reg_write(ADDR_CONTROL, 32'h0);
                acknowledged_by(int'(control_words[2 * i + 1][39:16]) + STEP_SAMPLES, "CONTROL = 0 of step 2");
            end else begin
                control_at(int'(control_words[2 * i + 1][39:16]), control_words[2 * i + 1][15:0]);
            end

            // Window length
            if (!workaround && !hazard) begin
                repeat (i % FIXED_WAITS) @(negedge reg_clk);
            end else if (i % 2 == 1 && !hazard) begin
                reg_write(ADDR_WINDOW_LENGTH, length);
                reg_read(ADDR_STATUS, status);
                first = status[2] ? "R," : "P,";
                if (!status[2])
                    fail($sformatf("errata_drain: WINDOW_LENGTH performed %0d cycles after F (raised) with a window in flight",
                                   reg_raise_cycle - free));
                status_clear();
            end
            if (workaround || hazard)
                poll_windows(reads);
            reg_write(ADDR_WINDOW_LENGTH, length);
            written = reg_raise_cycle;
            reg_read(ADDR_STATUS, status);
            if ((workaround || hazard) && status[2])
                fail($sformatf("errata_drain: WINDOW_LENGTH %0d refused after STATE bit 8 read 0", length));
            sweep = {sweep, $sformatf(" %s%s%0d:%s/%0d", first, written < free ? "F" : "F+", written - free,
                                      status[2] ? "R" : "P", reads)};

            // Length read back and restored, and T of step 5
            if (status[2])
                status_clear();
            reg_expect(ADDR_WINDOW_LENGTH, status[2] ? window : length, 32'h7F,
                       $sformatf("errata_drain, WINDOW_LENGTH after trial %0d", i));
            if (!status[2])
                reg_write(ADDR_WINDOW_LENGTH, window);
            if (hazard && workaround)
                reg_write(ADDR_CFR_THRESHOLD, threshold);
            status_expect(32'h0, $sformatf("errata_drain, WINDOW_LENGTH %0d restored", window));
            if (i + 1 < window_count && window_words[i + 1][15:0] != 16'h0 && !hazard) begin
                wait_samples_out(peak + 2 * int'(window));
                if (workaround)
                    $display("CHECK R20_POLL done\nCHECK R20_RETRY done");
                else
                    $display("CHECK R20_WAIT done");
            end
        end
        $display("errata_drain: WINDOW_LENGTH raised at F + d, refused (R) or performed (P), after STATE reads:%s",
                 sweep);

        // The last restart, where P is below T
        control_at(int'(control_words[2 * window_count][39:16]), control_words[2 * window_count][15:0]);
        control_at(int'(control_words[2 * window_count + 1][39:16]), control_words[2 * window_count + 1][15:0]);
        wait_traffic();
        check_final("errata_drain after the traffic");
        $display("errata_drain: %0d samples compared, %0d mismatches",
                 DELAY_LINE_SAMPLES + sample_count + TAIL_SAMPLES, mismatches);
        $display("CHECK %s done", check_tag);
        check_tag = "other";
    endtask

    // Excess-gain table of the case, written again in traffic
    task automatic excess_reload(input bit zero);
        logic [13:0] address;
        int          rows;
        rows = 0;
        for (int i = 0; i < setup_count; i++) begin
            address = setup_words[i][45:32];
            if (setup_words[i][47:46] == 2'b00 && address[13:8] == TABLE_EXCESS[13:8]) begin
                reg_write(address, zero ? 32'h0 : setup_words[i][31:0]);
                rows++;
            end
        end
        if (rows != 256)
            fail($sformatf("%s: %0d excess-gain rows in the setup, expected 256", case_name, rows));
        status_expect(32'h0, $sformatf("%s, excess-gain table %s in traffic", case_name,
                                       zero ? "zeroed" : "reloaded"));
    endtask

    // Waits for a span where P stays below T, and checks that the writes
    // before it ended in time
    task automatic wait_quiet(input int first);
        if (cycle > traffic_start + 4 * first + COMPOSITE_DELAY)
            fail($sformatf("%s: sequence still running at sample %0d, where P falls below T", case_name, first));
        while (cycle < traffic_start + 4 * first + COMPOSITE_DELAY)
            @(negedge clk);
    endtask

    // The model takes an unaimed write as done by the given sample.
    task automatic acknowledged_by(input int sample, input string what);
        if (reg_ack_cycle > traffic_start + 4 * sample + CONTROL_START)
            fail($sformatf("%s: %s acknowledged after sample %0d", case_name, what, sample));
    endtask

    task automatic quiet_done(input int first, input string what);
        acknowledged_by(first + QUIET_SAMPLES, {what, ", where P may exceed T"});
    endtask

    // R21: the six steps from a point where P is above T and rising, then
    // CONTROL = 0 alone at such a point, followed by the fallback with a
    // zeroed excess-gain table and steps 2 to 6. Without the workaround step 1
    // and the zeroed table are left out.
    task automatic errata_restart();
        logic [31:0] threshold;
        logic [31:0] window;
        logic [31:0] base;
        logic [31:0] unused;
        int          reads;
        int          point [5];

        load_case("errata_restart");
        load_schedule("errata_restart", 1'b0);
        if (control_count != 5)
            fail($sformatf("errata_restart: %0d sequence points, expected 5", control_count));
        for (int i = 0; i < 5; i++)
            point[i] = int'(control_words[i][39:16]);
        threshold = register_setting(ADDR_CFR_THRESHOLD, THRESHOLD_MAX);
        window    = register_setting(ADDR_WINDOW_LENGTH, 32'd16);
        base      = register_setting(ADDR_WINDOW_BASE, 32'd0);
        play_setup(1'b0);
        wait_idle();

        compare_composite = 1'b0;
        start_traffic(1'b1);

        // Six steps
        check_tag = "R21_STEPS";
        if (workaround) begin
            aimed_access(traffic_start + 4 * point[0] + CONTROL_START, 1'b1, ADDR_CFR_THRESHOLD, THRESHOLD_MAX, unused);
            reg_write(ADDR_CONTROL, 32'h0);
            acknowledged_by(point[0] + STEP_SAMPLES, "CONTROL = 0 of step 2");
        end else begin
            control_at(point[0], 32'h0);
        end
        poll_windows(reads);
        excess_reload(1'b0);
        reg_write(ADDR_WINDOW_LENGTH, window);
        reg_write(ADDR_WINDOW_BASE, base);
        status_expect(32'h0, "errata_restart, step 4");
        wait_quiet(point[1]);
        reg_write(ADDR_CFR_THRESHOLD, threshold);
        reg_write(ADDR_CONTROL, 32'h1);
        quiet_done(point[1], "step 6");
        wait_samples_out(point[1] + QUIET_SAMPLES + 2 * int'(window));
        $display("CHECK R21_STEPS done");

        // CONTROL = 0 alone, then the fallback
        check_tag = "R21_FALLBACK";
        control_at(point[2], 32'h0);
        if (workaround) begin
            excess_reload(1'b1);
            reg_expect(TABLE_EXCESS, 32'h0, 32'hFFFF, "errata_restart, zeroed excess-gain row read back");
        end
        wait_quiet(point[3]);
        reg_write(ADDR_CFR_THRESHOLD, THRESHOLD_MAX);
        reg_write(ADDR_CONTROL, 32'h1);
        quiet_done(point[3], "CONTROL = 1 of the fallback");
        reg_write(ADDR_CONTROL, 32'h0);
        poll_windows(reads);
        excess_reload(1'b0);
        wait_quiet(point[4]);
        reg_write(ADDR_CFR_THRESHOLD, threshold);
        reg_write(ADDR_CONTROL, 32'h1);
        quiet_done(point[4], "step 6");

        wait_traffic();
        check_final("errata_restart after the traffic");
        $display("errata_restart: %0d samples compared, %0d mismatches",
                 DELAY_LINE_SAMPLES + sample_count + TAIL_SAMPLES, mismatches);
        $display("CHECK R21_FALLBACK done");
        check_tag = "other";
    endtask

    // R1: slot patterns, overflow and peaks two samples apart
    task automatic test_peaks();
        run_case("peaks", 1'b0);
        $display("peaks: %0d unclipped, %0d took a slot (model)", final_words[0], final_words[1]);
        if (final_words[0] == 32'h0)
            fail("peaks: the case leaves no peak unclipped, so the counter is not shown");
        reg_write(ADDR_UNCLIPPED_PEAKS, 32'h0000_1234);
        reg_expect(ADDR_UNCLIPPED_PEAKS, 32'h0, 32'h0000_FFFF, "peaks, UNCLIPPED_PEAKS cleared by a write");
        wait_idle();
        run_case("peaks_w64", 1'b0);
        $display("peaks_w64: %0d unclipped, %0d took a slot (model)", final_words[0], final_words[1]);
        wait_idle();

        // R18: W = 20, counter read between the two patterns
        run_case("peaks_w20", 1'b0, 1'b1);
        $display("peaks_w20: %0d unclipped, %0d took a slot (model)", final_words[0], final_words[1]);
    endtask

    // R10: lone symbols, each carrier and modulation, W = 2 and W = 64
    int latency_first [SYMBOL_DEPTH];
    int latency_last  [SYMBOL_DEPTH];
    bit latency_on = 1'b0;
    int latency_min = 1 << 30;
    int latency_max = 0;

    always @(negedge clk) begin : latency_monitor
        int relative;
        if (latency_on && iq_valid === 1'b1 && iq_data !== 32'h0) begin
            relative = cycle - traffic_start;
            for (int j = symbol_count - 1; j >= 0; j--) begin
                if (4 * int'(symbol_words[j][39:16]) + 4 * DELAY_LINE_SAMPLES <= relative) begin
                    if (latency_first[j] < 0) latency_first[j] = relative;
                    latency_last[j] = relative;
                    break;
                end
            end
        end
    end

    task automatic test_latency();
        string       names [2] = '{"latency", "latency_w64"};
        logic [31:0] window;
        int          latency;
        int          arrival;
        for (int k = 0; k < 2; k++) begin
            load_case(names[k]);
            window = register_setting(ADDR_WINDOW_LENGTH, 32'd16);
            play_setup(1'b0);
            wait_idle();
            foreach (latency_first[j]) latency_first[j] = -1;
            foreach (latency_last[j])  latency_last[j]  = -1;
            compare_composite = 1'b0;
            start_traffic(1'b1);
            latency_on = 1'b1;
            wait_traffic();
            latency_on = 1'b0;
            check_final({names[k], " after the traffic"});
            for (int j = 0; j < symbol_count; j++) begin
                arrival = 4 * int'(symbol_words[j][39:16]);
                if (latency_first[j] < 0) begin
                    fail($sformatf("%s symbol %0d gave no output", names[k], j));
                    continue;
                end
                if ((latency_first[j] + latency_last[j]) % 2 != 0)
                    fail($sformatf("%s symbol %0d: output span %0d to %0d has no whole centre", names[k], j,
                                   latency_first[j], latency_last[j]));
                latency = (latency_first[j] + latency_last[j]) / 2 - arrival;
                $display("latency W=%0d carrier %0d %s: %0d cycles (output T0+%0d to T0+%0d, arrival T0+%0d)",
                         window, symbol_words[j][2:0], symbol_words[j][3] ? "EDGE" : "GMSK", latency,
                         latency_first[j], latency_last[j], arrival);
                if (latency < latency_min) latency_min = latency;
                if (latency > latency_max) latency_max = latency;
                if (latency != PULSE_CENTRE + 4 * DELAY_LINE_SAMPLES + PIPELINE_DELAY)
                    fail($sformatf("%s symbol %0d latency %0d, specified %0d", names[k], j, latency,
                                   PULSE_CENTRE + 4 * DELAY_LINE_SAMPLES + PIPELINE_DELAY));
                if (latency > LATENCY_LIMIT)
                    fail($sformatf("%s symbol %0d latency %0d over %0d", names[k], j, latency, LATENCY_LIMIT));
            end
            wait_idle();
        end
        if (latency_max == 0)
            fail("no latency measured");
        else begin
            $display("FIGURE latency_cycles %0d", latency_max);
            $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
        end
    endtask

    // R5 refusal and R7: table and window accesses against their guards
    task automatic test_tables();
        logic [31:0] window;
        logic [31:0] base;
        logic [31:0] control;
        logic [31:0] state;
        logic [13:0] address;
        logic [31:0] value;
        int          tries;

        check_reset_values("tables, registers after reset", 32'h0);
        load_case("workload");
        window  = register_setting(ADDR_WINDOW_LENGTH, 32'd16);
        base    = register_setting(ADDR_WINDOW_BASE, 32'd0);
        control = register_setting(ADDR_CONTROL, 32'd0);
        if (control[0] !== 1'b1)
            fail("tables: the workload does not enable clipping");
        play_setup(1'b0);

        // Idle with clipping enabled
        register_write_refused(ADDR_WINDOW_LENGTH, window + 2, "tables idle, clipping on, WINDOW_LENGTH");
        register_write_refused(ADDR_WINDOW_BASE, base + 1, "tables idle, clipping on, WINDOW_BASE");
        table_write_refused(3, "tables idle, clipping on");
        table_write_refused(4, "tables idle, clipping on");

        // Idle with clipping disabled
        reg_write(ADDR_CONTROL, 32'h0);
        window_registers_expect(window, base, "tables idle, kept after refused writes");
        tables_read_back("tables idle");
        setup_read_back("tables idle, setup read back");
        status_expect(32'h0, "tables idle reads");
        register_write_refused_idle(ADDR_WINDOW_LENGTH, window + 1, window, 32'h7F, "tables idle, odd WINDOW_LENGTH");
        register_write_refused_idle(ADDR_WINDOW_LENGTH, 32'd0, window, 32'h7F, "tables idle, WINDOW_LENGTH 0");
        register_write_refused_idle(ADDR_WINDOW_LENGTH, 32'd66, window, 32'h7F, "tables idle, WINDOW_LENGTH 66");
        register_write_refused_idle(ADDR_WINDOW_LENGTH, 32'h8000_0010, window, 32'hFFFF_FFFF,
                                    "tables idle, WINDOW_LENGTH with bit 31 set");
        register_write_allowed(ADDR_WINDOW_LENGTH, 32'd64, 32'h7F, "tables idle, WINDOW_LENGTH 64");
        register_write_allowed(ADDR_WINDOW_LENGTH, 32'd2, 32'h7F, "tables idle, WINDOW_LENGTH 2");
        register_write_allowed(ADDR_WINDOW_LENGTH, window, 32'h7F, "tables idle, WINDOW_LENGTH restored");
        register_write_allowed(ADDR_WINDOW_BASE, base ^ 32'h55, 32'hFF, "tables idle, WINDOW_BASE");
        register_write_allowed(ADDR_WINDOW_BASE, base, 32'hFF, "tables idle, WINDOW_BASE restored");
        for (int t = 0; t < 5; t++) begin
            if (table_sample(t, address, value)) begin
                register_write_allowed(address, ~value, table_mask[t], {"tables idle, ", table_name[t], " table"});
                register_write_allowed(address, value, table_mask[t], {"tables idle, ", table_name[t], " table restored"});
            end
        end
        reg_write(ADDR_CONTROL, control);

        // Every table and window register in traffic
        wait_idle();
        compare_composite = 1'b0;
        start_traffic(1'b1);
        while (cycle < traffic_start + 4 * int'(symbol_words[0][39:16]) + 400) @(negedge clk);
        reg_read(ADDR_STATE, state);
        if (state[7:0] == 8'h0)
            fail($sformatf("tables: no carrier keyed in traffic, STATE %h", state));
        for (int t = 0; t < 5; t++)
            table_write_refused(t, "tables in traffic");
        register_write_refused(ADDR_WINDOW_LENGTH, window + 2, "tables in traffic, WINDOW_LENGTH");
        register_write_refused(ADDR_WINDOW_BASE, base + 1, "tables in traffic, WINDOW_BASE");
        reg_read(ADDR_STATE, state);
        if (state[7:0] == 8'h0)
            fail("tables: traffic ended before the refusals were checked");
        wait_traffic();
        check_final("tables after the traffic");

        // The workload's late symbols leave OVERRUN set
        status_clear();

        // Own window settings so that windows stay in flight for 64 samples
        reg_write(ADDR_CONTROL, 32'h0);
        tries = 0;
        do begin
            reg_read(ADDR_STATE, state);
            tries++;
        end while (state[8] && tries < 200);
        if (state[8])
            fail("tables: windows still in flight long after clipping was disabled");
        wait_idle();
        window_registers_expect(window, base, "tables, kept after writes in traffic");
        register_write_allowed(ADDR_WINDOW_LENGTH, 32'd64, 32'h7F, "tables, WINDOW_LENGTH 64");
        for (int t = 0; t < 64; t++)
            reg_write(TABLE_WINDOW + ((base + t) & 8'hFF), 32'd16384);
        reg_write(TABLE_EXCESS + 0, 32'd8192);
        reg_write(TABLE_EXCESS + 1, 32'd8192);
        reg_write(ADDR_CFR_THRESHOLD, 32'd0);
        reg_write(ADDR_CFR_SHIFT, 32'd31);
        status_expect(32'h0, "tables, own window settings");
        reg_write(ADDR_CONTROL, 32'h1);
        start_traffic(1'b0);
        tries = 0;
        do begin
            reg_read(ADDR_STATE, state);
            tries++;
        end while (!state[8] && tries < 400);
        if (!state[8]) begin
            fail("tables: no window in flight with threshold 0");
        end else begin

            // Clipping off while windows are in flight
            reg_write(ADDR_CONTROL, 32'h0);
            reg_write(ADDR_WINDOW_LENGTH, 32'd32);
            reg_write(ADDR_WINDOW_BASE, base + 8);
            reg_write(TABLE_WINDOW + ((base + 3) & 8'hFF), 32'd1);
            reg_write(TABLE_EXCESS + 0, 32'd1);
            reg_read(ADDR_STATE, state);
            if (!state[8]) begin
                fail("tables: windows left the slots before the writes could be shown to meet them");
            end else begin
                status_expect(ACCESS_REFUSED, "tables, writes with a window in flight");
            end

            // Windows drained while carriers stay keyed
            tries = 0;
            do begin
                reg_read(ADDR_STATE, state);
                tries++;
            end while (state[8] && tries < 200);
            if (state[8] || state[7:0] == 8'h0)
                fail($sformatf("tables: expected keyed carriers and no window, STATE %h", state));
            status_clear();
            window_registers_expect(32'd64, base, "tables, kept after writes with a window in flight");
            reg_expect(TABLE_WINDOW + ((base + 3) & 8'hFF), 32'd16384, 32'hFFFF, "tables, window row kept");
            reg_expect(TABLE_EXCESS + 0, 32'd8192, 32'hFFFF, "tables, excess row kept");
            register_write_allowed(ADDR_WINDOW_LENGTH, window, 32'h7F, "tables, WINDOW_LENGTH once drained");
            table_write_refused(0, "tables, carriers still keyed");
        end
        traffic_abort = 1'b1;
        wait_traffic();
        wait_idle();
        window_registers_expect(window, base, "tables idle, kept after the traffic");

        window_length_keyed();
        wait_idle();
        window_drain_trials("window_drain");
        wait_idle();
        window_drain_trials("window_drain_w64");
        wait_idle();
        window_drain_trials("window_drain_w2");
    endtask

    // R20 and R24: WINDOW_LENGTH written as the last window of a trial ends.
    // With F the first cycle in which no slot is held, the access is refused
    // up to cycle a + 1 = F + 6 and performed from F + 7, the write-back of
    // the last windowed sample. Trial i aims cycle a + 1 at F + i mod 12 and
    // writes the length that windows.hex gives, and the traffic stays
    // bit-exact. A window of W = 2 drains before the port can follow the
    // switch-off with another access, so there the write goes at once.
    localparam int DRAIN_OFFSETS = 12;

    task automatic window_drain_trials(input string name);
        logic [31:0] window;
        logic [31:0] status;
        logic [31:0] length;
        logic [31:0] unused;
        int          peak;
        int          free;
        int          guard;
        bit          refused;
        string       sweep;

        load_case(name);
        load_schedule(name, 1'b1);
        if (control_count != 2 * window_count || window_count == 0)
            fail($sformatf("%s: %0d CONTROL writes for %0d windows", name, control_count, window_count));
        window = register_setting(ADDR_WINDOW_LENGTH, 32'd16);
        play_setup(1'b0);
        wait_idle();

        check_tag = "R20";
        compare_composite = 1'b0;
        start_traffic(1'b1);
        sweep = "";
        for (int i = 0; i < window_count; i++) begin
            control_at(int'(control_words[2 * i][39:16]), control_words[2 * i][15:0]);
            control_at(int'(control_words[2 * i + 1][39:16]), control_words[2 * i + 1][15:0]);

            // Last sample m that the window touches, and F = 4m + 2W + 56
            peak   = int'(window_words[i][39:16]);
            free   = traffic_start + 4 * (peak + int'(window) / 2 - 1) + 2 * int'(window) + 56;
            guard  = free + i % DRAIN_OFFSETS;
            length = window_words[i][15:0];
            aim_late = 1'b1;
            aimed_access(guard - 1, 1'b1, ADDR_WINDOW_LENGTH, length, unused);
            aim_late = 1'b0;
            refused = guard <= free + 6;

            // The guard cycle of a write raised at once lies at least 8
            // cycles after its raise.
            if (aim_missed) begin
                refused = 1'b0;
                if (reg_raise_cycle < free - 1)
                    fail($sformatf("%s: WINDOW_LENGTH aimed at F + %0d raised at F - %0d, outcome unknown",
                                   name, guard - free, free - reg_raise_cycle));
            end

            reg_read(ADDR_STATUS, status);
            if (aim_missed)
                sweep = {sweep, $sformatf(" F+%0d:raised F+%0d:%s", guard - free, reg_raise_cycle - free,
                                          status[2] ? "R" : "P")};
            else
                sweep = {sweep, $sformatf(" F+%0d:%s", guard - free, status[2] ? "R" : "P")};
            if (status[2] !== refused)
                fail($sformatf("%s: WINDOW_LENGTH %0d with cycle a + 1 at F + %0d (window of peak %0d) %s, specified %s",
                               name, length, guard - free, peak, status[2] ? "refused" : "performed",
                               refused ? "refused" : "performed"));
            status_clear();
            reg_expect(ADDR_WINDOW_LENGTH, status[2] ? window : length, 32'h7F,
                       $sformatf("%s, WINDOW_LENGTH after the write at F + %0d", name, guard - free));
            if (!status[2])
                reg_write(ADDR_WINDOW_LENGTH, window);
            status_expect(32'h0, $sformatf("%s, WINDOW_LENGTH %0d restored", name, window));
        end
        $display("%s: W = %0d, WINDOW_LENGTH writes refused (R) or performed (P) by cycle a + 1:%s", name, window,
                 sweep);
        wait_traffic();
        check_final({name, " after the traffic"});
        $display("%s: %0d samples compared, %0d mismatches%s", name,
                 DELAY_LINE_SAMPLES + sample_count + TAIL_SAMPLES, mismatches,
                 mismatches > 0 ? $sformatf(", the first at sample %0d", first_mismatch) : "");
        $display("CHECK R20 done");
        check_tag = "other";
    endtask

    // R14: WINDOW_LENGTH written in traffic with clipping off and no window
    // in flight. Each write meets live samples in the delay line, and the
    // output must stay bit-exact through it and after it.
    task automatic window_length_keyed();
        logic [31:0] state;
        logic [31:0] window;
        logic [31:0] lengths [3];
        int          written;
        int          newest;
        int          live;

        load_case("reload");
        if (register_setting(ADDR_CONTROL, 32'h0) !== 32'h0)
            fail("tables: the reload case enables clipping");
        play_setup(1'b0);
        wait_idle();
        window  = register_setting(ADDR_WINDOW_LENGTH, 32'd16);
        lengths = '{window == 32'd18 ? 32'd20 : 32'd18, 32'd64, 32'd2};
        window_registers_expect(window, register_setting(ADDR_WINDOW_BASE, 32'd0), "tables, reload setup");

        // One write in each of the first three quarters of the traffic
        compare_composite = 1'b0;
        start_traffic(1'b1);
        for (int k = 0; k < 3; k++) begin
            while (cycle < traffic_start + sample_count * (k + 1)) @(negedge clk);
            reg_read(ADDR_STATE, state);
            if (state[7:0] == 8'h0 || state[9:8] != 2'b00)
                fail($sformatf("tables: expected keyed carriers and no window before WINDOW_LENGTH %0d, STATE %h",
                               lengths[k], state));
            status_clear();
            reg_write(ADDR_WINDOW_LENGTH, lengths[k]);
            written = reg_ack_cycle;
            status_expect(32'h0, $sformatf("tables, WINDOW_LENGTH %0d in traffic with clipping off", lengths[k]));
            reg_expect(ADDR_WINDOW_LENGTH, lengths[k], 32'h7F,
                       $sformatf("tables, WINDOW_LENGTH %0d in traffic with clipping off, read back", lengths[k]));
            reg_read(ADDR_STATE, state);
            if (state[7:0] == 8'h0 || state[9:8] != 2'b00)
                fail($sformatf("tables: expected keyed carriers and no window after WINDOW_LENGTH %0d, STATE %h",
                               lengths[k], state));

            // Composite samples held in the delay line when the write was acknowledged
            newest = (written - traffic_start - PIPELINE_DELAY) / 4;
            live   = 0;
            for (int n = newest - DELAY_LINE_SAMPLES + 1; n <= newest; n++)
                if (n >= 0 && n < sample_count && composite_words[n + 1] != 32'h0)
                    live++;
            $display("tables: WINDOW_LENGTH %0d written in cycle T0+%0d, STATE %h, %0d of %0d delay-line samples non-zero",
                     lengths[k], written - traffic_start, state, live, DELAY_LINE_SAMPLES);
            if (live == 0)
                fail($sformatf("tables: WINDOW_LENGTH %0d met an empty delay line", lengths[k]));
        end
        wait_traffic();
        check_final("tables, traffic with WINDOW_LENGTH writes");
        $display("tables, reload: %0d samples compared, %0d mismatches", DELAY_LINE_SAMPLES + sample_count + TAIL_SAMPLES,
                 mismatches);

        // Old length back while idle
        wait_idle();
        register_write_allowed(ADDR_WINDOW_LENGTH, window, 32'h7F, "tables idle, WINDOW_LENGTH restored after the traffic");
    endtask

    // March C- elements 0 to 4: write of word 0 after bist_start, cycles
    // per word and the value written
    localparam int MARCH_ELEMENTS = 5;
    int march_first [MARCH_ELEMENTS] = '{6, 263, 775, 1797, 2309};
    int march_step  [MARCH_ELEMENTS] = '{1, 2, 2, -2, -2};
    int march_ones  [MARCH_ELEMENTS] = '{0, 1, 0, 1, 0};

    // Word content after a test stopped by a core reset first low in cycle
    // a + stop: 1 all ones, 0 all zeros, -1 not written by the test
    function automatic int stopped_word(input int stop, input int word);
        int content;
        content = -1;
        for (int e = 0; e < MARCH_ELEMENTS; e++)
            if (march_first[e] + march_step[e] * word <= stop + 2)
                content = march_ones[e];
        return content;
    endfunction

    // Words either side of the boundary in every table. The boundary must
    // split an even/odd pair, so that a swap of partner words shows.
    task automatic stopped_tables_expect(input int stop, input int first_word, input int last_word,
                                         input string what);
        logic [31:0] expected;
        logic [13:0] address;
        int          content;
        int          split;
        int          last_ones;

        split     = 0;
        last_ones = -1;
        for (int w = first_word; w <= last_word; w++) begin
            if (w % 2 == 1 && w > first_word && stopped_word(stop, w) != stopped_word(stop, w - 1))
                split++;
            if (stopped_word(stop, w) == 1)
                last_ones = w;
        end
        if (split == 0)
            fail($sformatf("%s: words %0d to %0d split no even/odd pair after a reset in cycle a + %0d",
                           what, first_word, last_word, stop));

        for (int t = 0; t < 5; t++) begin
            for (int w = first_word; w <= last_word; w++) begin
                content = stopped_word(stop, w);
                if (content < 0) begin
                    fail($sformatf("%s: word %0d is not written before a reset in cycle a + %0d", what, w, stop));
                end else begin
                    expected = content == 1 ? table_mask[t] : 32'h0;
                    if (t == 0) begin
                        address = TABLE_PULSE + 14'(2 * w);
                        reg_expect(address, expected, 32'hFFFF_FFFF,
                                   $sformatf("%s, pulse row %0d bits 31:0", what, w));
                        reg_expect(address + 14'd1, expected, 32'hFFFF_FFFF,
                                   $sformatf("%s, pulse row %0d bits 63:32", what, w));
                    end else begin
                        address = table_base[t] + 14'(w);
                        reg_expect(address, expected, 32'hFFFF_FFFF,
                                   $sformatf("%s, %s word %0d", what, table_name[t], w));
                    end
                end
            end
        end
        $display("%s: words %0d to %0d of every table read after a core reset in cycle a + %0d, ones up to word %0d",
                 what, first_word, last_word, stop, last_ones);
    endtask

    // Memory test stopped by a core reset first low in cycle a + stop
    task automatic bist_stopped(input int stop, input int first_word, input int last_word, input string what);
        int start;

        wait_idle();
        memory_test_arm = 1'b1;
        pulse_bist_start(start);
        while (cycle < start + stop - 100) @(negedge clk);
        reg_expect(ADDR_STATE, STATE_BIST, STATE_BIST, {what, ", STATE before the core reset"});
        if (cycle >= start + stop - 1)
            fail($sformatf("%s: STATE read ended in cycle a + %0d, too late for the reset", what, cycle - start));
        while (cycle < start + stop - 1) @(negedge clk);
        core_reset_pulse(5);
        if (core_reset_fall != start + stop)
            fail($sformatf("%s: rst_n first low in cycle a + %0d, intended a + %0d", what,
                           core_reset_fall - start, stop));
        wait_core_out_of_reset();
        reg_expect(ADDR_STATE, 32'h0, 32'h3FF, {what, ", STATE after the core reset"});
        reg_expect(ADDR_STATUS, 32'h0, 32'h0000_FF3F, {what, ", STATUS after the core reset"});

        stopped_tables_expect(stop, first_word, last_word, what);
        status_expect(32'h0, {what, ", table reads"});

        repeat (BIST_LENGTH) @(negedge clk);
        if (bist_done !== 1'b0 || bist_fail !== 1'b0)
            fail($sformatf("%s: a test stopped by a core reset still reported", what));
        play_setup(1'b1);
    endtask

    // R5: memory test refused in traffic, run in idle, reload afterwards
    task automatic test_bist();
        logic [31:0] state;
        int          start;
        int          arrival;

        load_case("reload");
        play_setup(1'b0);

        // Refused with clipping enabled
        reg_write(ADDR_CONTROL, 32'h1);
        status_clear();
        pulse_bist_start(start);
        repeat (20) @(negedge clk);
        reg_expect(ADDR_STATE, 32'h0, STATE_BIST, "bist with clipping on, STATE");
        status_expect(BIST_REFUSED, "bist with clipping on");
        if (bist_done !== 1'b0 || bist_fail !== 1'b0)
            fail("bist: bist_done or bist_fail changed by a refused start");
        reg_write(ADDR_CONTROL, register_setting(ADDR_CONTROL, 32'h0));
        status_clear();

        // Refused in traffic, traffic bit-exact
        wait_idle();
        compare_composite = 1'b0;
        start_traffic(1'b1);
        while (cycle < traffic_start + 4 * int'(symbol_words[0][39:16]) + 200) @(negedge clk);
        reg_read(ADDR_STATE, state);
        if (state[7:0] == 8'h0)
            fail($sformatf("bist: no carrier keyed in traffic, STATE %h", state));
        pulse_bist_start(start);
        repeat (20) @(negedge clk);
        reg_expect(ADDR_STATE, 32'h0, STATE_BIST, "bist in traffic, STATE");
        status_expect(BIST_REFUSED, "bist in traffic");
        if (bist_done !== 1'b0 || bist_fail !== 1'b0)
            fail("bist: bist_done or bist_fail changed by a start in traffic");
        status_clear();
        wait_traffic();
        check_final("bist, traffic before the memory test");

        // Core reset in the middle of a test stops it. A reset first low in
        // cycle a + 638 leaves words 0 to 188 at the ones of element 1 and
        // the rest at zero. One in a + 2,306 stops the test just before the
        // last write and leaves only word 0 at the ones of element 3.
        bist_stopped(638, 186, 191, "bist stopped in element 1");
        bist_stopped(2306, 0, 3, "bist stopped in element 4");

        // bist_start held high through a core reset is no rising edge
        wait_idle();
        @(negedge clk);
        bist_start = 1'b1;
        core_reset_pulse(5);
        wait_core_out_of_reset();
        repeat (20) @(negedge clk);
        bist_start = 1'b0;
        reg_expect(ADDR_STATE, 32'h0, STATE_BIST, "bist, start held through a core reset");
        play_setup(1'b1);

        // The tables are only partly loaded, so the zero window ends before
        // the next symbol. A symbol one cycle after bist_start wins, the
        // test is refused.
        memory_zero_to = cycle;
        status_clear();
        bist_with_symbol(1, arrival);
        status_expect(BIST_REFUSED, "bist, symbol one cycle after bist_start");
        reg_expect(ADDR_STATE, 32'h1, 32'h3FF, "bist, symbol one cycle after bist_start keyed, no test");

        // Two cycles after, the symbol is dropped and the test runs
        wait_idle();
        status_clear();
        memory_test_arm = 1'b1;
        bist_with_symbol(2, start);
        start = start - 2;
        reg_expect(ADDR_STATE, STATE_BIST, 32'h3FF, "bist running, symbol two cycles after bist_start not keyed");
        status_expect(SYMBOL_DROPPED, "bist, symbol two cycles after bist_start");
        status_clear();
        table_write_refused(0, "bist running");
        table_write_refused(4, "bist running");
        pulse_bist_start(arrival);
        repeat (8) @(negedge clk);
        status_expect(BIST_REFUSED, "bist start while the test runs");
        status_clear();
        drive_in_slot(4, 16'h0011, arrival);
        repeat (8) @(negedge clk);
        status_expect(SYMBOL_DROPPED, "bist, symbol during the test");
        reg_expect(ADDR_STATE, 32'h0, 32'hFF, "bist, symbol during the test not keyed");
        status_clear();
        if (bist_done !== 1'b0)
            fail("bist: bist_done high while the test runs");
        bist_expect_done(start, "bist");
        reg_expect(ADDR_STATUS, STATUS_BIST_DONE, 32'h0000_FF3F, "bist done, STATUS");
        reg_expect(ADDR_STATE, 32'h0, STATE_BIST, "bist done, STATE");

        // Tables all zero, registers kept, then tables reloaded
        read_carriers();
        setup_read_back("bist done, setup rows zero", 1'b1);
        status_expect(32'h0, "bist done, table reads");
        play_setup(1'b0);
        wait_idle();
        start_traffic(1'b1);
        wait_traffic();
        check_final("bist, traffic after the reload");
        if (bist_done !== 1'b1 || bist_fail !== 1'b0)
            fail("bist: bist_done or bist_fail changed after the test");

        // A second test runs the whole March again and clears bist_done first
        wait_idle();
        $display("bist: %0d samples checked zero during the first two tests and until the reload traffic",
                 memory_checked);
        if (memory_checked == 0)
            fail("bist: no sample checked during a memory test");
        memory_test_arm = 1'b1;
        pulse_bist_start(start);
        repeat (20) @(negedge clk);
        if (bist_done !== 1'b0)
            fail("bist: bist_done not cleared by a second accepted start");
        reg_expect(ADDR_STATE, STATE_BIST, 32'h3FF, "bist, second test running");
        bist_expect_done(start, "bist, second test");
        reg_expect(ADDR_STATUS, STATUS_BIST_DONE, 32'h0000_FF3F, "bist, second test done, STATUS");
        repeat (4 * DELAY_LINE_SAMPLES) @(negedge clk);
        $display("bist: %0d samples checked zero during and after the memory tests", memory_checked);
    endtask

    // R3 task: a read and a core reset some clk cycles apart, the reset
    // first for a negative offset
    task automatic read_against_reset(input logic [13:0] address, input int offset, input int low_cycles,
                                      output logic [31:0] value);
        fork
            begin
                if (offset < 0)
                    repeat (-offset) @(negedge clk);
                reg_read(address, value);
            end
            begin
                if (offset >= 0) begin
                    wait (reg_req === 1'b1);
                    repeat (offset) @(negedge clk);
                end
                core_reset_pulse(low_cycles);
            end
        join
    endtask

    // R2 and R3: core reset alone
    task automatic test_reset_core();
        logic [31:0] gain;
        logic [31:0] value;
        logic [31:0] state;
        int          arrival;
        bit          own_seen;
        bit          reset_seen;
        int          middle;
        string       sweep;

        load_case("reload");
        play_setup(1'b0);
        wait_idle();
        gain = register_setting(ADDR_CARRIER_GAIN, 32'h7FFF);

        // Mid-traffic reset meeting a read
        compare_composite = 1'b0;
        start_traffic(1'b1);
        middle = traffic_start + 4 * int'(symbol_words[symbol_count / 2][39:16]) + 2;
        while (cycle < middle) @(negedge clk);
        fork
            reg_read(ADDR_CARRIER_GAIN, value);
            begin
                wait (reg_req === 1'b1);
                repeat (4) @(negedge clk);
                traffic_abort = 1'b1;
                core_reset_pulse(5);
                zero_from = core_reset_rise + RESET_TO_FRAME;
                zero_to   = 1 << 30;

                // Formatter realigns on the first frame after the reset
                drive_in_slot(4, 16'h0011, arrival);
                zero_to = arrival + 4 * DELAY_LINE_SAMPLES;
            end
        join
        if (value[15:0] !== gain[15:0] && value[15:0] !== 16'h7FFF)
            fail($sformatf("reset_core: read met by a reset returned %h, own data %h or reset value 7fff", value, gain));
        wait_traffic();
        if (arrival != core_reset_rise + RESET_TO_FRAME + 4)
            fail("reset_core: symbol not in the first frame after the reset");
        reg_read(ADDR_STATE, state);
        if (state[9:0] !== 10'h002)
            fail($sformatf("reset_core: STATE %h after the first symbol since the reset, carrier 1 keyed expected", state));
        status_expect(32'h0, "reset_core, first symbol after the reset");
        check_reset_values("reset_core, registers after the reset", 32'h002);
        while (cycle < zero_to) @(negedge clk);

        // Read against a reset at every offset
        own_seen   = 1'b0;
        reset_seen = 1'b0;
        sweep      = "";
        for (int offset = -10; offset <= 24; offset++) begin
            reg_write(ADDR_CARRIER_GAIN, 32'h5A5A);
            read_against_reset(ADDR_CARRIER_GAIN, offset, 5, value);
            if (value[15:0] === 16'h5A5A) begin
                own_seen = 1'b1;
                sweep = {sweep, "O"};
            end else if (value[15:0] === 16'h7FFF) begin
                reset_seen = 1'b1;
                sweep = {sweep, "R"};
            end
            else
                fail($sformatf("reset_core: read with a reset %0d cycles after its request returned %h", offset, value));
            wait_core_out_of_reset();
        end
        $display("reset_core: reads met by a reset returned their own data and the reset value, from offset -10 to 24: %s",
                 sweep);
        if (!own_seen || !reset_seen)
            fail("reset_core: the offsets did not span the core acknowledge");

        // Write and read requested during a reset
        fork
            core_reset_pulse(40);
            begin
                repeat (10) @(negedge clk);
                reg_write(ADDR_CARRIER_GAIN + 2, 32'h2222);
                if (core_reset_low || reg_ack_cycle < core_reset_rise + RESET_TO_FRAME)
                    fail("reset_core: write acknowledged while the core was in reset");
            end
        join
        reg_expect(ADDR_CARRIER_GAIN + 2, 32'h2222, 32'hFFFF, "reset_core, write requested in reset");
        reg_write(ADDR_CFR_THRESHOLD, 32'h1234_5678);
        fork
            core_reset_pulse(40);
            begin
                repeat (10) @(negedge clk);
                reg_read(ADDR_CFR_THRESHOLD, value);
                if (core_reset_low || reg_ack_cycle < core_reset_rise + RESET_TO_FRAME)
                    fail("reset_core: read acknowledged while the core was in reset");
                if (value !== 32'hFFFF_FFFF)
                    fail($sformatf("reset_core: read requested in reset returned %h, reset value ffffffff", value));
            end
        join

        // Access in the first cycle after the reset
        core_reset_pulse(5);
        wait_core_out_of_reset();
        reg_write(ADDR_CARRIER_GAIN + 3, 32'h3333);
        reg_expect(ADDR_CARRIER_GAIN + 3, 32'h3333, 32'hFFFF, "reset_core, write in the first cycle after reset");
        core_reset_pulse(5);
        wait_core_out_of_reset();
        reg_expect(ADDR_CARRIER_GAIN + 3, 32'h7FFF, 32'hFFFF, "reset_core, read in the first cycle after reset");

        // Reprogrammed registers, traffic bit-exact, then a second reset in
        // mid-traffic followed at once by traffic that reads the delay line
        // before every word of it is written again
        zero_to = 0;
        play_setup(1'b1);
        wait_idle();
        start_traffic(1'b1);

        // One cycle later in the composite frame than the first reset, this
        // one stops the carrier sum part way through a frame, and the traffic
        // after it shows that nothing of that sum is left.
        middle = traffic_start + 4 * int'(symbol_words[symbol_count / 2][39:16]) + 3;
        while (cycle < middle) @(negedge clk);
        traffic_abort = 1'b1;
        core_reset_pulse(5);
        zero_from = core_reset_rise + RESET_TO_FRAME;
        zero_to   = 1 << 30;
        wait_traffic();
        play_setup(1'b1);
        wait_idle();
        start_traffic(1'b1);
        zero_to = traffic_start;
        wait_traffic();
        check_final("reset_core, traffic right after a reset");

        symbols_at_reset();
    endtask

    // R23: a carrier 0 symbol in its slot at cycle r, r + 1 or r + 2 of a core
    // reset, or at s + 2 after it. The first two are accepted and cleared by
    // the reset, the others ignored, and none may key the carrier, set a
    // status bit or reach the output.
    task automatic symbols_at_reset();
        int    offsets [5] = '{0, 1, 2, 3, 7};
        int    frame;
        int    slot;
        string what;

        play_setup(1'b1);
        for (int k = 0; k < 5; k++) begin
            wait_idle();
            status_clear();
            do @(negedge clk); while (sym_frame !== 1'b1);
            frame = cycle;
            slot  = frame + FRAME_LENGTH;
            fork
                drive_at(slot, 16'h0010);
                begin
                    while (cycle < slot - offsets[k] - 1) @(negedge clk);
                    core_reset_pulse(5);
                end
            join
            what = $sformatf("reset_core, symbol in cycle r + %0d of a core reset", slot - core_reset_fall);
            if (slot - core_reset_fall != offsets[k])
                fail($sformatf("%s, aimed at r + %0d", what, offsets[k]));
            zero_from = core_reset_rise + RESET_TO_FRAME;
            zero_to   = slot + 4 * DELAY_LINE_SAMPLES + 2 * SYMBOL_PERIOD;
            wait_core_out_of_reset();
            reg_expect(ADDR_STATE, 32'h0, 32'h3FF, {what, ", STATE"});
            status_expect(32'h0, what);
            while (cycle < zero_to) @(negedge clk);
            reg_expect(ADDR_STATE, 32'h0, 32'h3FF, {what, ", STATE later"});
        end
        zero_to = 0;
    endtask

    // R4: register-port reset alone, during writes
    task automatic test_reset_regport();
        logic [31:0] gain;
        logic [31:0] threshold;
        logic [31:0] value;
        logic [31:0] written;
        logic [31:0] id;

        load_case("reload");
        if (register_setting(ADDR_CONTROL, 32'h0) !== 32'h0)
            fail("reset_regport: the reload case enables clipping");
        play_setup(1'b0);
        wait_idle();
        gain      = register_setting(ADDR_CARRIER_GAIN, 32'h7FFF);
        threshold = register_setting(ADDR_CFR_THRESHOLD, 32'hFFFF_FFFF);
        reg_read(ADDR_ID, id);
        if (gain == id)
            fail("reset_regport: gain and ID read alike, so stale data would pass");

        compare_composite = 1'b0;
        start_traffic(1'b1);
        for (int offset = 0; offset <= 14; offset++) begin
            reg_expect(ADDR_ID, id, 32'hFFFF_FFFF, "reset_regport, ID");
            written = 32'h1000_0000 + offset;
            reg_raise(1'b1, ADDR_CFR_THRESHOLD, written);
            repeat (offset) @(negedge reg_clk);

            // The master sits in the same reset and drops its request.
            reg_rst_n      = 1'b0;
            reg_reset_fall = reg_cycle;
            reg_reset_low  = 1'b1;
            reg_req        = 1'b0;
            reg_open       = 1'b0;
            repeat (3) @(negedge reg_clk);
            reg_rst_n      = 1'b1;
            reg_reset_rise = reg_cycle;
            reg_reset_low  = 1'b0;

            reg_read(ADDR_CARRIER_GAIN, value);
            $display("reset_regport: reset %0d reg_clk cycles into a write, reg_rst_n low in %0d to %0d, read raised in %0d",
                     offset, reg_reset_fall, reg_reset_rise - 1, reg_raise_reg_cycle);
            if (value[15:0] !== gain[15:0])
                fail($sformatf("reset_regport: read in the first cycle after a reset %0d cycles into a write returned %h, expected %h",
                               offset, value, gain));
            reg_read(ADDR_CFR_THRESHOLD, value);
            if (value !== threshold && value !== written)
                fail($sformatf("reset_regport: interrupted write left CFR_THRESHOLD %h, expected %h or %h",
                               value, threshold, written));
            threshold = value;
        end
        reg_read(ADDR_STATE, value);
        if (value[7:0] == 8'h0)
            fail("reset_regport: traffic ended before the resets were done");
        wait_traffic();
        check_final("reset_regport after the traffic");

        short_reset_sweep();
    endtask

    // R12: reg_rst_n low for one reg_clk edge at each offset into a read,
    // then at once a read of another register or a write of a third. The
    // acknowledge of the interrupted read must never answer the new request.
    task automatic short_reset_sweep();
        localparam logic [13:0] INTERRUPTED = ADDR_CARRIER_FREQ + 1;
        localparam logic [13:0] READ_NEXT   = ADDR_CARRIER_FREQ + 2;
        localparam logic [13:0] WRITE_NEXT  = ADDR_CARRIER_FREQ + 3;
        localparam logic [31:0] INTERRUPTED_VALUE = 32'h00A5_C3E1;
        localparam logic [31:0] READ_NEXT_VALUE   = 32'h005A_3C1E;
        logic [31:0] value;
        logic [31:0] written;
        bit          write_next;
        string       sweep;

        reg_write(INTERRUPTED, INTERRUPTED_VALUE);
        reg_write(READ_NEXT, READ_NEXT_VALUE);
        reg_expect(INTERRUPTED, INTERRUPTED_VALUE, 32'h00FF_FFFF, "reset_regport, interrupted register");
        reg_expect(READ_NEXT, READ_NEXT_VALUE, 32'h00FF_FFFF, "reset_regport, register read next");

        // Both kinds of request at every offset, alternating
        for (int pass = 0; pass < 2; pass++) begin
            sweep = "";
            for (int offset = 0; offset <= 14; offset++) begin
                write_next = (offset + pass) % 2 == 1;
                written    = 32'h0030_0000 + (pass << 8) + offset;

                // The front end must have been idle for its quiet time
                repeat (8) @(negedge reg_clk);
                reg_raise(1'b0, INTERRUPTED, 32'h0);
                repeat (offset) @(negedge reg_clk);

                reg_rst_n      = 1'b0;
                reg_reset_fall = reg_cycle;
                reg_reset_low  = 1'b1;
                reg_req        = 1'b0;
                reg_open       = 1'b0;
                @(negedge reg_clk);
                reg_rst_n      = 1'b1;
                reg_reset_rise = reg_cycle;
                reg_reset_low  = 1'b0;

                if (write_next) begin
                    reg_write(WRITE_NEXT, written);
                    sweep = {sweep, $sformatf(" W%0d", reg_raise_reg_cycle - reg_reset_rise)};
                    reg_expect(WRITE_NEXT, written, 32'h00FF_FFFF,
                               $sformatf("reset_regport, write in the first cycle after a one-edge reset %0d cycles into a read",
                                         offset));
                end else begin
                    reg_read(READ_NEXT, value);
                    sweep = {sweep, $sformatf(" R%0d", reg_raise_reg_cycle - reg_reset_rise)};
                    if ((value & 32'h00FF_FFFF) === INTERRUPTED_VALUE)
                        fail($sformatf("reset_regport: read in the first cycle after a one-edge reset %0d cycles into a read returned the interrupted read's %h",
                                       offset, value));
                    else if ((value & 32'h00FF_FFFF) !== READ_NEXT_VALUE)
                        fail($sformatf("reset_regport: read in the first cycle after a one-edge reset %0d cycles into a read returned %h, expected %h",
                                       offset, value, READ_NEXT_VALUE));
                end
            end
            $display("reset_regport: one-edge resets at offsets 0 to 14, request kind and raise after reg_rst_n rose:%s",
                     sweep);
        end
    endtask

    // Keyed bit bracket: the last read that saw the bit set and the first
    // that saw it clear must enclose the last keyed cycle. Each read samples
    // STATE somewhere between its request and its acknowledge.
    task automatic keyed_fall(input int carrier, input int last_keyed, input string what);
        logic [31:0] state;
        int last_set_raise;
        int tries;
        while (cycle < last_keyed - 120) @(negedge clk);
        last_set_raise = -1;
        tries = 0;
        do begin
            reg_read(ADDR_STATE, state);
            if (state[carrier]) last_set_raise = reg_raise_cycle;
            tries++;
        end while (state[carrier] && tries < 40);
        if (state[carrier])
            fail($sformatf("%s: carrier %0d still keyed in cycle %0d, specified to end in %0d", what, carrier,
                           cycle, last_keyed));
        else if (last_set_raise < 0 || last_set_raise > last_keyed + 2 || reg_ack_cycle < last_keyed - 1)
            fail($sformatf("%s: carrier %0d keyed until between cycles %0d and %0d, specified %0d", what, carrier,
                           last_set_raise, reg_ack_cycle, last_keyed));
        else
            $display("%s: carrier %0d last keyed between cycles %0d and %0d, specified %0d", what, carrier,
                     last_set_raise, reg_ack_cycle, last_keyed);
    endtask

    // Symbol slots, bursts, status bits and keyed state
    task automatic test_symbols();
        int          arrival;
        int          first;
        int          restart;
        int          fourth;
        int          last;

        check_reset_values("symbols, registers after reset", 32'h0);
        reg_expect(14'h0009, 32'h0, 32'hFFFF_FFFF, "symbols, unmapped address");
        reg_expect(14'h0FFF, 32'h0, 32'hFFFF_FFFF, "symbols, unmapped address");
        reg_expect(14'h3FFF, 32'h0, 32'hFFFF_FFFF, "symbols, unmapped address");
        reg_write(14'h0009, 32'hFFFF_FFFF);
        reg_expect(14'h0009, 32'h0, 32'hFFFF_FFFF, "symbols, write to an unmapped address");
        reg_write(ADDR_CARRIER_GAIN + 7, 32'h1234);
        reg_expect(ADDR_CARRIER_GAIN + 7, 32'h0, 32'hFFFF_FFFF, "symbols, gain of an absent carrier");
        status_expect(32'h0, "symbols, after register checks");

        // Wrong slot, absent carriers
        drive_in_slot(4, 16'h0002, arrival);
        repeat (12) @(negedge clk);
        status_expect(SYMBOL_DROPPED, "symbols, carrier 2 in the slot of carrier 1");
        reg_expect(ADDR_STATE, 32'h0, 32'h3FF, "symbols, carrier 2 off its slot not keyed");
        reg_write(ADDR_STATUS, 32'h0000_000E);
        status_expect(SYMBOL_DROPPED, "symbols, STATUS kept by a write of 0 to its bit");
        status_clear();
        status_expect(32'h0, "symbols, STATUS cleared by a write of 1");
        for (int c = carriers; c < 8; c++) begin
            drive_in_slot(4 * (c % 4), 16'h0008 | c, arrival);
            repeat (12) @(negedge clk);
            status_expect(SYMBOL_DROPPED, $sformatf("symbols, absent carrier %0d", c));
            status_clear();
        end
        reg_expect(ADDR_STATE, 32'h0, 32'h3FF, "symbols, absent carriers not keyed");

        // Burst of carrier 0 and an overrun
        drive_in_slot(0, 16'h0010, first);
        drive_at(first + FRAME_LENGTH, 16'h0000);
        repeat (12) @(negedge clk);
        reg_expect(ADDR_STATE, 32'h1, 32'h3FF, "symbols, carrier 0 keyed at its first symbol");
        status_expect(OVERRUN, "symbols, second symbol 16 cycles after the first");
        status_clear();
        drive_at(first + SYMBOL_PERIOD, 16'h0000);
        repeat (12) @(negedge clk);
        status_expect(32'h0, "symbols, symbol on its due cycle");

        // Missed due cycle, then one frame late while still keyed
        last = first + SYMBOL_PERIOD;
        for (int k = 1; k <= 5; k++) begin
            drive_at(last + k * SYMBOL_PERIOD + FRAME_LENGTH, 16'h0010);
            repeat (12) @(negedge clk);
            status_expect(OVERRUN, $sformatf("symbols, new burst %0d symbol periods and a frame after the last, carrier still keyed", k));
            status_clear();
            reg_expect(ADDR_STATE, 32'h1, 32'h1, $sformatf("symbols, carrier 0 keyed after the overrun %0d", k));
        end

        // New burst at its own phase once no longer keyed, then carriers 1
        // and 2, the second with its reserved bits set
        restart = last + RESTART_AFTER;
        fourth  = restart + 17 * FRAME_LENGTH;
        drive_at(restart, 16'h0010);
        repeat (12) @(negedge clk);
        status_expect(32'h0, "symbols, new burst 3,184 cycles after the last symbol");
        reg_expect(ADDR_STATE, 32'h1, 32'h3FF, "symbols, carrier 0 keyed by its new burst");
        drive_at(fourth + 4, 16'h0001);
        drive_at(fourth + 8, 16'hFF8A);
        repeat (12) @(negedge clk);
        status_expect(32'h0, "symbols, carriers 1 and 2");
        reg_expect(ADDR_STATE, 32'h7, 32'h3FF, "symbols, carriers 0, 1 and 2 keyed");

        keyed_fall(0, restart + KEYED_END, "symbols, new burst");
        keyed_fall(1, fourth + 4 + KEYED_END, "symbols");
        reg_expect(ADDR_STATE, 32'h0, 32'h3FF, "symbols, all carriers ended");

        // The last slot before the key drops is still an overrun, and the
        // next burst keeps the phase of its first symbol
        drive_in_slot(12, 16'h003B, first);
        last = first;
        drive_at(last + KEYED_END - 2, 16'h003B);
        repeat (12) @(negedge clk);
        status_expect(OVERRUN, "symbols, new burst two cycles before the key drops");
        status_clear();
        reg_expect(ADDR_STATE, 32'h0, 32'h3FF, "symbols, carrier 3 not keyed after the overrun in its last keyed slot");
        restart = last + KEYED_END - 2 + 24 * FRAME_LENGTH;
        drive_at(restart, 16'h002B);
        drive_at(restart + SYMBOL_PERIOD, 16'h004B);
        repeat (12) @(negedge clk);
        status_expect(32'h0, "symbols, due cycle of a new burst after an overrun");
        reg_expect(ADDR_STATE, 32'h8, 32'h3FF, "symbols, carrier 3 keyed by its new burst");
        keyed_fall(3, restart + SYMBOL_PERIOD + KEYED_END, "symbols, burst after an overrun");

        // Reset clears the burst state and status
        status_clear();
        drive_in_slot(0, 16'h0010, first);
        drive_at(first + 4, 16'h0002);
        status_expect(SYMBOL_DROPPED, "symbols, before the reset");
        core_reset_pulse(5);
        wait_core_out_of_reset();
        reg_expect(ADDR_STATE, 32'h0, 32'h3FF, "symbols, STATE after the reset");
        status_expect(32'h0, "symbols, after the reset");

        // A symbol one cycle before the first frame after a reset is off its slot
        core_reset_pulse(5);
        drive_at(core_reset_rise + RESET_TO_FRAME - 1, 16'h0010);
        repeat (12) @(negedge clk);
        status_expect(SYMBOL_DROPPED, "symbols, symbol before the first frame after a reset");
        reg_expect(ADDR_STATE, 32'h0, 32'h3FF, "symbols, symbol before the first frame not keyed");
        drive_in_slot(0, 16'h0010, first);
        repeat (12) @(negedge clk);
        reg_expect(ADDR_STATE, 32'h1, 32'h3FF, "symbols, symbol in the next frame keyed");
        wait_idle();

        nco_at_key_drop();
    endtask

    // R22: NCO table accesses with cycle a + 1 around the key drop of a lone
    // carrier 0 or 1 burst. Cycle t1 + 3,171 is the first with no carrier
    // keyed, and the access's macro cycle meets the mixer's last NCO read of
    // the carrier, which the table port wins. One cycle earlier the access is
    // refused, which also shows that the bench aims its requests right.
    task automatic nco_at_key_drop();
        localparam logic [13:0] ROW = TABLE_NCO + 14'd37;
        localparam logic [31:0] WORD = 32'h3A5C_1E07;
        logic [31:0] value;
        logic [31:0] status;
        int          arrival;
        int          guard;
        int          offsets [3] = '{-1, 0, 1};
        bit          write;

        reg_write(ROW, WORD);
        reg_expect(ROW, WORD, 32'hFFFF_FFFF, "symbols, NCO row written while idle");
        for (int carrier = 0; carrier < 2; carrier++) begin
            for (int k = 0; k < 3; k++) begin
                write = k == 1 && carrier == 1;
                status_clear();
                drive_in_slot(4 * carrier, 16'h0008 | carrier, arrival);
                guard = arrival + KEYED_END + 1 + offsets[k];
                aimed_access(guard - 1, write, ROW, write ? WORD : 32'h0, value);
                reg_read(ADDR_STATUS, status);
                $display("symbols: NCO table %s with cycle a + 1 at t1 + %0d after a lone carrier %0d symbol, %s",
                         write ? "write" : "read", guard - arrival, carrier,
                         status[2] ? "refused" : "performed");
                if (offsets[k] < 0) begin
                    if (!status[2] || (!write && value !== 32'h0))
                        fail($sformatf("symbols: NCO table access with cycle a + 1 at t1 + %0d (carrier %0d keyed) performed, read %h",
                                       guard - arrival, carrier, value));
                end else begin
                    if (status[2])
                        fail($sformatf("symbols: NCO table access with cycle a + 1 at t1 + %0d (no carrier keyed) refused",
                                       guard - arrival));
                    else if (!write && value !== WORD)
                        fail($sformatf("symbols: NCO table read with cycle a + 1 at t1 + %0d returned %h, expected %h",
                                       guard - arrival, value, WORD));
                end
                reg_expect(ROW, WORD, 32'hFFFF_FFFF, "symbols, NCO row after the access at the key drop");
                status_clear();
            end
        end
    endtask

    // =========================================================================
    // Races with CLIP_ENABLE and the memory-test start
    // =========================================================================

    // Each case runs under a check of its own name.
    function automatic void case_verdict(input string name, input int errors_before);
        if (bench_log.errors == errors_before)
            $display("CASE %s PASS", name);
        else
            $display("CASE %s FAIL, %0d errors, the first: %s", name, bench_log.errors - errors_before,
                     bench_log.first_of_check.exists(name) ? bench_log.first_of_check[name] : "under another check");
    endfunction

    // Clipping switched off and on again twice while windows are held. Each
    // switch-on is aimed at sample n - 1 of a peak at n, so it takes effect in
    // cycle 4n + 41, during the feedback reads of the peak, and the weight
    // must still count every held window.
    task automatic clip_resume();
        load_case("clip_resume");
        load_schedule("clip_resume", 1'b0);
        play_setup(1'b0);
        wait_idle();

        compare_composite = 1'b0;
        start_traffic(1'b1);
        for (int i = 0; i < control_count; i++) begin
            control_at(int'(control_words[i][39:16]), control_words[i][15:0]);
            $display("clip_resume: CONTROL = %0d from cycle T0+%0d, which is 4n + %0d for sample n = %0d",
                     control_words[i][15:0], aimed_start + 3 - traffic_start,
                     aimed_start + 3 - traffic_start - 4 * (int'(control_words[i][39:16]) + 1),
                     int'(control_words[i][39:16]) + 1);
        end
        wait_traffic();
        check_final("clip_resume after the traffic");
        $display("clip_resume: %0d samples compared, %0d mismatches%s",
                 DELAY_LINE_SAMPLES + sample_count + TAIL_SAMPLES, mismatches,
                 mismatches > 0 ? $sformatf(", the first at sample %0d", first_mismatch) : "");
    endtask

    // Memory-test start with b the first cycle of bist_start high, held for
    // hold cycles, and a carrier 1 symbol in cycle b + lead. The start is
    // judged in b + 2 alone. A symbol at b or b + 1 refuses it, and then the
    // access of the trial, which meets cycle b + meet, must see no test: a
    // table access is performed, STATE bit 9 reads 0, and a carrier 2 symbol
    // four cycles after the first starts its burst. A symbol at b + 2 is
    // dropped by the test, which a CONTROL = 1 write taking effect in b + meet
    // must not stop.
    localparam int RACE_TABLE_WRITE = 0;
    localparam int RACE_TABLE_READ  = 1;
    localparam int RACE_STATE       = 2;
    localparam int RACE_CONTROL     = 3;

    // Cycle of each kind of access, after its cycle a, in which it meets the start
    localparam int RACE_MEETS [4] = '{2, 2, 4, 3};

    task automatic race_trial(input int hold, input int lead, input int kind, input int meet);
        logic [13:0] row;
        logic [31:0] kept;
        logic [31:0] data;
        logic [31:0] result;
        logic [31:0] status;
        logic [31:0] state;
        bit          refused;
        bit          write;
        logic [13:0] address;
        int          slot;
        int          start;
        string       access;
        string       what;

        case (kind)
            RACE_TABLE_WRITE: access = "table write";
            RACE_TABLE_READ:  access = "table read";
            RACE_STATE:       access = "STATE read";
            default:          access = "CONTROL = 1";
        endcase
        what    = $sformatf("bist_race, bist_start high in b to b + %0d, symbol at b + %0d, %s meeting b + %0d",
                            hold - 1, lead, access, meet);
        refused = lead < 2;
        if (!table_sample(3, row, kept))
            fail("bist_race: the setup writes no non-zero excess-gain row");
        write   = kind == RACE_TABLE_WRITE || kind == RACE_CONTROL;
        address = kind == RACE_STATE ? ADDR_STATE : kind == RACE_CONTROL ? ADDR_CONTROL : row;
        data    = kind == RACE_CONTROL ? 32'h1 : kind == RACE_TABLE_WRITE ? ~kept & 32'hFFFF : 32'h0;

        wait_idle();
        status_clear();
        do @(negedge clk); while (sym_frame !== 1'b1);
        slot  = cycle + 2 * FRAME_LENGTH + 4;
        start = slot - lead;
        memory_test_arm = !refused;
        fork
            aimed_access(start + meet - RACE_MEETS[kind], write, address, data, result);
            begin
                while (cycle < start) @(negedge clk);
                bist_start = 1'b1;
                memory_zero_open();
                repeat (hold) @(negedge clk);
                bist_start = 1'b0;
            end
            begin
                drive_at(slot, 16'h0011);
                if (refused)
                    drive_at(slot + 4, 16'h0012);
            end
        join
        repeat (20) @(negedge clk);
        reg_read(ADDR_STATUS, status);
        reg_read(ADDR_STATE, state);
        $display("%s: STATUS %h, STATE %h, access returned %h", what, status & 32'hF, state & 32'h3FF, result);

        if (refused) begin
            if ((status & 32'hF) !== BIST_REFUSED)
                fail($sformatf("%s: STATUS %h, BIST_REFUSED alone expected", what, status & 32'hF));
            if ((state & 32'h3FF) !== 32'h6)
                fail($sformatf("%s: STATE %h, carriers 1 and 2 keyed and no test expected", what, state & 32'h3FF));
            if (kind == RACE_STATE && result[9] !== 1'b0)
                fail($sformatf("%s: STATE read %h with bit 9 set", what, result));
            if (kind == RACE_TABLE_READ && (result & 32'hFFFF) !== (kept & 32'hFFFF))
                fail($sformatf("%s: read %h, expected %h", what, result, kept));
            if (kind == RACE_TABLE_WRITE) begin
                reg_expect(row, data, 32'hFFFF, {what, ", row read back"});
                reg_write(row, kept);
            end
            if (bist_done !== 1'b0 || bist_fail !== 1'b0)
                fail($sformatf("%s: bist_done or bist_fail changed by a refused start", what));
        end else begin
            if ((status & 32'hF) !== SYMBOL_DROPPED)
                fail($sformatf("%s: STATUS %h, SYMBOL_DROPPED alone expected", what, status & 32'hF));
            if ((state & 32'h3FF) !== STATE_BIST)
                fail($sformatf("%s: STATE %h, the test running and no carrier keyed expected", what,
                               state & 32'h3FF));
            reg_expect(ADDR_CONTROL, 32'h1, 32'h1, {what, ", CONTROL"});
            if (bist_done !== 1'b0)
                fail($sformatf("%s: bist_done not cleared by an accepted start", what));
            bist_expect_done(start, what);
            reg_expect(ADDR_STATE, 32'h0, 32'h3FF, {what, ", STATE after the test"});
            status_expect(SYMBOL_DROPPED, {what, ", after the test"});
            reg_write(ADDR_CONTROL, 32'h0);
        end
    endtask

    task automatic bist_race();
        reg_write(ADDR_CONTROL, 32'h0);

        // Refused by a symbol at b or b + 1
        race_trial(1, 1, RACE_TABLE_WRITE, 3);
        race_trial(2, 1, RACE_TABLE_READ, 4);
        race_trial(3, 0, RACE_STATE, 3);
        race_trial(1, 1, RACE_STATE, 4);

        // Run, with the symbol at b + 2 dropped
        race_trial(1, 2, RACE_CONTROL, 3);
        race_trial(3, 2, RACE_CONTROL, 4);
    endtask

    task automatic test_races();
        int errors_before;

        check_tag = "clip_resume";
        errors_before = bench_log.errors;
        clip_resume();
        case_verdict("clip_resume", errors_before);

        wait_idle();
        check_tag = "bist_race";
        errors_before = bench_log.errors;
        bist_race();
        case_verdict("bist_race", errors_before);
        check_tag = "other";
    endtask

    // =========================================================================
    // Main
    // =========================================================================

    int watchdog_cycles = 400000;
    bit test_ready      = 1'b0;

    initial begin : main
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        void'($value$plusargs("revision=%d", revision));
        void'($value$plusargs("workaround=%d", workaround));
        case (test_name)
            "workload":  watchdog_cycles = 300000;
            "idle":      watchdog_cycles = 250000;
            "two_gmsk":  watchdog_cycles = 250000;
            "latency":   watchdog_cycles = 500000;
            "tables":    watchdog_cycles = 550000;
            "bist":      watchdog_cycles = 400000;
            "peaks", "clip_off", "reset_core", "reset_regport", "symbols", "errata_drain", "errata_restart",
            "races":     watchdog_cycles = 300000;
            default: begin
                fail({"unknown test ", test_name});
                finish_run();
            end
        endcase

        // Both resets from time zero
        core_reset_fall = 0;
        repeat (10) @(negedge clk);
        fork
            begin
                @(negedge reg_clk);
                reg_rst_n      = 1'b1;
                reg_reset_rise = reg_cycle;
                reg_reset_low  = 1'b0;
            end
            begin
                @(negedge clk);
                rst_n           = 1'b1;
                core_reset_rise = cycle;
                core_reset_low  = 1'b0;
            end
        join
        wait_core_out_of_reset();

        test_ready = 1'b1;
    end

    // Each run in a process of its own keeps the compiled bench small.
    initial begin : run_workload
        wait (test_ready);
        if (test_name == "workload") begin
            test_vectors("workload");
            finish_run();
        end
    end

    initial begin : run_idle
        wait (test_ready);
        if (test_name == "idle") begin
            test_vectors("idle");
            finish_run();
        end
    end

    initial begin : run_two_gmsk
        wait (test_ready);
        if (test_name == "two_gmsk") begin
            test_vectors("two_gmsk");
            finish_run();
        end
    end

    initial begin : run_latency
        wait (test_ready);
        if (test_name == "latency") begin
            test_latency();
            finish_run();
        end
    end

    initial begin : run_peaks
        wait (test_ready);
        if (test_name == "peaks") begin
            test_peaks();
            finish_run();
        end
    end

    initial begin : run_clip_off
        wait (test_ready);
        if (test_name == "clip_off") begin
            test_clip_off();
            finish_run();
        end
    end

    initial begin : run_tables
        wait (test_ready);
        if (test_name == "tables") begin
            test_tables();
            finish_run();
        end
    end

    initial begin : run_bist
        wait (test_ready);
        if (test_name == "bist") begin
            test_bist();
            finish_run();
        end
    end

    initial begin : run_reset_core
        wait (test_ready);
        if (test_name == "reset_core") begin
            test_reset_core();
            finish_run();
        end
    end

    initial begin : run_reset_regport
        wait (test_ready);
        if (test_name == "reset_regport") begin
            test_reset_regport();
            finish_run();
        end
    end

    initial begin : run_symbols
        wait (test_ready);
        if (test_name == "symbols") begin
            test_symbols();
            finish_run();
        end
    end

    initial begin : run_races
        wait (test_ready);
        if (test_name == "races") begin
            test_races();
            finish_run();
        end
    end

    initial begin : run_errata_drain
        wait (test_ready);
        if (test_name == "errata_drain") begin
            errata_drain();
            finish_run();
        end
    end

    initial begin : run_errata_restart
        wait (test_ready);
        if (test_name == "errata_restart") begin
            errata_restart();
            finish_run();
        end
    end

    initial begin : watchdog
        #1;
        #(real'(watchdog_cycles) * period_ns);
        fail($sformatf("watchdog: %s still running after %0d cycles", test_name, watchdog_cycles));
        finish_run();
    end

    task automatic finish_run();
        if (valid_intervals == 0)
            fail("iq_valid never repeated");
        else if (valid_min != valid_max)
            fail($sformatf("iq_valid intervals from %0d to %0d cycles", valid_min, valid_max));
        $display("FIGURE cycles_per_sample %0d", valid_max);
        $display("FIGURE cycles %0d", cycle);
        $display("register accesses took %0d to %0d reg_clk cycles", reg_min_wait, reg_max_wait);
        $display("%0d samples checked zero after the power-up reset", startup_checked);
        if (startup_checked == 0)
            fail("no sample checked between the power-up reset and the first compared sample");
        foreach (bench_log.by_check[tag])
            $display("CHECK %s errors %0d", tag, bench_log.by_check[tag]);
        if (bench_log.errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%s: %0d errors, the first:", test_name, bench_log.errors);
            foreach (bench_log.first[i])
                $display("  %s", bench_log.first[i]);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

endmodule
