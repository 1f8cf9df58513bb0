// =============================================================================
// activity_monitor.sv  Memory enables and clock gates against the specification
// =============================================================================

module activity_monitor #(
    parameter CARRIERS = 4
) (
    input wire          clk,
    input wire          reg_clk,

    // Pins
    input wire          rst_n,
    input wire          reg_rst_n,
    input wire          scan_en,
    input wire          sym_valid,
    input wire [15:0]   sym_data,
    input wire          sym_frame,
    input wire          bist_start,
    input wire          reg_req,
    input wire          reg_ack,

    // Specified states and events
    input wire          core_rst,
    input wire [7:0]    keyed,
    input wire          window_in_flight,
    input wire          slots_held,
    input wire          clip_enable,
    input wire          bist_busy,
    input wire [31:0]   cfr_threshold,
    input wire [4:0]    cfr_shift,
    input wire [6:0]    window_length,
    input wire [7:0]    window_base,
    input wire [15:0]   composite_i,
    input wire [15:0]   composite_q,
    input wire          symbol_accept,
    input wire [2:0]    symbol_carrier,
    input wire          symbol_start,
    input wire          symbol_mod,
    input wire          slot_taken,
    input wire          search_restart,
    input wire          access_start,
    input wire          core_ack,
    input wire          hold_we,
    input wire [13:0]   hold_addr,

    // Macro pins, in the order of the specification's memory table
    input wire [7:0]    men,
    input wire [7:0]    wen,
    input wire [63:0]   addr,
    input wire [31:0]   delay_din,

    // Power group of the search, zero after a reset until its first load
    input wire [31:0]   search_power,
    input wire [31:0]   search_previous,
    input wire [32:0]   search_excess,
    input wire [7:0]    bist_en,
    input wire [7:0]    bist_men,
    input wire [7:0]    bist_ren,

    // Clock-gate enables on clk, numbered as below
    input wire [75:0]   gate,

    // Clock-gate enables on reg_clk: holding-register load, read-data capture
    input wire [1:0]    reg_gate
);

    // =========================================================================
    // Numbering
    // =========================================================================

    localparam int WIRED       = 4;
    localparam int GATES       = 76;
    localparam int MACROS      = 8;
    localparam int RING        = 512;

    localparam int G_HISTORY       = 0;
    localparam int G_COMB          = 4;
    localparam int G_STEP          = 8;
    localparam int G_NCO           = 12;
    localparam int G_BURST         = 16;
    localparam int G_SYMBOL        = 20;
    localparam int G_MAPPER        = 21;
    localparam int G_ADDRESS       = 22;
    localparam int G_TAP_STAGE     = 23;
    localparam int G_TAPS          = 24;
    localparam int G_SYMBOLS       = 25;
    localparam int G_SHAPE_PARTIAL = 26;
    localparam int G_SHAPE_PRODUCT = 27;
    localparam int G_SUMS          = 28;
    localparam int G_SHAPE_OUT     = 29;
    localparam int G_GMSK_SUM      = 30;
    localparam int G_GMSK_IDX      = 31;
    localparam int G_GMSK_QUAD     = 32;
    localparam int G_GAIN_OPND     = 33;
    localparam int G_GAIN_PARTIAL  = 34;
    localparam int G_GAIN_PRODUCT  = 35;
    localparam int G_GAIN_OUT      = 36;
    localparam int G_MIXER         = 37;
    localparam int G_SUM           = 49;
    localparam int G_COMPOSITE     = 50;
    localparam int G_BASE          = 51;
    localparam int G_SEARCH        = 52;
    localparam int G_OPERAND       = 53;
    localparam int G_PARTIAL       = 54;
    localparam int G_SQUARE        = 55;
    localparam int G_POWER         = 56;
    localparam int G_WRITE         = 57;
    localparam int G_WINDOW        = 58;
    localparam int G_SLOT          = 59;
    localparam int G_SCALE         = 60;
    localparam int G_OUTPUT        = 61;
    localparam int G_CAPTURE       = 62;
    localparam int G_READ_DATA     = 63;
    localparam int G_CONFIG        = 64;
    localparam int G_COUNT         = 65;
    localparam int G_TABLE         = 66;
    localparam int G_TEST          = 67;
    localparam int G_READ          = 68;

    // Mixer gates of each lane, in this order from G_MIXER + 6 * lane
    localparam int MIXER_GATES = 6;

    localparam int M_PULSE     = 0;
    localparam int M_PHASE     = 1;
    localparam int M_NCO_A     = 2;
    localparam int M_NCO_B     = 3;
    localparam int M_DELAY     = 4;
    localparam int M_EXCESS    = 5;
    localparam int M_FEEDBACK  = 6;
    localparam int M_APPLY     = 7;

    // Delay line schedule of sample m, in cycles after x(m) reaches the
    // crest factor reduction in cycle 4m + 39 (specification, Section 4.9)
    localparam int X_ENTERS    = 39;
    localparam int WRITE_AT    = 1;
    localparam int APPLY_AT    = 18;
    localparam int WRITEBACK_AT = 24;
    localparam int OUTPUT_AT   = 155;
    localparam int OUTPUT_WORD = 26;

    // Run-ons
    localparam int DELAY_RUNON_FRAMES  = 63;
    localparam int WINDOW_RUNON_CYCLES = 15;

    // Memory test busy from b + 3 to b + 2,567
    localparam int TEST_BUSY_CYCLES    = 2565;

    string macro_name [MACROS] = '{"u_pulse_ram", "u_phase_ram", "u_nco_ram_a", "u_nco_ram_b",
                                   "u_delay_ram", "u_excess_ram", "u_window_fb_ram", "u_window_apply_ram"};
    string gate_name [GATES];
    string mixer_stage [MIXER_GATES] = '{"front", "operand", "partial", "product", "scaled", "lane"};
    string test_name = "";

    initial begin
        for (int c = 0; c < WIRED; c++) begin
            gate_name[G_HISTORY + c] = $sformatf("u_carrier[%0d] history", c);
            gate_name[G_COMB + c]    = $sformatf("u_carrier[%0d] comb", c);
            gate_name[G_STEP + c]    = $sformatf("u_carrier[%0d] step", c);
            gate_name[G_NCO + c]     = $sformatf("u_carrier[%0d] nco", c);
            gate_name[G_BURST + c]   = $sformatf("u_input burst[%0d]", c);
        end
        gate_name[G_SYMBOL]    = "u_input symbol";
        gate_name[G_MAPPER]    = "u_mapper mapper";
        gate_name[G_ADDRESS]   = "u_shaper address";
        gate_name[G_TAP_STAGE] = "u_shaper tap_stage";
        gate_name[G_TAPS]      = "u_shaper taps";
        gate_name[G_SYMBOLS]   = "u_shaper symbols";
        gate_name[G_SHAPE_PARTIAL] = "u_shaper partial";
        gate_name[G_SHAPE_PRODUCT] = "u_shaper product";
        gate_name[G_SUMS]      = "u_shaper sums";
        gate_name[G_SHAPE_OUT] = "u_shaper output";
        gate_name[G_GMSK_SUM]  = "u_shaper gmsk_sum";
        gate_name[G_GMSK_IDX]  = "u_shaper gmsk_index";
        gate_name[G_GMSK_QUAD] = "u_shaper gmsk_quadrant";
        gate_name[G_GAIN_OPND] = "u_gain operand";
        gate_name[G_GAIN_PARTIAL] = "u_gain partial";
        gate_name[G_GAIN_PRODUCT] = "u_gain product";
        gate_name[G_GAIN_OUT]  = "u_gain output";
        foreach (mixer_stage[i]) begin
            gate_name[G_MIXER + i]               = {"u_mixer_a ", mixer_stage[i]};
            gate_name[G_MIXER + MIXER_GATES + i] = {"u_mixer_b ", mixer_stage[i]};
        end
        gate_name[G_SUM]       = "u_sum sum";
        gate_name[G_COMPOSITE] = "u_sum composite";
        gate_name[G_BASE]      = "u_cfr base";
        gate_name[G_SEARCH]    = "u_cfr search";
        gate_name[G_OPERAND]   = "u_cfr operand";
        gate_name[G_PARTIAL]   = "u_cfr partial";
        gate_name[G_SQUARE]    = "u_cfr square";
        gate_name[G_POWER]     = "u_cfr power";
        gate_name[G_WRITE]     = "u_cfr.u_delay write";
        gate_name[G_WINDOW]    = "u_cfr window";
        gate_name[G_SLOT]      = "u_cfr.u_slots slot";
        gate_name[G_SCALE]     = "u_cfr.u_scaler scale";
        gate_name[G_OUTPUT]    = "u_output output";
        gate_name[G_CAPTURE]   = "u_regport.u_access capture";
        gate_name[G_READ_DATA] = "u_regport.u_access read_data";
        gate_name[G_CONFIG]    = "u_regport.u_control config";
        gate_name[G_COUNT]     = "u_regport.u_control count";
        gate_name[G_TABLE]     = "u_regport.u_table table";
        gate_name[G_TEST]      = "u_bist test";
        for (int m = 0; m < MACROS; m++)
            gate_name[G_READ + m] = {macro_name[m], " read"};
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
    end

    // =========================================================================
    // Results
    // =========================================================================

    int errors        = 0;
    int gate_errors   [GATES];
    int macro_errors  [MACROS];
    int cycle         = 0;
    int checked       = 0;

    function automatic void report(input string message);
        errors++;
        if (errors <= 20)
            $display("ACTIVITY ERROR cycle %0d: %s", cycle, message);
    endfunction

    // =========================================================================
    // Carrier constants
    // =========================================================================

    // Shaper slot: stage i of carrier c is active in cycle select + 1 + i,
    // where select is the frame cycle in which its keyed state is sampled.
    function automatic int select_cycle(input int c);
        return (4 * (c % 4) + 2 * (c / 4) + 10) % 16;
    endfunction

    // Mixer lane and NCO step phase
    function automatic int step_phase(input int c);
        return (2 + c / 2) % 4;
    endfunction

    function automatic int ring(input int m);
        return m & (RING - 1);
    endfunction

    // =========================================================================
    // Model state
    // =========================================================================

    // Reset and frame count
    bit  rst_d1, rst_d2, rst_d3;
    bit  r1, r2;
    int  t       = -1000000;
    int  f        = 15;
    int  f_prev   = 15;
    bit  armed    = 1'b0;
    int  reset_seen = 0;

    // Previous-cycle copies
    bit [7:0]  keyed_d1;
    bit        accept_d1;
    bit [2:0]  accept_carrier_d1;
    bit        sym_valid_d1, sym_valid_d2;
    bit [2:0]  sym_carrier_d1, sym_carrier_d2;
    bit        bist_start_d1, bist_start_d2, bist_start_d3;
    bit [7:0]  men_d1, wen_d1, bist_en_d1, bist_men_d1, bist_ren_d1;
    bit        inflight_d1;
    int        last_writeback = -1;
    bit        clip_d1;
    bit [6:0]  length_d1;
    bit [7:0]  base_reg_d1;
    bit        busy_d1;
    bit        test_start_d1, test_traffic_d1, test_busy_d1;
    int        test_rise = -1;

    // Expected gate states of the previous cycles
    bit sum_state, sum_d1;
    bit slot_d1;

    // Power group not loaded since the last reset, and the first sample
    // squared since the search clock last started or the last reset
    localparam int NONE = 1 << 30;
    bit power_pending = 1'b1;
    int first_squared = NONE;
    bit base_state, base_d1, base_d2;
    bit search_state, search_d1;
    int search_since = -1000000;
    bit window_state;
    int delay_runon = 0;
    int window_runon = 0, window_runon_d1 = 0;
    bit phase3_d1, phase3_d2;
    bit wanted_d1;
    bit [7:0] table_men_d1;

    // Shaper and mixer slot pipelines, per carrier
    bit [15:0] stage     [8];
    bit [8:0]  lane      [8];
    bit        slot_edge [8];
    bit        slot_full [8];

    // Bursts
    bit burst_mod   [8];
    int keyed_from  [8];
    int keyed_to    [8];
    int arrival_new [8];
    int arrival_old [8];

    // Crest factor reduction, per sample m of the count since the last reset
    bit [15:0] x_i      [RING];
    bit [15:0] x_q      [RING];
    bit [31:0] power    [RING];
    bit        captured [RING];
    bit        candidate [RING];
    bit        peak     [RING];
    int        word     [RING];
    int        touched  [RING];
    int        touched_length [RING];
    int        excess_index [RING];

    // Window slots
    bit  slot_used  [5];
    int  slot_peak  [5];
    int  slot_from  [5];
    int  slot_to    [5];
    int  next_slot  = 0;
    int  sweep_base = 0;
    bit  sweep_take = 1'b0;

    // Delay-line word of the current frame, and the cycle from which the
    // line has run without a stop
    int  entry = 0;
    int  base_since = -1000000;

    // Register accesses in flight: decode, perform, wait and done steps
    bit        decode_valid, perform_valid, wait_valid, done_valid;
    bit        decode_we, perform_we;
    bit [13:0] decode_addr, perform_addr;
    bit        perform_allowed;

    // Memory test
    int  bist_reads = 0;
    int  bist_writes = 0;
    int  bist_en_cycles = 0;
    int  bist_tests = 0;
    bit  bist_cut = 1'b0;

    // Figures
    int reset_cycles = 0;
    int reset_accesses = 0;
    int reset_gates_min = 1 << 30, reset_gates_max = -1;
    int idle_cycles = 0;
    int idle_clip_cycles = 0;
    int idle_accesses = 0;
    int idle_gate_cycles = 0;
    int busy_cycles = 0;
    int busy_accesses [MACROS];
    int table_accesses = 0;
    int nco_meetings   = 0;
    int r17_writes = 0, r17_applies = 0, r17_writebacks = 0, r17_outputs = 0;
    int r17_output_words = 0;
    int delay_runon_min = 1 << 30, delay_runon_max = -1;
    int window_runon_min = 1 << 30, window_runon_max = -1;
    int sum_runon_min = 1 << 30, sum_runon_max = -1;
    int busy_fall = -1, inflight_fall = -1, keyed_fall = -1;
    bit base_actual_d1, window_actual_d1, sum_actual_d1;
    int peaks_seen = 0, candidates_seen = 0, takes_seen = 0;
    int restarts_phase0 = 0, restarts_reset = 0, restarts_reset_other = 0;
    int reset_window_cycles = 0, power_zero_cycles = 0, excess_reads_checked = 0;

    // =========================================================================
    // Core clock
    // =========================================================================

    always @(posedge clk) begin : core_check
        bit        R0, R1, R2;
        int        q, q1;
        bit        any_keyed, any_keyed_d1, busy, wanted;
        bit [1:0]  nco_last_read;
        bit [75:0] expect_gate;
        bit [7:0]  expect_men, expect_wen, table_men;
        int        expect_addr [MACROS];
        int        check_addr;
        bit        phase3;
        bit        idle;
        int        W, n, m, k, p, s, tap, slot_number;
        bit [32:0] excess;
        bit [31:0] shifted;
        bit        take_now;
        bit        test_start;
        bit        test_traffic;
        bit        lane_present;
        bit        writeback_next;

        // ---------------------------------------------------------------------
        // Reset and frame count (specification, Section 2.1)
        // ---------------------------------------------------------------------

        // R0 to R2 are the core reset in cycles t, t - 1 and t - 2; t counts
        // from the first cycle with f = 0 after the last reset.
        R0 = !rst_d3;
        R1 = r1;
        R2 = r2;

        if (R1)
            f = 15;
        else
            f = (f_prev + 1) % 16;
        if (R1 && !R0) begin
            t = -1;
            last_writeback = -1;
        end
        else if (!R1)
            t = t + 1;
        q  = f % 4;
        q1 = f_prev % 4;

        if (!armed && R0 && R1 && R2 && cycle >= 4)
            armed = 1'b1;

        any_keyed    = (keyed[CARRIERS-1:0] != '0);
        any_keyed_d1 = (keyed_d1[CARRIERS-1:0] != '0);
        busy         = any_keyed || slots_held;
        W            = window_length;

        phase3 = !R1 && t >= 7 && q == 2;

        expect_gate = '0;
        test_start  = 1'b0;
        test_traffic = 1'b0;
        lane_present = 1'b0;
        expect_men  = '0;
        nco_last_read = '0;
        expect_wen  = '0;
        table_men   = '0;
        foreach (expect_addr[i]) expect_addr[i] = -1;

        if (armed) begin

            // -----------------------------------------------------------------
            // Premises: reset, frame strobe, keyed interval
            // -----------------------------------------------------------------

            if (core_rst !== R0)
                report($sformatf("core reset %b, expected %b from rst_n three cycles earlier", core_rst, R0));
            if (sym_frame !== (!R0 && !R1 && f == 0))
                report($sformatf("sym_frame %b in frame cycle %0d", sym_frame, f));
            if (CARRIERS != WIRED)
                report($sformatf("the monitor is wired for %0d carriers, the design has %0d", WIRED, CARRIERS));

            if (symbol_accept) begin
                if (!sym_valid_d2 || sym_carrier_d2 != symbol_carrier)
                    report($sformatf("symbol of carrier %0d accepted with no such symbol at the pins two cycles earlier",
                                     symbol_carrier));
                if ((f + 14) % 16 != 4 * (symbol_carrier % 4))
                    report($sformatf("symbol of carrier %0d accepted from frame cycle %0d", symbol_carrier, (f + 14) % 16));
            end

            for (int c = 0; c < CARRIERS && !R0 && !R1 && !R2; c++) begin
                if (keyed[c] !== (cycle >= keyed_from[c] && cycle <= keyed_to[c]))
                    report($sformatf("carrier %0d keyed %b, expected from cycle %0d to %0d", c, keyed[c],
                                     keyed_from[c], keyed_to[c]));
            end

            // -----------------------------------------------------------------
            // Carrier gates (specification, Section 6.1)
            // -----------------------------------------------------------------

            for (int c = 0; c < CARRIERS; c++) begin
                expect_gate[G_HISTORY + c] = R1 || (f == 4 * (c % 4) + 3 &&
                                             (keyed_d1[c] || (accept_d1 && accept_carrier_d1 == c)));
                expect_gate[G_COMB + c]    = R1 || stage[c][13] || stage[c][14];
                expect_gate[G_STEP + c]    = R1 || (keyed_d1[c] && (q == step_phase(c) || q == (step_phase(c) + 1) % 4));
                expect_gate[G_NCO + c]     = R1 || (keyed_d1[c] && q == step_phase(c));
                expect_gate[G_BURST + c]   = R1 || (f == 4 * (c % 4) + 2 &&
                                             (keyed_d1[c] || (symbol_accept && symbol_carrier == c)));
            end

            expect_gate[G_SYMBOL] = sym_valid_d1 && !R1;
            expect_gate[G_MAPPER] = symbol_accept;

            for (int c = 0; c < CARRIERS; c++) begin
                expect_gate[G_ADDRESS]   |= stage[c][0];
                expect_gate[G_TAP_STAGE] |= stage[c][3];
                expect_gate[G_TAPS]      |= stage[c][4];
                expect_gate[G_SYMBOLS]   |= slot_edge[c] && (stage[c][4] || stage[c][5]);
                expect_gate[G_SHAPE_PARTIAL] |= slot_edge[c] && (stage[c][5] || stage[c][6]);
                expect_gate[G_SHAPE_PRODUCT] |= slot_edge[c] && (stage[c][6] || stage[c][7]);
                expect_gate[G_SUMS]      |= slot_edge[c] && (stage[c][7] || stage[c][8] || stage[c][9]);
                expect_gate[G_SHAPE_OUT] |= stage[c][9] || stage[c][10];
                expect_gate[G_GMSK_SUM]  |= !slot_edge[c] && stage[c][5];
                expect_gate[G_GMSK_IDX]  |= !slot_edge[c] && stage[c][6];
                expect_gate[G_GMSK_QUAD] |= !slot_edge[c] && stage[c][8];
                expect_gate[G_GAIN_OPND] |= stage[c][9];
                expect_gate[G_GAIN_PARTIAL] |= stage[c][10] || stage[c][11];
                expect_gate[G_GAIN_PRODUCT] |= stage[c][11] || stage[c][12];
                expect_gate[G_GAIN_OUT]  |= stage[c][12] || stage[c][13];

                expect_gate[G_MIXER + MIXER_GATES * (c % 2) + 0] |= lane[c][0] || lane[c][1] || lane[c][2];
                for (int i = 1; i < MIXER_GATES; i++)
                    expect_gate[G_MIXER + MIXER_GATES * (c % 2) + i] |= lane[c][2 + i];
                lane_present |= lane[c][8];

                // Shaper and NCO reads
                expect_men[M_PULSE] |= stage[c][1] || stage[c][2];
                expect_men[M_PHASE] |= !slot_edge[c] && stage[c][7] && slot_full[c];
                expect_men[M_NCO_A + c % 2] |= lane[c][1];
                if (lane[c][1] && !keyed_d1[c])
                    nco_last_read[c % 2] = 1'b1;
            end

            // -----------------------------------------------------------------
            // Sum, delay line, search, window and output gates
            // -----------------------------------------------------------------

            // The total restarts in q = 3 and adds a lane only in the cycle
            // in which the lane presents a carrier.
            sum_state = R1 ? 1'b1 : (q1 == 2 ? any_keyed_d1 : sum_d1);
            expect_gate[G_SUM]       = R1 || (sum_state && (q == 3 || lane_present));
            expect_gate[G_COMPOSITE] = R1 || (sum_d1 && q1 == 1);

            base_state = R0 || (phase3_d1 ? wanted_d1 : base_d1);
            expect_gate[G_BASE] = base_state;

            search_state = R0 || (phase3_d1 ? (wanted_d1 && (clip_d1 || inflight_d1)) : search_state);
            expect_gate[G_SEARCH] = search_state;

            // Search stages, frame phase j in cycle 4k + 39 + j for k >= -8
            // while the search gate is open; the power gate also in reset
            expect_gate[G_OPERAND] = !R0 && !R1 && t >= 7 && q == 3 && search_state;
            expect_gate[G_PARTIAL] = !R0 && !R1 && t >= 8 && q == 0 && search_state;
            expect_gate[G_SQUARE]  = !R0 && !R1 && t >= 9 && q == 1 && search_state;
            expect_gate[G_POWER]   = R0 || (!R1 && t >= 10 && q == 2 && search_state);

            // Delay-line write data: x(m) in 4m + 39 and y(m) in 4m + 2W + 62
            // for a touched sample, while the base gate is open
            writeback_next = 1'b0;
            if (!R1 && t >= 10 && q == 2) begin
                m = (t - X_ENTERS - WRITEBACK_AT + 1 - 2 * W) / 4;
                writeback_next = touched[ring(m)] > 0 && touched_length[ring(m)] == W;
            end
            expect_gate[G_WRITE] = !R0 && !R1 && base_state && ((t >= 7 && q == 3) || writeback_next);

            window_state = R0 || inflight_d1 || window_runon_d1 > 0;
            expect_gate[G_WINDOW] = window_state;

            expect_gate[G_OUTPUT] = R0 || (!R2 && phase3_d2 && base_d2);

            // -----------------------------------------------------------------
            // Peak search (specification, Sections 4.7 and 4.8)
            // -----------------------------------------------------------------

            // x(n) in cycle 4n + 39, P(n) judged in 4n + 43, excess read in
            // 4n + 44, peak decided in 4n + 47, slot clock in 4n + 48. Only
            // the decision reads CLIP_ENABLE.
            if (!R1 && t >= 7) begin
                if ((t - X_ENTERS) % 4 == 0) begin
                    n = (t - X_ENTERS) / 4;
                    x_i[ring(n)] = composite_i;
                    x_q[ring(n)] = composite_q;
                    power[ring(n)] = 32'($signed(composite_i) * $signed(composite_i)) +
                                     32'($signed(composite_q) * $signed(composite_q));
                    captured[ring(n)] = 1'b1;
                    candidate[ring(n)] = 1'b0;
                    peak[ring(n)] = 1'b0;
                    word[ring(n)] = -1;
                    touched[ring(n)] = 0;
                end
                if ((t - X_ENTERS - 4) % 4 == 0 && t >= X_ENTERS - 28) begin
                    n = (t - X_ENTERS - 4) / 4;
                    if (n - 1 >= -8 && captured[ring(n)] && captured[ring(n - 1)] && search_state
                        && search_since <= 4 * n + X_ENTERS - 4) begin
                        excess = {1'b0, power[ring(n)]} - {1'b0, cfr_threshold};
                        candidate[ring(n)] = !excess[32] && excess[31:0] != 0
                                             && power[ring(n)] >= power[ring(n - 1)];
                        if (candidate[ring(n)]) begin
                            shifted = excess[31:0] >> cfr_shift;
                            excess_index[ring(n)] = (shifted[31:8] != 0) ? 255 : int'(shifted[7:0]);
                            candidates_seen++;
                        end
                    end
                end
                if ((t - X_ENTERS - 5) % 4 == 0 && t >= X_ENTERS - 28) begin
                    n = (t - X_ENTERS - 5) / 4;
                    if (n >= -8 && candidate[ring(n)]) begin
                        expect_men[M_EXCESS] = 1'b1;
                        expect_addr[M_EXCESS] = excess_index[ring(n)];
                    end
                end
                if ((t - X_ENTERS - 8) % 4 == 0 && t >= X_ENTERS - 28) begin
                    n = (t - X_ENTERS - 8) / 4;
                    if (n >= -8 && candidate[ring(n)] && captured[ring(n + 1)] && search_state)
                        peak[ring(n)] = clip_enable && power[ring(n + 1)] < power[ring(n)];
                end
                if ((t - X_ENTERS - 9) % 4 == 0 && t >= X_ENTERS - 28) begin
                    n = (t - X_ENTERS - 9) / 4;
                    expect_gate[G_SLOT] = (n >= -8) && peak[ring(n)];
                    if (expect_gate[G_SLOT])
                        peaks_seen++;
                end
            end

            // Search restart, in frame phase 0 (cycle 4k + 39) or in reset
            // The restart clears the candidate only in phase 0, which is
            // enough because the search gate changes only after phase 3 or
            // with the core reset.
            if (search_restart === 1'b1) begin
                if (R0) begin
                    restarts_reset++;
                    if (R1 || t < 7 || q != 3)
                        restarts_reset_other++;
                end else if (!R1 && t >= 7 && q == 3)
                    restarts_phase0++;
                else
                    report($sformatf("search restart in frame cycle %0d, outside frame phase 0 and reset", f));
            end else if (search_restart !== 1'b0) begin
                report("search restart unknown");
            end

            // A slot is taken only in the cycle after a peak decision
            take_now = 1'b0;
            if (slot_taken) begin
                takes_seen++;
                if (!expect_gate[G_SLOT]) begin
                    report("slot taken in a cycle without a peak decision");
                end else begin
                    n = (t - X_ENTERS - 9) / 4;
                    take_now = 1'b1;
                    if (slot_used[next_slot] && t <= slot_to[next_slot])
                        report($sformatf("slot %0d taken while held", next_slot));
                    slot_used[next_slot] = 1'b1;
                    slot_peak[next_slot] = n;
                    slot_from[next_slot] = 4 * n + 49;
                    slot_to[next_slot]   = 4 * n + 4 * W + 51;
                end
            end

            // Held slots, and the window flag of STATE and the guards, which
            // stays high until the write-back of the last touched sample
            if (!R1 && t >= 0) begin
                bit held_any;
                held_any = 1'b0;
                for (int j = 0; j < 5; j++)
                    held_any |= slot_used[j] && t >= slot_from[j] && t <= slot_to[j];
                if (slots_held !== held_any)
                    report($sformatf("slots held %b, the slot schedule gives %b", slots_held, held_any));
                if (window_in_flight !== (held_any || t < last_writeback))
                    report($sformatf("window in flight %b, held slots %b, last write-back in cycle %0d", window_in_flight,
                                     held_any, last_writeback - t + cycle));
            end

            // -----------------------------------------------------------------
            // Window reads: sweep of sample k in the access cycles 4k + 39 to
            // 4k + 42, feedback for k and apply for k - W/2 - 3, both whether
            // clipping is enabled or not
            // -----------------------------------------------------------------

            if (!R1 && t >= 8) begin
                k = (t - X_ENTERS) >>> 2;
                p = t - X_ENTERS - 4 * k;
                if (p == 0) begin
                    sweep_base = next_slot;
                    sweep_take = 1'b0;
                end
                for (int side = 0; side < 2; side++) begin
                    if (side == 0) begin
                        if (p < 3)
                            slot_number = (sweep_base + 2 + p) % 5;
                        else
                            slot_number = sweep_take ? sweep_base : (sweep_base + 1) % 5;
                        s = k;
                    end else begin
                        slot_number = (sweep_base + 1 + p) % 5;
                        s = k - int'(length_d1) / 2 - 3;
                    end
                    if (slot_used[slot_number] && t - 1 >= slot_from[slot_number] && t - 1 <= slot_to[slot_number]) begin
                        tap = (s - slot_peak[slot_number] + int'(length_d1) / 2) & 255;
                        if (tap < int'(length_d1)) begin
                            expect_men[side == 0 ? M_FEEDBACK : M_APPLY] = 1'b1;
                            expect_addr[side == 0 ? M_FEEDBACK : M_APPLY] = (int'(base_reg_d1) + tap) & 255;
                            if (side == 1) begin
                                touched[ring(s)]++;
                                touched_length[ring(s)] = int'(length_d1);
                                if (4 * s + X_ENTERS + WRITEBACK_AT + 2 * int'(length_d1) > last_writeback)
                                    last_writeback = 4 * s + X_ENTERS + WRITEBACK_AT + 2 * int'(length_d1);
                            end
                        end
                    end
                end
            end

            // -----------------------------------------------------------------
            // Delay line (specification, Section 4.9)
            // -----------------------------------------------------------------

            if (!R1 && base_d1) begin
                if (t <= 7) begin
                    expect_men[M_DELAY] = 1'b1;
                    expect_addr[M_DELAY] = (entry + OUTPUT_WORD) % 64;
                end else begin
                    case (q)
                        0: begin
                            m = (t - X_ENTERS - WRITE_AT) / 4;
                            expect_men[M_DELAY] = 1'b1;
                            expect_wen[M_DELAY] = 1'b1;
                            expect_addr[M_DELAY] = entry;
                            word[ring(m)] = entry;
                            if (delay_din !== {x_i[ring(m)], x_q[ring(m)]})
                                report($sformatf("delay line write of x(%0d) carries %h, expected %h", m, delay_din,
                                                 {x_i[ring(m)], x_q[ring(m)]}));
                            r17_writes++;
                        end
                        1: begin
                            m = (t - X_ENTERS - APPLY_AT - 2 * int'(length_d1)) / 4;
                            if (touched[ring(m)] > 0 && touched_length[ring(m)] == int'(length_d1)) begin
                                expect_men[M_DELAY] = 1'b1;
                                expect_addr[M_DELAY] = word[ring(m)];
                                r17_applies++;
                            end
                        end
                        2: begin
                            m = (t - X_ENTERS - OUTPUT_AT) / 4;
                            expect_men[M_DELAY] = 1'b1;
                            expect_addr[M_DELAY] = (entry + OUTPUT_WORD) % 64;
                            if (m >= -8 && captured[ring(m)] && word[ring(m)] >= 0
                                && base_since <= 4 * m + X_ENTERS) begin
                                r17_output_words++;
                                if (word[ring(m)] != (entry + OUTPUT_WORD) % 64)
                                    report($sformatf("output read of sample %0d from word %0d, written to word %0d", m,
                                                     (entry + OUTPUT_WORD) % 64, word[ring(m)]));
                            end
                            r17_outputs++;
                        end
                        default: begin
                            m = (t - X_ENTERS - WRITEBACK_AT - 2 * int'(length_d1)) / 4;
                            if (touched[ring(m)] > 0 && touched_length[ring(m)] == int'(length_d1)) begin
                                expect_men[M_DELAY] = 1'b1;
                                expect_wen[M_DELAY] = 1'b1;
                                expect_addr[M_DELAY] = word[ring(m)];
                                r17_writebacks++;
                            end
                        end
                    endcase
                end
            end

            // Scale clock for a touched sample m in 4m + 2W + 59 to 4m + 2W + 61
            if (!R1 && t >= 8 && q != 2) begin
                m = (t - X_ENTERS - 20 - 2 * W - (q == 3 ? 0 : q + 1)) / 4;
                expect_gate[G_SCALE] = touched[ring(m)] > 0 && touched_length[ring(m)] == int'(W);
            end

            // -----------------------------------------------------------------
            // Register-port accesses (interface, Section 6)
            // -----------------------------------------------------------------

            expect_gate[G_CAPTURE] = access_start;
            if (access_start && R1)
                report("register access started in reset");
            expect_gate[G_TABLE]   = decode_valid;
            expect_gate[G_CONFIG]  = R0 || (perform_valid && perform_we && perform_addr[13:5] == 0);
            expect_gate[G_READ_DATA] = done_valid || core_ack;
            expect_gate[G_COUNT]   = R0 || (perform_valid && perform_we && perform_addr == 14'h0008) || slot_d1;
            if (perform_valid && perform_allowed) begin
                case (perform_addr[10:8])
                    3'd0, 3'd1: table_men[M_PULSE] = 1'b1;
                    3'd2:       table_men[M_PHASE] = 1'b1;
                    3'd3:       table_men[M_NCO_A] = 1'b1;
                    3'd4:       table_men[M_EXCESS] = 1'b1;
                    default:    table_men[M_FEEDBACK] = 1'b1;
                endcase
                table_men[M_NCO_B] = table_men[M_NCO_A];
                table_men[M_APPLY] = table_men[M_FEEDBACK];
                for (int j = 0; j < MACROS; j++) begin
                    if (table_men[j]) begin

                        // The one stated meeting: an NCO table access whose
                        // guard cycle is the first with no carrier keyed meets
                        // the last read of the carrier that dropped, and wins.
                        if (expect_men[j] && (j == M_NCO_A || j == M_NCO_B) && nco_last_read[j - M_NCO_A]
                            && !bist_busy) begin
                            nco_meetings++;
                            $display("ACTIVITY NOTE cycle %0d: table access to %s meets the last NCO read of its lane",
                                     cycle, macro_name[j]);
                        end else if (expect_men[j]) begin
                            report($sformatf("table access to %s in a cycle of its own readers", macro_name[j]));
                        end
                        expect_men[j] = !bist_busy;
                        expect_wen[j] = perform_we;
                        expect_addr[j] = perform_addr[10:8] <= 1 ? int'(perform_addr[8:1]) : int'(perform_addr[7:0]);
                        table_accesses += !bist_busy;
                    end
                end
            end

            // -----------------------------------------------------------------
            // Memory test gate and pins (interface, Section 8)
            // -----------------------------------------------------------------

            test_start = bist_start_d2 && !(R2 || bist_start_d3) && !R1;
            expect_gate[G_TEST] = R0 || bist_busy || test_start;

            // The start is judged in cycle b + 2 alone. A keyed carrier, a
            // symbol accepted in b + 1 or b + 2, CLIP_ENABLE, the window flag,
            // a slot taken at the end of b + 2 or a running test refuses it. A
            // symbol accepted in b + 2 shows in symbol_accept of b + 3, so the
            // check runs a cycle late. Only an accepted start raises the busy
            // flag, in b + 3, and it stays high to b + 2,567.
            test_traffic = any_keyed || symbol_accept || clip_enable || window_in_flight || expect_gate[G_SLOT]
                           || bist_busy;
            if (!R1) begin
                if (bist_busy && !test_busy_d1 && !(test_start_d1 && !test_traffic_d1 && !symbol_accept))
                    report("memory test busy without a start accepted in the cycle before");
                if (!bist_busy && test_start_d1 && !test_traffic_d1 && !symbol_accept)
                    report("memory test start accepted, busy low in the next cycle");
                if (bist_busy && !test_busy_d1)
                    test_rise = cycle;
                if (!bist_busy && test_busy_d1 && test_rise >= 0 && cycle - test_rise != TEST_BUSY_CYCLES)
                    report($sformatf("memory test busy for %0d cycles, specified %0d", cycle - test_rise,
                                     TEST_BUSY_CYCLES));
            end

            for (int j = 0; j < MACROS; j++) begin
                expect_gate[G_READ + j] = (men_d1[j] && !wen_d1[j]) || (bist_en_d1[j] && bist_men_d1[j] && bist_ren_d1[j]);
                if (bist_men[j] && !bist_en[j])
                    report($sformatf("%s BIST memory enable without the BIST enable", macro_name[j]));
                if (bist_en[j] != bist_en_d1[j] && (men[j] || bist_men[j] || men_d1[j] || bist_men_d1[j]))
                    report($sformatf("%s memory enable next to a change of the BIST enable", macro_name[j]));
                if (bist_busy)
                    expect_men[j] = 1'b0;
                if (bist_men[j] && !bist_busy)
                    report($sformatf("%s BIST access while no memory test runs", macro_name[j]));
            end

            if (bist_en[0]) begin
                bist_en_cycles++;
                bist_reads  += bist_men[0] && bist_ren[0];
                bist_writes += bist_men[0] && !bist_ren[0];
                for (int j = 1; j < MACROS; j++)
                    if (bist_men[j] != bist_men[0] || bist_ren[j] != bist_ren[0] || bist_en[j] != bist_en[0])
                        report($sformatf("%s BIST pins differ from u_pulse_ram's", macro_name[j]));
            end
            if (R0 && (bist_en_cycles > 0))
                bist_cut = 1'b1;
            if (!bist_en[0] && bist_en_d1[0]) begin
                if (!bist_cut) begin
                    bist_tests++;
                    if (bist_en_cycles != 2562 || bist_reads != 1280 || bist_writes != 1280)
                        report($sformatf("memory test with the BIST enable high for %0d cycles, %0d reads and %0d writes",
                                         bist_en_cycles, bist_reads, bist_writes));
                end
                bist_en_cycles = 0;
                bist_reads = 0;
                bist_writes = 0;
                bist_cut = 1'b0;
            end

            // -----------------------------------------------------------------
            // Compare
            // -----------------------------------------------------------------

            if (scan_en !== 1'b0)
                report("scan_en not low");

            // After a core reset the power group reads zero until its first
            // load, and the excess-gain table is read only for a sample
            // squared, with the one before it, since the search clock last
            // started (R47)
            if (!R0 && power_pending) begin
                power_zero_cycles++;
                if (search_power !== '0 || search_previous !== '0 || search_excess !== '0)
                    report($sformatf("power %h, previous %h, excess %h after a core reset, before their first load",
                                     search_power, search_previous, search_excess));
            end
            if (!R0 && men[M_EXCESS] && !table_men[M_EXCESS]) begin
                excess_reads_checked++;
                if (R1 || q != 0)
                    report("excess-gain read outside cycle 4n + 44");
                else if (first_squared == NONE || (t - 44) / 4 < first_squared + 1)
                    report($sformatf("excess-gain read for sample %0d, which the search has not squared with the sample before it since its clock last started (first squared %0d)",
                                     (t - 44) / 4, first_squared == NONE ? -1 : first_squared));
            end

            // Every gate is compared in every cycle; these are the reset
            // cycles and cycles 0 to 12 after each core reset (R48)
            if (R0 || R1 || t <= 12)
                reset_window_cycles++;

            checked++;
            for (int g = 0; g < GATES; g++) begin
                if (gate[g] !== expect_gate[g]) begin
                    gate_errors[g]++;
                    if (gate_errors[g] <= 3)
                        report($sformatf("gate %s enable %b, expected %b (%s)", gate_name[g], gate[g],
                                         expect_gate[g], R1 ? "in reset" : $sformatf("T%0d, f %0d", t, f)));
                    else
                        errors++;
                end
            end

            for (int j = 0; j < MACROS; j++) begin
                check_addr = int'(addr[8 * j +: 8]);
                if (men[j] !== expect_men[j] || (men[j] && wen[j] !== expect_wen[j])
                    || (men[j] && expect_addr[j] >= 0 && check_addr != expect_addr[j])) begin
                    macro_errors[j]++;
                    if (macro_errors[j] <= 3)
                        report($sformatf("%s A_MEN %b A_WEN %b A_ADDR %0d, expected %b %b %0d (%s)",
                                         macro_name[j], men[j], wen[j], check_addr, expect_men[j], expect_wen[j],
                                         expect_addr[j], R1 ? "in reset" : $sformatf("T%0d, q %0d", t, q)));
                    else
                        errors++;
                end
            end

            // -----------------------------------------------------------------
            // Figures
            // -----------------------------------------------------------------

            idle = !R1 && t >= 16 && !busy && !bist_busy && !base_state && !base_d1 && !base_d2 && !window_state
                   && !search_state && !sum_state && !symbol_accept && !sym_valid_d1 && !expect_gate[G_TEST];
            for (int c = 0; c < CARRIERS; c++)
                idle &= (stage[c] == 0) && (lane[c] == 0);
            if (R0 && R1 && R2) begin
                reset_cycles++;
                reset_accesses += $countones(men) + $countones(bist_men);
                if ($countones(gate) < reset_gates_min) reset_gates_min = $countones(gate);
                if ($countones(gate) > reset_gates_max) reset_gates_max = $countones(gate);
            end else if (idle) begin
                idle_cycles++;
                idle_clip_cycles += clip_enable;
                idle_accesses += $countones(men & ~table_men);
                for (int g = 0; g < GATES; g++)
                    if (g != G_CAPTURE && g != G_TABLE && g != G_CONFIG && g != G_READ_DATA && g != G_COUNT
                        && !(g >= G_READ && table_men_d1[g - G_READ]))
                        idle_gate_cycles += gate[g];
            end else if (busy) begin
                busy_cycles++;
                for (int j = 0; j < MACROS; j++)
                    busy_accesses[j] += men[j] && !table_men[j];
            end

            if (busy_d1 && !busy)
                busy_fall = cycle;
            if (busy)
                busy_fall = -1;
            if (busy_fall >= 0 && base_actual_d1 && !gate[G_BASE]) begin
                if (cycle - busy_fall < delay_runon_min) delay_runon_min = cycle - busy_fall;
                if (cycle - busy_fall > delay_runon_max) delay_runon_max = cycle - busy_fall;
                busy_fall = -1;
            end
            if (inflight_d1 && !slots_held)
                inflight_fall = cycle;
            if (inflight_fall >= 0 && window_actual_d1 && !gate[G_WINDOW]) begin
                if (cycle - inflight_fall < window_runon_min) window_runon_min = cycle - inflight_fall;
                if (cycle - inflight_fall > window_runon_max) window_runon_max = cycle - inflight_fall;
                inflight_fall = -1;
            end
            if (any_keyed_d1 && !any_keyed)
                keyed_fall = cycle;
            if (keyed_fall >= 0 && sum_actual_d1 && !gate[G_SUM]) begin
                if (cycle - keyed_fall < sum_runon_min) sum_runon_min = cycle - keyed_fall;
                if (cycle - keyed_fall > sum_runon_max) sum_runon_max = cycle - keyed_fall;
                keyed_fall = -1;
            end
            if (R0) begin
                busy_fall = -1;
                inflight_fall = -1;
                keyed_fall = -1;
            end
        end

        // ---------------------------------------------------------------------
        // State for the next cycle
        // ---------------------------------------------------------------------

        // Delay-line run-on, counted in frames after the last busy cycle
        wanted = busy || delay_runon > 0;
        if (R0)
            delay_runon = 0;
        else if (base_state && busy)
            delay_runon = DELAY_RUNON_FRAMES;
        else if (base_state && phase3 && delay_runon > 0)
            delay_runon--;

        // Window run-on, in cycles after the last in-flight cycle
        window_runon_d1 = window_runon;
        if (R0)
            window_runon = 0;
        else if (window_state && slots_held)
            window_runon = WINDOW_RUNON_CYCLES;
        else if (window_state && window_runon > 0)
            window_runon--;

        // Delay-line word advances with every frame in which the line runs
        if (base_state && !base_d1)
            base_since = t;
        if (R0)
            base_since = -1000000;
        if (R0)
            entry = 0;
        else if (phase3 && base_state)
            entry = (entry + 1) % 64;

        // Search clock restart
        if (search_state && !search_d1)
            search_since = t;
        if (R0)
            search_since = -1000000;

        // Slot ring: takes advance next_slot; sweep of the next cycle sees it
        if (take_now) begin
            next_slot = (next_slot + 1) % 5;
            sweep_take = 1'b1;
        end

        // Power group and squared samples
        if (R0)
            power_pending = 1'b1;
        else if (expect_gate[G_POWER])
            power_pending = 1'b0;
        if (R0 || !search_state)
            first_squared = NONE;
        else if (expect_gate[G_OPERAND] && (first_squared == NONE || !search_d1))
            first_squared = (t - X_ENTERS) / 4;

        // Register access steps
        done_valid      = wait_valid && !R0;
        wait_valid      = perform_valid && !R0;
        perform_valid   = decode_valid && !R0;
        perform_we      = decode_we;
        perform_addr    = decode_addr;
        perform_allowed = decode_valid && decode_addr[13:11] == 3'b010 && decode_addr[10:8] <= 3'd5
                          && (decode_addr[10:8] <= 3'd3 ? !any_keyed
                                                         : (!clip_enable && !window_in_flight));
        decode_valid    = access_start && !R0;
        decode_we       = hold_we;
        decode_addr     = hold_addr;

        // Shaper and mixer pipelines
        for (int c = 0; c < CARRIERS; c++) begin
            if (stage[c][4])
                slot_full[c] = arrival_new[c] <= cycle - 4 && arrival_new[c] >= cycle - 2643
                               || arrival_old[c] <= cycle - 4 && arrival_old[c] >= cycle - 2643;
            if (stage[c][0])
                slot_edge[c] = burst_mod[c];
            stage[c] = R0 ? '0 : {stage[c][14:0], f == select_cycle(c) && keyed[c]};
            lane[c]  = R0 ? '0 : {lane[c][7:0], q == step_phase(c) && keyed[c]};
        end

        // Bursts and symbol history
        if (symbol_accept && !R0) begin
            int c;
            c = symbol_carrier;
            arrival_old[c] = arrival_new[c];
            arrival_new[c] = cycle - 2;
            if (symbol_start) begin
                burst_mod[c]  = symbol_mod;
                keyed_from[c] = cycle + 1;
                arrival_old[c] = -1000000;
            end
            keyed_to[c] = cycle - 2 + 3170;
        end

        if (R0) begin
            for (int c = 0; c < 8; c++) begin
                keyed_from[c]  = 1 << 30;
                keyed_to[c]    = -1;
                arrival_new[c] = -1000000;
                arrival_old[c] = -1000000;
                slot_full[c]   = 1'b0;
            end
            for (int j = 0; j < 5; j++)
                slot_used[j] = 1'b0;
            next_slot = 0;
            for (int i = 0; i < RING; i++) begin
                captured[i]  = 1'b0;
                candidate[i] = 1'b0;
                peak[i]      = 1'b0;
                touched[i]   = 0;
                word[i]      = -1;
            end
            decode_valid  = 1'b0;
            perform_valid = 1'b0;
            wait_valid    = 1'b0;
            done_valid    = 1'b0;
        end

        // Copies
        sum_d1       = sum_state;
        slot_d1      = expect_gate[G_SLOT];
        base_d2      = base_d1;
        base_d1      = base_state;
        phase3_d2       = phase3_d1;
        phase3_d1       = phase3;
        wanted_d1    = wanted;
        search_d1    = search_state;
        r2           = R1;
        r1           = R0;
        rst_d3       = rst_d2;
        rst_d2       = rst_d1;
        rst_d1       = rst_n;
        f_prev       = f;
        keyed_d1     = keyed;
        accept_d1    = symbol_accept;
        accept_carrier_d1 = symbol_carrier;
        sym_valid_d2 = sym_valid_d1;
        sym_carrier_d2 = sym_carrier_d1;
        sym_valid_d1 = sym_valid;
        sym_carrier_d1 = sym_data[2:0];
        bist_start_d3 = bist_start_d2;
        bist_start_d2 = bist_start_d1;
        bist_start_d1 = bist_start;
        men_d1       = men;
        wen_d1       = wen;
        bist_en_d1   = bist_en;
        bist_men_d1  = bist_men;
        bist_ren_d1  = bist_ren;
        table_men_d1 = table_men;
        inflight_d1  = slots_held;
        clip_d1      = clip_enable;
        length_d1    = window_length;
        base_reg_d1  = window_base;
        busy_d1      = busy;
        test_start_d1   = test_start;
        test_traffic_d1 = test_traffic;
        test_busy_d1    = bist_busy;
        if (R0)
            test_rise = -1;
        base_actual_d1   = gate[G_BASE];
        window_actual_d1 = gate[G_WINDOW];
        sum_actual_d1    = gate[G_SUM];
        cycle++;
    end

    // =========================================================================
    // Register-port clock
    // =========================================================================

    // The request crosses asynchronously, so these gates are checked against
    // the handshake pins rather than against a cycle.
    bit reg_req_d1, reg_req_d2, reg_ack_d1, load_d1, capture_d1;
    bit reg_rst_d1, reg_rst_d2, reg_rst_d3;
    int loads_in_request = 0;
    int reg_loads = 0, reg_captures = 0, reg_acks = 0;
    int reg_cycle = 0;

    always @(posedge reg_clk) begin : port_check
        bit port_reset;

        // The front end is in reset two cycles after reg_rst_n, so the
        // capture of cycle t - 1 is cleared when reg_rst_n was low in t - 3.
        port_reset = !reg_rst_d3 || !reg_rst_d2;
        if (reg_cycle >= 4 && armed) begin
            if (reg_gate[0] && (load_d1 || !reg_req_d2 || reg_ack))
                report("holding-register load gate open outside a single cycle of a new request");
            if (reg_gate[0])
                loads_in_request++;
            if (loads_in_request > 1)
                report("holding-register load gate opened twice in one request");
            if (reg_req_d1 && !reg_req_d2)
                loads_in_request = reg_gate[0];
            if (capture_d1 && !port_reset && !(reg_ack && !reg_ack_d1))
                report("read-data capture gate open without reg_ack rising in the next cycle");
            if (reg_ack && !reg_ack_d1 && !capture_d1)
                report("reg_ack rose without the read-data capture gate open in the cycle before");
            reg_loads    += reg_gate[0];
            reg_captures += reg_gate[1];
            reg_acks     += reg_ack && !reg_ack_d1;
        end
        if (port_reset)
            loads_in_request = 0;
        reg_rst_d3 = reg_rst_d2;
        reg_rst_d2 = reg_rst_d1;
        reg_rst_d1 = reg_rst_n;
        reg_req_d2 = reg_req_d1;
        reg_req_d1 = reg_req;
        reg_ack_d1 = reg_ack;
        load_d1    = reg_gate[0];
        capture_d1 = reg_gate[1];
        reg_cycle++;
    end

    // =========================================================================
    // Verdict
    // =========================================================================

    final begin
        string open_gates;
        if (checked == 0)
            report("no cycle checked");
        if (reg_captures == 0)
            report("no register access seen");
        if (reset_window_cycles == 0 || power_zero_cycles == 0)
            report("no core reset checked");
        $display("ACTIVITY FIGURE cycles_checked %0d", checked);
        $display("ACTIVITY FIGURE reset_cycles %0d accesses %0d gates_open %0d to %0d", reset_cycles,
                 reset_accesses, reset_gates_max < 0 ? 0 : reset_gates_min, reset_gates_max);
        $display("ACTIVITY FIGURE idle_frames %0d clipping_enabled %0d accesses %0d gate_cycles %0d", idle_cycles / 16,
                 idle_clip_cycles / 16, idle_accesses, idle_gate_cycles);
        $display("ACTIVITY FIGURE busy_frames %0d accesses_per_frame %0.2f %0.2f %0.2f %0.2f %0.2f %0.2f %0.2f %0.2f",
                 busy_cycles / 16,
                 busy_cycles < 16 ? 0.0 : 16.0 * busy_accesses[0] / busy_cycles,
                 busy_cycles < 16 ? 0.0 : 16.0 * busy_accesses[1] / busy_cycles,
                 busy_cycles < 16 ? 0.0 : 16.0 * busy_accesses[2] / busy_cycles,
                 busy_cycles < 16 ? 0.0 : 16.0 * busy_accesses[3] / busy_cycles,
                 busy_cycles < 16 ? 0.0 : 16.0 * busy_accesses[4] / busy_cycles,
                 busy_cycles < 16 ? 0.0 : 16.0 * busy_accesses[5] / busy_cycles,
                 busy_cycles < 16 ? 0.0 : 16.0 * busy_accesses[6] / busy_cycles,
                 busy_cycles < 16 ? 0.0 : 16.0 * busy_accesses[7] / busy_cycles);
        $display("ACTIVITY FIGURE table_accesses %0d requests_taken %0d acknowledges %0d nco_meetings %0d", table_accesses,
                 reg_loads, reg_acks, nco_meetings);
        $display("ACTIVITY FIGURE delay_line writes %0d apply_reads %0d write_backs %0d output_reads %0d words_matched %0d",
                 r17_writes, r17_applies, r17_writebacks, r17_outputs, r17_output_words);
        $display("ACTIVITY FIGURE peaks candidates %0d decisions %0d slots_taken %0d", candidates_seen, peaks_seen,
                 takes_seen);
        $display("ACTIVITY FIGURE search_restarts phase0 %0d reset %0d (outside phase 0 %0d)", restarts_phase0,
                 restarts_reset, restarts_reset_other);
        $display("ACTIVITY FIGURE runon_cycles delay_line %0d to %0d window %0d to %0d sum %0d to %0d",
                 delay_runon_max < 0 ? 0 : delay_runon_min, delay_runon_max,
                 window_runon_max < 0 ? 0 : window_runon_min, window_runon_max,
                 sum_runon_max < 0 ? 0 : sum_runon_min, sum_runon_max);
        $display("ACTIVITY FIGURE memory_tests %0d", bist_tests);
        $display("ACTIVITY FIGURE reset_window_cycles %0d power_zero_cycles %0d excess_reads_checked %0d",
                 reset_window_cycles, power_zero_cycles, excess_reads_checked);
        open_gates = "";
        for (int g = 0; g < GATES; g++)
            if (gate_errors[g] > 0)
                open_gates = {open_gates, " ", gate_name[g]};
        for (int j = 0; j < MACROS; j++)
            if (macro_errors[j] > 0)
                open_gates = {open_gates, " ", macro_name[j]};
        if (open_gates != "")
            $display("ACTIVITY differs at:%s", open_gates);
        if (errors == 0)
            $display("ACTIVITY PASS test=%s", test_name);
        else
            $display("ACTIVITY FAIL test=%s, %0d errors", test_name, errors);
    end

endmodule
