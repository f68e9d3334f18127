`timescale 1ns/1ps

module reset_tb;

    localparam real CLK_NS = 8.51;
    localparam real CFG_CLK_NS = 25.0;
    localparam real RESET_NS = 100.0;
    localparam int CYCLES = 600;

    logic clk = 1'b0;
    logic cfg_clk = 1'b0;
    logic rst_n = 1'b0;
    logic cfg_rst_n = 1'b0;
    logic released = 1'b0;
    logic read_done = 1'b0;
    logic        reg_req = 1'b0;

    logic        m_axis_tvalid;
    logic [31:0] m_axis_tdata;
    logic        m_axis_tlast;
    logic [1:0]  m_axis_tuser;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic [7:0]  scan_out;

    // functional mode, inputs idle, detector ready
    rbw_filter dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .cfg_clk       (cfg_clk),
        .cfg_rst_n     (cfg_rst_n),
        .s_axis_tvalid (1'b0),
        .s_axis_tdata  (32'h0),
        .s_axis_tuser  (1'b0),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (1'b1),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .reg_req       (reg_req),
        .reg_we        (1'b0),
        .reg_addr      (12'h001),
        .reg_wdata     (32'h0),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'h0),
        .scan_out      (scan_out)
    );

    initial begin
        #(CFG_CLK_NS / 4.0);
        forever begin
            #(CLK_NS / 2.0) clk = 1'b1;
            #(CLK_NS / 2.0) clk = 1'b0;
        end
    end

    initial begin
        forever begin
            #(CFG_CLK_NS / 2.0) cfg_clk = 1'b1;
            #(CFG_CLK_NS / 2.0) cfg_clk = 1'b0;
        end
    end

    // both resets at the minimum length, from an unknown start
    initial begin
        #(RESET_NS);
        rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        released = 1'b1;
    end

    // The interface leaves m_axis_tdata undefined until the first beat, reg_rdata until the first read
    // and scan_out outside shift. Those are only counted, except reg_rdata once a read has returned.
    int unknown [string];
    int unknown_allowed [string];

    function automatic void sample(input string name, input logic [31:0] value, input bit allowed);
        if ($isunknown(value)) begin
            if (allowed) begin
                unknown_allowed[name]++;
            end else begin
                if (!unknown.exists(name)) begin
                    $display("reset: %s is %b at %0t ps", name, value, $time);
                end
                unknown[name]++;
            end
        end
    endfunction

    function automatic void sample_outputs();
        sample("m_axis_tvalid", 32'(m_axis_tvalid), 1'b0);
        sample("m_axis_tlast", 32'(m_axis_tlast), 1'b0);
        sample("m_axis_tuser", 32'(m_axis_tuser), 1'b0);
        sample("reg_ack", 32'(reg_ack), 1'b0);
        sample("reg_rdata", reg_rdata, !read_done);
        sample("m_axis_tdata", m_axis_tdata, 1'b1);
        sample("scan_out", 32'(scan_out), 1'b1);
    endfunction

    // outputs settle between edges, so they are sampled at the falling edges of both clocks
    always @(negedge clk) begin
        if (released) sample_outputs();
    end

    always @(negedge cfg_clk) begin
        if (released) sample_outputs();
    end

    // idle, then one read of STATUS
    initial begin
        wait (released);
        repeat (CYCLES) @(posedge clk);
        @(negedge cfg_clk);
        reg_req = 1'b1;
        repeat (100) begin
            @(negedge cfg_clk);
            if (reg_ack === 1'b1) break;
        end
        if (reg_ack !== 1'b1) begin
            $fatal(1, "reset: no acknowledge for a read after reset");
        end
        read_done = 1'b1;
        sample("reg_rdata", reg_rdata, 1'b0);
        reg_req = 1'b0;
        wait (reg_ack === 1'b0);
        repeat (CYCLES / 10) @(posedge clk);

        foreach (unknown_allowed[name]) begin
            $display("reset: %s unknown in %0d samples, as the interface allows", name, unknown_allowed[name]);
        end
        foreach (unknown[name]) begin
            $display("reset: %s unknown in %0d samples", name, unknown[name]);
        end
        if (unknown.size() > 0) begin
            $fatal(1, "reset: %0d outputs unknown after reset", unknown.size());
        end
        $display("reset: control outputs known for %0d clk cycles after both resets, read data after a read", CYCLES);
        $finish;
    end

    initial begin
        #(RESET_NS + 2 * CYCLES * CLK_NS + 200 * CFG_CLK_NS);
        $fatal(1, "reset: watchdog");
    end

endmodule
