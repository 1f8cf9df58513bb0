// ============================================================================
// register_port.v  Register port, control registers and table access
// ============================================================================

module register_port #(
    parameter CARRIERS = 6
) (
    input  wire            clk,
    input  wire            core_rst,
    input  wire            core_rst_next,
    input  wire            scan_en,

    input  wire            reg_clk,
    input  wire            port_rst,
    input  wire            reg_req,
    input  wire            reg_we,
    input  wire [13:0]     reg_addr,
    input  wire [31:0]     reg_wdata,
    output wire            reg_ack,
    output wire [31:0]     reg_rdata,

    input  wire [7:0]      carrier_keyed,
    input  wire            window_in_flight,
    input  wire            symbol_dropped_event,
    input  wire            overrun_event,
    input  wire            unclipped_event,
    input  wire            peak,
    input  wire            bist_busy,
    input  wire            bist_refused_event,
    input  wire            bist_done,
    input  wire            bist_fail,
    input  wire [7:0]      bist_fail_ram,

    output wire            clip_enable,
    output wire [31:0]     cfr_threshold,
    output wire [4:0]      cfr_shift,
    output wire [6:0]      window_length,
    output wire [7:0]      window_base,
    output wire [16*8-1:0] carrier_gain,
    output wire [24*8-1:0] carrier_freq,

    input  wire [63:0]     pulse_rdata,
    input  wire [31:0]     phase_rdata,
    input  wire [31:0]     nco_a_rdata,
    input  wire [15:0]     excess_rdata,
    input  wire [15:0]     window_apply_rdata,
    output wire [7:0]      table_en,
    output wire            table_we,
    output wire [7:0]      table_addr,
    output wire [63:0]     table_wdata,
    output wire [63:0]     table_wmask
);

    wire        request;
    wire        hold_we;
    wire [13:0] hold_addr;
    wire [31:0] hold_wdata;
    wire        core_ack;
    wire [31:0] core_rdata;

    wire        access_decode;
    wire        access_perform;
    wire        access_write;
    wire [13:0] access_addr;
    wire [31:0] access_wdata;
    wire        access_refused;
    wire        access_refused_event;
    wire        table_blocked;
    wire [31:0] register_rdata;
    wire [31:0] table_rdata;

    register_front_end u_front (
        .reg_clk    (reg_clk),
        .port_rst   (port_rst),
        .scan_en    (scan_en),
        .reg_req    (reg_req),
        .reg_we     (reg_we),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .request    (request),
        .hold_we    (hold_we),
        .hold_addr  (hold_addr),
        .hold_wdata (hold_wdata),
        .core_ack   (core_ack),
        .core_rdata (core_rdata)
    );

    register_access u_access (
        .clk                  (clk),
        .core_rst             (core_rst),
        .scan_en              (scan_en),
        .request              (request),
        .hold_we              (hold_we),
        .hold_addr            (hold_addr),
        .hold_wdata           (hold_wdata),
        .core_ack             (core_ack),
        .core_rdata           (core_rdata),
        .carrier_keyed        (carrier_keyed),
        .clip_enable          (clip_enable),
        .window_in_flight     (window_in_flight),
        .access_decode        (access_decode),
        .access_perform       (access_perform),
        .access_write         (access_write),
        .access_addr          (access_addr),
        .access_wdata         (access_wdata),
        .access_refused       (access_refused),
        .access_refused_event (access_refused_event),
        .table_blocked        (table_blocked),
        .register_rdata       (register_rdata),
        .table_rdata          (table_rdata)
    );

    control_registers #(
        .CARRIERS (CARRIERS)
    ) u_control (
        .clk                  (clk),
        .core_rst             (core_rst),
        .core_rst_next        (core_rst_next),
        .scan_en              (scan_en),
        .access_decode        (access_decode),
        .access_perform       (access_perform),
        .access_write         (access_write),
        .access_addr          (access_addr),
        .access_wdata         (access_wdata),
        .access_refused       (access_refused),
        .access_refused_event (access_refused_event),
        .register_rdata       (register_rdata),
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
        .carrier_freq         (carrier_freq)
    );

    table_access u_table (
        .clk                (clk),
        .core_rst           (core_rst),
        .scan_en            (scan_en),
        .access_decode      (access_decode),
        .access_write       (access_write),
        .access_addr        (access_addr),
        .access_wdata       (access_wdata),
        .access_refused     (access_refused),
        .bist_busy          (bist_busy),
        .pulse_rdata        (pulse_rdata),
        .phase_rdata        (phase_rdata),
        .nco_a_rdata        (nco_a_rdata),
        .excess_rdata       (excess_rdata),
        .window_apply_rdata (window_apply_rdata),
        .table_en           (table_en),
        .table_we           (table_we),
        .table_addr         (table_addr),
        .table_wdata        (table_wdata),
        .table_wmask        (table_wmask),
        .table_blocked      (table_blocked),
        .table_rdata        (table_rdata)
    );

endmodule
