// ============================================================================
// sram_256x64.v  256 x 64 single-port SRAM with table and test ports
// ============================================================================

module sram_256x64 (
    input  wire          clk,
    input  wire          scan_en,
    input  wire          core_rst_next,

    input  wire          func_en,
    input  wire          func_we,
    input  wire [7:0]    func_addr,
    input  wire [63:0]   func_wdata,

    input  wire          table_en,
    input  wire          table_we,
    input  wire [7:0]    table_addr,
    input  wire [63:0]   table_wdata,
    input  wire [63:0]   table_wmask,

    input  wire          bist_en,
    input  wire          bist_men,
    input  wire          bist_wen,
    input  wire          bist_ren,
    input  wire [7:0]    bist_addr,
    input  wire [63:0]   bist_wdata,
    input  wire          bist_busy,

    output wire [63:0]   rdata
);

    localparam WIDTH = 64;

    // Port select, table port first
    wire             access_en  = (table_en | func_en) & ~bist_busy;
    wire             write_en   = table_en ? table_we : func_we;
    wire [7:0]       address    = table_en ? table_addr : func_addr;
    wire [WIDTH-1:0] write_data = table_en ? table_wdata : func_wdata;
    wire [WIDTH-1:0] write_mask = table_en ? table_wmask : {WIDTH{1'b1}};
    wire [WIDTH-1:0] macro_dout;

    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (access_en),
        .A_WEN       (write_en),
        .A_REN       (~write_en),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (write_mask),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_wdata),
        .A_BIST_BM   ({WIDTH{1'b1}})
    );

    // Read data register at the macro, clocked only after a read
    reg read_q;

    always @(posedge clk) begin
        read_q <= (access_en & ~write_en) | (bist_en & bist_men & bist_ren);
    end

    wire read_clk;

    clock_gate u_cg_read (
        .clk         (clk),
        .enable      (read_q),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    reg [WIDTH-1:0] rdata_q;

    always @(posedge read_clk) begin
        rdata_q <= macro_dout;
    end

    assign rdata = rdata_q;

    // Both memory enables stay low next to every change of the test enable.
    // Registers can start at random in simulation, so the rule holds from the
    // second cycle after the first full core reset. The flag drives no logic,
    // and synthesis removes it.
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (core_rst_next)
            reset_seen <= 1'b1;
    end

    wire any_men = access_en | bist_men;

    assert property (@(posedge clk) !$past(reset_seen, 2) || ((bist_en ^ $past(bist_en)) !== 1'b1) || (!any_men && !$past(any_men)));

endmodule
