// ============================================================================
// table_access.v  Register-port access to the SRAM tables
// ============================================================================

module table_access (
    input  wire        clk,
    input  wire        core_rst,
    input  wire        scan_en,

    input  wire        access_decode,
    input  wire        access_write,
    input  wire [13:0] access_addr,
    input  wire [31:0] access_wdata,
    input  wire        access_refused,
    input  wire        bist_busy,

    input  wire [63:0] pulse_rdata,
    input  wire [31:0] phase_rdata,
    input  wire [31:0] nco_a_rdata,
    input  wire [15:0] excess_rdata,
    input  wire [15:0] window_apply_rdata,

    output wire [7:0]  table_en,
    output wire        table_we,
    output wire [7:0]  table_addr,
    output wire [63:0] table_wdata,
    output wire [63:0] table_wmask,
    output wire        table_blocked,
    output wire [31:0] table_rdata
);

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    wire       table_space = (access_addr[13:11] == 3'b010);
    wire [2:0] table_index = access_addr[10:8];
    wire       go          = access_decode & table_space & ~access_refused;

    wire select_pulse  = go & (table_index <= 3'd1);
    wire select_phase  = go & (table_index == 3'd2);
    wire select_nco    = go & (table_index == 3'd3);
    wire select_excess = go & (table_index == 3'd4);
    wire select_window = go & (table_index == 3'd5);

    // Pulse rows hold two words, the low one at the even address
    wire [7:0] row = (table_index <= 3'd1) ? access_addr[8:1] : access_addr[7:0];

    // ------------------------------------------------------------------------
    // Table port registers, loaded in the decode step of each access
    // ------------------------------------------------------------------------

    wire table_clk;

    clock_gate u_cg_table (
        .clk         (clk),
        .enable      (access_decode),
        .test_enable (scan_en),
        .gated_clk   (table_clk)
    );

    reg        pulse_en_q;
    reg        phase_en_q;
    reg        nco_en_q;
    reg        excess_en_q;
    reg        window_en_q;
    reg        we_q;
    reg [7:0]  row_q;
    reg [31:0] wdata_q;
    reg        high_half_q;
    reg [2:0]  read_select_q;

    // The enables are clocked every cycle, so that they are never left unknown
    // behind a closed gate.
    always @(posedge clk) begin
        if (core_rst) begin
            pulse_en_q  <= 1'b0;
            phase_en_q  <= 1'b0;
            nco_en_q    <= 1'b0;
            excess_en_q <= 1'b0;
            window_en_q <= 1'b0;
        end else begin
            pulse_en_q  <= select_pulse;
            phase_en_q  <= select_phase;
            nco_en_q    <= select_nco;
            excess_en_q <= select_excess;
            window_en_q <= select_window;
        end
    end

    always @(posedge table_clk) begin
        we_q          <= access_write;
        row_q         <= row;
        wdata_q       <= access_wdata;
        high_half_q   <= access_addr[0];
        read_select_q <= table_index;
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    wire [31:0] half_mask = {32{pulse_en_q}};

    assign table_en      = {window_en_q, window_en_q, excess_en_q, 1'b0, nco_en_q, nco_en_q, phase_en_q, pulse_en_q};
    assign table_we      = we_q;
    assign table_addr    = row_q;
    assign table_wdata   = {wdata_q, wdata_q};
    assign table_wmask   = high_half_q ? {32'hffffffff, ~half_mask} : {~half_mask, 32'hffffffff};
    assign table_blocked = bist_busy & (pulse_en_q | phase_en_q | nco_en_q | excess_en_q | window_en_q);

    reg [31:0] read_value;

    always @(*) begin
        case (read_select_q)
            3'd0:    read_value = high_half_q ? pulse_rdata[63:32] : pulse_rdata[31:0];
            3'd1:    read_value = high_half_q ? pulse_rdata[63:32] : pulse_rdata[31:0];
            3'd2:    read_value = phase_rdata;
            3'd3:    read_value = nco_a_rdata;
            3'd4:    read_value = {16'd0, excess_rdata};
            default: read_value = {16'd0, window_apply_rdata};
        endcase
    end

    assign table_rdata = read_value;

endmodule
