module sram_sp_512x32 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        enable,
    input  logic        write,
    input  logic [8:0]  addr,
    input  logic [31:0] wdata,
    output logic [31:0] rdata
);

    logic macro_clk;

    clock_gate u_clock_gate (
        .clk(clk),
        .enable(enable),
        .test_enable(scan_en),
        .gclk(macro_clk)
    );

    // bist port unused, delay select at 1 as the datasheet asks
    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
        .A_CLK(macro_clk),
        .A_MEN(enable),
        .A_WEN(write),
        .A_REN(enable),
        .A_ADDR(addr),
        .A_DIN(wdata),
        .A_DLY(1'b1),
        .A_DOUT(rdata),
        .A_BM({32{1'b1}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR('0),
        .A_BIST_DIN('0),
        .A_BIST_BM('0)
    );

endmodule
