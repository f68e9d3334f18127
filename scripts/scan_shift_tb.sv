`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam real PERIOD_NS = 40.0;

    logic clk = 1'b0;
    logic cfg_clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;
    logic [CHAINS-1:0] chain_clock;

    // chains as stitched, from the layout database
    int length [CHAINS];
    string clock_name [CHAINS];
    int inverted [CHAINS];
    bit described = 1'b0;
    int chains_done = 0;
    int errors = 0;

    // shift mode, no reset, every other input idle
    rbw_filter dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .cfg_clk       (cfg_clk),
        .cfg_rst_n     (1'b1),
        .s_axis_tvalid (1'b0),
        .s_axis_tdata  (32'h0),
        .s_axis_tuser  (1'b0),
        .m_axis_tvalid (),
        .m_axis_tready (1'b0),
        .m_axis_tdata  (),
        .m_axis_tlast  (),
        .m_axis_tuser  (),
        .reg_req       (1'b0),
        .reg_we        (1'b0),
        .reg_addr      (12'h0),
        .reg_wdata     (32'h0),
        .reg_ack       (),
        .reg_rdata     (),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    initial begin
        for (int k = 0; k < CHAINS; k++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k])
                || !$value$plusargs($sformatf("clock%0d=%%s", k), clock_name[k])
                || !$value$plusargs($sformatf("inverted%0d=%%d", k), inverted[k])) begin
                $fatal(1, "scan shift: chain %0d is not described", k);
            end
            if (length[k] < 1 || !(clock_name[k] inside {"clk", "cfg_clk"})) begin
                $fatal(1, "scan shift: chain %0d has length %0d on %s", k, length[k], clock_name[k]);
            end
        end
        described = 1'b1;
    end

    // both clocks at the shift period, cfg_clk a quarter period later
    initial begin
        forever begin
            #(PERIOD_NS / 2.0) clk = 1'b1;
            #(PERIOD_NS / 2.0) clk = 1'b0;
        end
    end

    initial begin
        #(PERIOD_NS / 4.0);
        forever begin
            #(PERIOD_NS / 2.0) cfg_clk = 1'b1;
            #(PERIOD_NS / 2.0) cfg_clk = 1'b0;
        end
    end

    // Every flop starts unknown, so scan_out must stay unknown until exactly the chain's length of
    // shifts has passed, and then repeat the pattern shifted in, for twice the length.
    for (genvar k = 0; k < CHAINS; k++) begin : g_chain
        assign chain_clock[k] = (clock_name[k] == "cfg_clk") ? cfg_clk : clk;

        initial begin
            bit pattern [$];
            logic expected;
            int mismatches;
            mismatches = 0;
            wait (described);
            for (int shifts = 0; shifts <= 2 * length[k]; shifts++) begin
                if (shifts < length[k]) begin
                    expected = 1'bx;
                end else begin
                    expected = pattern[shifts - length[k]] ^ inverted[k][0];
                end
                if (scan_out[k] !== expected) begin
                    mismatches++;
                    if (mismatches <= 5) begin
                        $display("scan shift: chain %0d after %0d shifts: scan_out %b, expected %b",
                                 k, shifts, scan_out[k], expected);
                    end
                end
                pattern.push_back(1'($urandom));
                scan_in[k] = pattern[shifts];
                @(posedge chain_clock[k]);
                @(negedge chain_clock[k]);
            end
            $display("scan shift: chain %0d, %0d flops on %s, %0d shifts, %0d mismatches",
                     k, length[k], clock_name[k], 2 * length[k] + 1, mismatches);
            errors += mismatches;
            chains_done++;
        end
    end

    initial begin
        wait (chains_done == CHAINS);
        if (errors > 0) begin
            $fatal(1, "scan shift: %0d mismatches", errors);
        end
        $display("scan shift: every chain passed");
        $finish;
    end

    initial begin
        #(PERIOD_NS * 1000000);
        $fatal(1, "scan shift: watchdog");
    end

endmodule
