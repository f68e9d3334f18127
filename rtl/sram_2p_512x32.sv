module sram_2p_512x32 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        write_enable,
    input  logic [8:0]  write_addr,
    input  logic [31:0] write_data,
    input  logic        read_enable,
    input  logic [8:0]  read_addr,
    output logic [31:0] read_data
);

    logic write_clk;
    logic read_clk;
    logic [31:0] unused_write_port_data;

    clock_gate u_clock_gate_write (
        .clk(clk),
        .enable(write_enable),
        .test_enable(scan_en),
        .gclk(write_clk)
    );

    clock_gate u_clock_gate_read (
        .clk(clk),
        .enable(read_enable),
        .test_enable(scan_en),
        .gclk(read_clk)
    );

    // port a writes, port b reads; bist port unused, delay select at 1
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK(write_clk),
        .A_MEN(write_enable),
        .A_WEN(write_enable),
        .A_REN(1'b0),
        .A_ADDR(write_addr),
        .A_DIN(write_data),
        .A_DLY(1'b1),
        .A_DOUT(unused_write_port_data),
        .A_BM({32{1'b1}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR('0),
        .A_BIST_DIN('0),
        .A_BIST_BM('0),
        .B_CLK(read_clk),
        .B_MEN(read_enable),
        .B_WEN(1'b0),
        .B_REN(read_enable),
        .B_ADDR(read_addr),
        .B_DIN('0),
        .B_DLY(1'b1),
        .B_DOUT(read_data),
        .B_BM('0),
        .B_BIST_CLK(1'b0),
        .B_BIST_EN(1'b0),
        .B_BIST_MEN(1'b0),
        .B_BIST_WEN(1'b0),
        .B_BIST_REN(1'b0),
        .B_BIST_ADDR('0),
        .B_BIST_DIN('0),
        .B_BIST_BM('0)
    );

endmodule
