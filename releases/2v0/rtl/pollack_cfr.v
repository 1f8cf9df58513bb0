// ============================================================================
// pollack_cfr.v  Multicarrier GSM/EDGE combiner with crest factor reduction
// ============================================================================

module pollack_cfr #(
    parameter CARRIERS = 4
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        sym_valid,
    input  wire [15:0] sym_data,
    output wire        sym_frame,

    output wire        iq_valid,
    output wire [31:0] iq_data,

    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [13:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,

    input  wire        bist_start,
    output wire        bist_done,
    output wire        bist_fail,

    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // ========================================================================
    // Shared signals
    // ========================================================================

    wire            core_rst;
    wire            core_rst_next;
    wire            port_rst;
    wire [3:0]      frame_cycle;

    wire            clip_enable;
    wire [31:0]     cfr_threshold;
    wire [4:0]      cfr_shift;
    wire [6:0]      window_length;
    wire [7:0]      window_base;
    wire [16*8-1:0] carrier_gain;
    wire [24*8-1:0] carrier_freq;

    wire [7:0]      carrier_keyed;
    wire            symbol_dropped_event;
    wire            overrun_event;
    wire            window_in_flight;
    wire            unclipped_event;

    wire            bist_busy;
    wire            bist_refused_event;
    wire [7:0]      bist_fail_ram;

    // Scan chains are stitched in the layout
    assign scan_out = 8'd0;

    // ========================================================================
    // Reset and frame
    // ========================================================================

    reset_pipeline u_reset (
        .clk           (clk),
        .rst_n         (rst_n),
        .reg_clk       (reg_clk),
        .reg_rst_n     (reg_rst_n),
        .core_rst      (core_rst),
        .core_rst_next (core_rst_next),
        .port_rst      (port_rst)
    );

    frame_counter u_frame (
        .clk           (clk),
        .core_rst      (core_rst),
        .core_rst_next (core_rst_next),
        .frame_cycle   (frame_cycle),
        .sym_frame     (sym_frame)
    );

    // ========================================================================
    // SRAM ports
    // ========================================================================

    wire        pulse_en;
    wire [7:0]  pulse_addr;
    wire [63:0] pulse_rdata;
    wire        phase_en;
    wire [7:0]  phase_addr;
    wire [31:0] phase_rdata;
    wire        nco_a_en;
    wire [7:0]  nco_a_addr;
    wire [31:0] nco_a_rdata;
    wire        nco_b_en;
    wire [7:0]  nco_b_addr;
    wire [31:0] nco_b_rdata;
    wire        delay_en;
    wire        delay_we;
    wire [7:0]  delay_addr;
    wire [31:0] delay_wdata;
    wire [31:0] delay_rdata;
    wire        excess_en;
    wire [7:0]  excess_addr;
    wire [15:0] excess_rdata;
    wire        window_fb_en;
    wire [7:0]  window_fb_addr;
    wire [15:0] window_fb_rdata;
    wire        window_apply_en;
    wire [7:0]  window_apply_addr;
    wire [15:0] window_apply_rdata;

    wire [7:0]  table_en;
    wire        table_we;
    wire [7:0]  table_addr;
    wire [63:0] table_wdata;
    wire [63:0] table_wmask;

    wire        bist_en;
    wire        bist_men;
    wire        bist_wen;
    wire        bist_ren;
    wire [7:0]  bist_addr;
    wire [63:0] bist_wdata;

    // ========================================================================
    // Symbol input and mapper
    // ========================================================================

    wire       symbol_accept;
    wire [2:0] symbol_carrier;
    wire       symbol_start;
    wire       symbol_mod;
    wire [2:0] symbol_bits;

    symbol_input #(
        .CARRIERS (CARRIERS)
    ) u_input (
        .clk                  (clk),
        .core_rst             (core_rst),
        .scan_en              (scan_en),
        .sym_valid            (sym_valid),
        .sym_data             (sym_data),
        .frame_cycle          (frame_cycle),
        .bist_busy            (bist_busy),
        .symbol_accept        (symbol_accept),
        .symbol_carrier       (symbol_carrier),
        .symbol_start         (symbol_start),
        .symbol_mod           (symbol_mod),
        .symbol_bits          (symbol_bits),
        .carrier_keyed        (carrier_keyed),
        .symbol_dropped_event (symbol_dropped_event),
        .overrun_event        (overrun_event)
    );

    wire       mapped_valid;
    wire [2:0] mapped_carrier;
    wire       mapped_start;
    wire       mapped_mod;
    wire [3:0] mapped_value;

    symbol_mapper #(
        .CARRIERS (CARRIERS)
    ) u_mapper (
        .clk            (clk),
        .core_rst       (core_rst),
        .scan_en        (scan_en),
        .symbol_accept  (symbol_accept),
        .symbol_carrier (symbol_carrier),
        .symbol_start   (symbol_start),
        .symbol_mod     (symbol_mod),
        .symbol_bits    (symbol_bits),
        .mapped_valid   (mapped_valid),
        .mapped_carrier (mapped_carrier),
        .mapped_start   (mapped_start),
        .mapped_mod     (mapped_mod),
        .mapped_value   (mapped_value)
    );

    // ========================================================================
    // Shaper and gain
    // ========================================================================

    wire [34*8-1:0] channel_state;
    wire [16*8-1:0] channel_sample_i;
    wire [16*8-1:0] channel_sample_q;
    wire [10*8-1:0] channel_nco_index;

    wire [15:0] shaper_value;
    wire        shaper_next_valid;
    wire [2:0]  shaper_next_carrier;

    pulse_shaper #(
        .CARRIERS (CARRIERS)
    ) u_shaper (
        .clk                 (clk),
        .core_rst            (core_rst),
        .scan_en             (scan_en),
        .frame_cycle         (frame_cycle),
        .carrier_keyed       (carrier_keyed),
        .channel_state       (channel_state),
        .pulse_en            (pulse_en),
        .pulse_addr          (pulse_addr),
        .pulse_rdata         (pulse_rdata),
        .phase_en            (phase_en),
        .phase_addr          (phase_addr),
        .phase_rdata         (phase_rdata),
        .shaper_value        (shaper_value),
        .shaper_next_valid   (shaper_next_valid),
        .shaper_next_carrier (shaper_next_carrier)
    );

    wire [15:0] gain_value;
    wire [7:0]  gain_load_next;

    carrier_gain u_gain (
        .clk                 (clk),
        .core_rst            (core_rst),
        .scan_en             (scan_en),
        .shaper_value        (shaper_value),
        .shaper_next_valid   (shaper_next_valid),
        .shaper_next_carrier (shaper_next_carrier),
        .carrier_gains       (carrier_gain),
        .gain_value          (gain_value),
        .gain_load_next      (gain_load_next)
    );

    // ========================================================================
    // Carriers
    // ========================================================================

    genvar c;

    generate
        for (c = 0; c < CARRIERS; c = c + 1) begin : u_carrier
            carrier_channel #(
                .INDEX (c)
            ) u_channel (
                .clk            (clk),
                .core_rst       (core_rst),
                .scan_en        (scan_en),
                .frame_cycle    (frame_cycle),
                .keyed          (carrier_keyed[c]),
                .symbol_accept  (symbol_accept),
                .symbol_carrier (symbol_carrier),
                .mapped_valid   (mapped_valid),
                .mapped_carrier (mapped_carrier),
                .mapped_start   (mapped_start),
                .mapped_mod     (mapped_mod),
                .mapped_value   (mapped_value),
                .gain_value     (gain_value),
                .gain_load_next (gain_load_next[c]),
                .frequency      (carrier_freq[24*c+23:24*c]),
                .channel_state  (channel_state[34*c+33:34*c]),
                .sample_i       (channel_sample_i[16*c+15:16*c]),
                .sample_q       (channel_sample_q[16*c+15:16*c]),
                .nco_index      (channel_nco_index[10*c+9:10*c])
            );
        end

        for (c = CARRIERS; c < 8; c = c + 1) begin : g_absent
            assign channel_state[34*c+33:34*c]      = 34'd0;
            assign channel_sample_i[16*c+15:16*c]   = 16'd0;
            assign channel_sample_q[16*c+15:16*c]   = 16'd0;
            assign channel_nco_index[10*c+9:10*c]   = 10'd0;
        end
    endgenerate

    // ========================================================================
    // Mixers and sum
    // ========================================================================

    wire        lane_a_valid;
    wire [15:0] lane_a_i;
    wire [15:0] lane_a_q;
    wire        lane_a_next_valid;
    wire        lane_b_valid;
    wire        lane_b_next_valid;
    wire [15:0] lane_b_i;
    wire [15:0] lane_b_q;

    complex_mixer #(
        .LANE     (0),
        .CARRIERS (CARRIERS)
    ) u_mixer_a (
        .clk               (clk),
        .core_rst          (core_rst),
        .scan_en           (scan_en),
        .frame_cycle       (frame_cycle),
        .carrier_keyed     (carrier_keyed),
        .channel_nco_index (channel_nco_index),
        .channel_sample_i  (channel_sample_i),
        .channel_sample_q  (channel_sample_q),
        .nco_en            (nco_a_en),
        .nco_addr          (nco_a_addr),
        .nco_rdata         (nco_a_rdata),
        .lane_valid        (lane_a_valid),
        .lane_next_valid   (lane_a_next_valid),
        .lane_i            (lane_a_i),
        .lane_q            (lane_a_q)
    );

    complex_mixer #(
        .LANE     (1),
        .CARRIERS (CARRIERS)
    ) u_mixer_b (
        .clk               (clk),
        .core_rst          (core_rst),
        .scan_en           (scan_en),
        .frame_cycle       (frame_cycle),
        .carrier_keyed     (carrier_keyed),
        .channel_nco_index (channel_nco_index),
        .channel_sample_i  (channel_sample_i),
        .channel_sample_q  (channel_sample_q),
        .nco_en            (nco_b_en),
        .nco_addr          (nco_b_addr),
        .nco_rdata         (nco_b_rdata),
        .lane_valid        (lane_b_valid),
        .lane_next_valid   (lane_b_next_valid),
        .lane_i            (lane_b_i),
        .lane_q            (lane_b_q)
    );

    wire        composite_valid;
    wire [15:0] composite_i;
    wire [15:0] composite_q;

    carrier_sum u_sum (
        .clk             (clk),
        .core_rst        (core_rst),
        .scan_en         (scan_en),
        .frame_cycle     (frame_cycle),
        .carrier_keyed   (carrier_keyed),
        .lane_a_next     (lane_a_next_valid),
        .lane_b_next     (lane_b_next_valid),
        .lane_a_valid    (lane_a_valid),
        .lane_a_i        (lane_a_i),
        .lane_a_q        (lane_a_q),
        .lane_b_valid    (lane_b_valid),
        .lane_b_i        (lane_b_i),
        .lane_b_q        (lane_b_q),
        .composite_valid (composite_valid),
        .composite_i     (composite_i),
        .composite_q     (composite_q)
    );

    // ========================================================================
    // Crest factor reduction and output
    // ========================================================================

    wire        peak;
    wire        sample_strobe;
    wire        sample_load;
    wire        sample_zero;
    wire [31:0] sample_data;

    crest_reducer u_cfr (
        .clk                (clk),
        .core_rst           (core_rst),
        .core_rst_next      (core_rst_next),
        .scan_en            (scan_en),
        .composite_valid    (composite_valid),
        .composite_i        (composite_i),
        .composite_q        (composite_q),
        .carrier_keyed      (carrier_keyed),
        .bist_busy          (bist_busy),
        .clip_enable        (clip_enable),
        .cfr_threshold      (cfr_threshold),
        .cfr_shift          (cfr_shift),
        .window_length      (window_length),
        .window_base        (window_base),
        .delay_en           (delay_en),
        .delay_we           (delay_we),
        .delay_addr         (delay_addr),
        .delay_wdata        (delay_wdata),
        .delay_rdata        (delay_rdata),
        .excess_en          (excess_en),
        .excess_addr        (excess_addr),
        .excess_rdata       (excess_rdata),
        .window_fb_en       (window_fb_en),
        .window_fb_addr     (window_fb_addr),
        .window_fb_rdata    (window_fb_rdata),
        .window_apply_en    (window_apply_en),
        .window_apply_addr  (window_apply_addr),
        .window_apply_rdata (window_apply_rdata),
        .window_in_flight   (window_in_flight),
        .unclipped_event    (unclipped_event),
        .peak               (peak),
        .sample_strobe      (sample_strobe),
        .sample_load        (sample_load),
        .sample_zero        (sample_zero),
        .sample_data        (sample_data)
    );

    output_register u_output (
        .clk           (clk),
        .core_rst      (core_rst),
        .core_rst_next (core_rst_next),
        .scan_en       (scan_en),
        .sample_strobe (sample_strobe),
        .sample_load   (sample_load),
        .sample_zero   (sample_zero),
        .sample_data   (sample_data),
        .iq_valid      (iq_valid),
        .iq_data       (iq_data)
    );

    // ========================================================================
    // Register port and memory test
    // ========================================================================

    register_port #(
        .CARRIERS (CARRIERS)
    ) u_regport (
        .clk                  (clk),
        .core_rst             (core_rst),
        .core_rst_next        (core_rst_next),
        .scan_en              (scan_en),
        .reg_clk              (reg_clk),
        .port_rst             (port_rst),
        .reg_req              (reg_req),
        .reg_we               (reg_we),
        .reg_addr             (reg_addr),
        .reg_wdata            (reg_wdata),
        .reg_ack              (reg_ack),
        .reg_rdata            (reg_rdata),
        .carrier_keyed        (carrier_keyed),
        .window_in_flight     (window_in_flight),
        .symbol_dropped_event (symbol_dropped_event),
        .overrun_event        (overrun_event),
        .unclipped_event      (unclipped_event),
        .peak                 (peak),
        .bist_busy            (bist_busy),
        .bist_refused_event   (bist_refused_event),
        .bist_done            (bist_done),
        .bist_fail            (bist_fail),
        .bist_fail_ram        (bist_fail_ram),
        .clip_enable          (clip_enable),
        .cfr_threshold        (cfr_threshold),
        .cfr_shift            (cfr_shift),
        .window_length        (window_length),
        .window_base          (window_base),
        .carrier_gain         (carrier_gain),
        .carrier_freq         (carrier_freq),
        .pulse_rdata          (pulse_rdata),
        .phase_rdata          (phase_rdata),
        .nco_a_rdata          (nco_a_rdata),
        .excess_rdata         (excess_rdata),
        .window_apply_rdata   (window_apply_rdata),
        .table_en             (table_en),
        .table_we             (table_we),
        .table_addr           (table_addr),
        .table_wdata          (table_wdata),
        .table_wmask          (table_wmask)
    );

    memory_bist u_bist (
        .clk                (clk),
        .core_rst           (core_rst),
        .core_rst_next      (core_rst_next),
        .scan_en            (scan_en),
        .bist_start         (bist_start),
        .carrier_keyed      (carrier_keyed),
        .clip_enable        (clip_enable),
        .window_in_flight   (window_in_flight),
        .pulse_rdata        (pulse_rdata),
        .phase_rdata        (phase_rdata),
        .nco_a_rdata        (nco_a_rdata),
        .nco_b_rdata        (nco_b_rdata),
        .delay_rdata        (delay_rdata),
        .excess_rdata       (excess_rdata),
        .window_fb_rdata    (window_fb_rdata),
        .window_apply_rdata (window_apply_rdata),
        .bist_en            (bist_en),
        .bist_men           (bist_men),
        .bist_wen           (bist_wen),
        .bist_ren           (bist_ren),
        .bist_addr          (bist_addr),
        .bist_wdata         (bist_wdata),
        .bist_busy          (bist_busy),
        .bist_refused_event (bist_refused_event),
        .bist_done          (bist_done),
        .bist_fail          (bist_fail),
        .bist_fail_ram      (bist_fail_ram)
    );

    // ========================================================================
    // SRAMs
    // ========================================================================

    sram_256x64 u_pulse_ram (
        .clk           (clk),
        .scan_en       (scan_en),
        .core_rst_next (core_rst_next),
        .func_en       (pulse_en),
        .func_we       (1'b0),
        .func_addr     (pulse_addr),
        .func_wdata    (64'd0),
        .table_en      (table_en[0]),
        .table_we      (table_we),
        .table_addr    (table_addr),
        .table_wdata   (table_wdata),
        .table_wmask   (table_wmask),
        .bist_en       (bist_en),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_wdata    (bist_wdata),
        .bist_busy     (bist_busy),
        .rdata         (pulse_rdata)
    );

    sram_256x32 u_phase_ram (
        .clk           (clk),
        .scan_en       (scan_en),
        .core_rst_next (core_rst_next),
        .func_en       (phase_en),
        .func_we       (1'b0),
        .func_addr     (phase_addr),
        .func_wdata    (32'd0),
        .table_en      (table_en[1]),
        .table_we      (table_we),
        .table_addr    (table_addr),
        .table_wdata   (table_wdata[31:0]),
        .table_wmask   (table_wmask[31:0]),
        .bist_en       (bist_en),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_wdata    (bist_wdata[31:0]),
        .bist_busy     (bist_busy),
        .rdata         (phase_rdata)
    );

    sram_256x32 u_nco_ram_a (
        .clk           (clk),
        .scan_en       (scan_en),
        .core_rst_next (core_rst_next),
        .func_en       (nco_a_en),
        .func_we       (1'b0),
        .func_addr     (nco_a_addr),
        .func_wdata    (32'd0),
        .table_en      (table_en[2]),
        .table_we      (table_we),
        .table_addr    (table_addr),
        .table_wdata   (table_wdata[31:0]),
        .table_wmask   (table_wmask[31:0]),
        .bist_en       (bist_en),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_wdata    (bist_wdata[31:0]),
        .bist_busy     (bist_busy),
        .rdata         (nco_a_rdata)
    );

    sram_256x32 u_nco_ram_b (
        .clk           (clk),
        .scan_en       (scan_en),
        .core_rst_next (core_rst_next),
        .func_en       (nco_b_en),
        .func_we       (1'b0),
        .func_addr     (nco_b_addr),
        .func_wdata    (32'd0),
        .table_en      (table_en[3]),
        .table_we      (table_we),
        .table_addr    (table_addr),
        .table_wdata   (table_wdata[31:0]),
        .table_wmask   (table_wmask[31:0]),
        .bist_en       (bist_en),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_wdata    (bist_wdata[31:0]),
        .bist_busy     (bist_busy),
        .rdata         (nco_b_rdata)
    );

    sram_256x32 u_delay_ram (
        .clk           (clk),
        .scan_en       (scan_en),
        .core_rst_next (core_rst_next),
        .func_en       (delay_en),
        .func_we       (delay_we),
        .func_addr     (delay_addr),
        .func_wdata    (delay_wdata),
        .table_en      (table_en[4]),
        .table_we      (table_we),
        .table_addr    (table_addr),
        .table_wdata   (table_wdata[31:0]),
        .table_wmask   (table_wmask[31:0]),
        .bist_en       (bist_en),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_wdata    (bist_wdata[31:0]),
        .bist_busy     (bist_busy),
        .rdata         (delay_rdata)
    );

    sram_256x16 u_excess_ram (
        .clk           (clk),
        .scan_en       (scan_en),
        .core_rst_next (core_rst_next),
        .func_en       (excess_en),
        .func_we       (1'b0),
        .func_addr     (excess_addr),
        .func_wdata    (16'd0),
        .table_en      (table_en[5]),
        .table_we      (table_we),
        .table_addr    (table_addr),
        .table_wdata   (table_wdata[15:0]),
        .table_wmask   (table_wmask[15:0]),
        .bist_en       (bist_en),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_wdata    (bist_wdata[15:0]),
        .bist_busy     (bist_busy),
        .rdata         (excess_rdata)
    );

    sram_256x16 u_window_fb_ram (
        .clk           (clk),
        .scan_en       (scan_en),
        .core_rst_next (core_rst_next),
        .func_en       (window_fb_en),
        .func_we       (1'b0),
        .func_addr     (window_fb_addr),
        .func_wdata    (16'd0),
        .table_en      (table_en[6]),
        .table_we      (table_we),
        .table_addr    (table_addr),
        .table_wdata   (table_wdata[15:0]),
        .table_wmask   (table_wmask[15:0]),
        .bist_en       (bist_en),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_wdata    (bist_wdata[15:0]),
        .bist_busy     (bist_busy),
        .rdata         (window_fb_rdata)
    );

    sram_256x16 u_window_apply_ram (
        .clk           (clk),
        .scan_en       (scan_en),
        .core_rst_next (core_rst_next),
        .func_en       (window_apply_en),
        .func_we       (1'b0),
        .func_addr     (window_apply_addr),
        .func_wdata    (16'd0),
        .table_en      (table_en[7]),
        .table_we      (table_we),
        .table_addr    (table_addr),
        .table_wdata   (table_wdata[15:0]),
        .table_wmask   (table_wmask[15:0]),
        .bist_en       (bist_en),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_wdata    (bist_wdata[15:0]),
        .bist_busy     (bist_busy),
        .rdata         (window_apply_rdata)
    );

endmodule
