`timescale 1ps/1ps

module port_trace (
    input logic        clk,
    input logic        rst_n,
    input logic        cfg_clk,
    input logic        cfg_rst_n,
    input logic        s_axis_tvalid,
    input logic [31:0] s_axis_tdata,
    input logic        s_axis_tuser,
    input logic        m_axis_tvalid,
    input logic        m_axis_tready,
    input logic [31:0] m_axis_tdata,
    input logic        m_axis_tlast,
    input logic [1:0]  m_axis_tuser,
    input logic        reg_req,
    input logic        reg_we,
    input logic [11:0] reg_addr,
    input logic [31:0] reg_wdata,
    input logic        reg_ack,
    input logic [31:0] reg_rdata,
    input logic        scan_en,
    input logic        test_mode,
    input logic [7:0]  scan_in,
    input logic [7:0]  scan_out
);

    localparam int MAIN_PORTS = 13;
    localparam int CFG_PORTS = 7;

    int trace_file = 0;
    string path;
    string run;

    longint unsigned main_edges = 0;
    longint unsigned cfg_edges = 0;
    longint unsigned main_samples = 0;
    longint unsigned cfg_samples = 0;
    longint unsigned main_first_ps = 0;
    longint unsigned main_last_ps = 0;
    longint unsigned cfg_first_ps = 0;
    longint unsigned cfg_last_ps = 0;

    string main_names [MAIN_PORTS] = '{"rst_n", "s_axis_tvalid", "s_axis_tdata", "s_axis_tuser",
        "m_axis_tvalid", "m_axis_tready", "m_axis_tdata", "m_axis_tlast", "m_axis_tuser",
        "scan_en", "test_mode", "scan_in", "scan_out"};
    int main_widths [MAIN_PORTS] = '{1, 1, 32, 1, 1, 1, 32, 1, 2, 1, 1, 8, 8};
    string cfg_names [CFG_PORTS] = '{"cfg_rst_n", "reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack",
        "reg_rdata"};
    int cfg_widths [CFG_PORTS] = '{1, 1, 1, 12, 32, 1, 32};

    logic [31:0] main_last [MAIN_PORTS];
    logic [31:0] cfg_last [CFG_PORTS];

    // The words on s_axis_tdata and s_axis_tuser while s_axis_tvalid is low are the testbench's
    // noise, new in almost every cycle. They are folded into a digest (FNV-1a over 33-bit words)
    // that is written when s_axis_tvalid rises again, which keeps the trace small and still
    // covers every cycle.
    localparam logic [63:0] IDLE_DIGEST_START = 64'hcbf2_9ce4_8422_2325;
    logic [63:0] idle_digest = IDLE_DIGEST_START;
    longint unsigned idle_cycles = 0;

    initial begin
        if (!$value$plusargs("trace_file=%s", path)) begin
            $fatal(1, "port trace: no +trace_file=PATH given");
        end
        if (!$value$plusargs("test=%s", run)) begin
            run = "";
        end
        trace_file = $fopen(path, "w");
        if (trace_file == 0) begin
            $fatal(1, "port trace: cannot open %s", path);
        end
        $fwrite(trace_file, "trace %m run %s\n", run);
        $fwrite(trace_file, "ports clk");
        for (int i = 0; i < MAIN_PORTS; i++) begin
            $fwrite(trace_file, " %s:%0d", main_names[i], main_widths[i]);
        end
        $fwrite(trace_file, "\nports cfg_clk");
        for (int i = 0; i < CFG_PORTS; i++) begin
            $fwrite(trace_file, " %s:%0d", cfg_names[i], cfg_widths[i]);
        end
        $fwrite(trace_file, "\n");
    end

    // hex when known, else binary, so that the trace keeps every unknown bit
    function automatic string value_text(input logic [63:0] value, input int width);
        string text;
        if ($isunknown(value)) begin
            text = $sformatf("%b", value);
            return text.substr(64 - width, 63);
        end
        text = $sformatf("%h", value);
        return text.substr(16 - (width + 3) / 4, 15);
    endfunction

    always @(posedge clk) begin
        main_edges <= main_edges + 1;
    end

    always @(posedge cfg_clk) begin
        cfg_edges <= cfg_edges + 1;
    end

    // Each port is sampled at the falling edge of its clock, with the values of the time step
    // before that edge ($sampled). The outputs have then settled for half a period, and the
    // testbench, which drives its inputs at falling edges, has not moved them yet, so the
    // zero-delay races at either edge stay out of the trace.
    always @(negedge clk) begin
        if (main_edges > 0 && trace_file != 0) begin
            logic [31:0] now [MAIN_PORTS];
            string line;
            bit idle;
            now[0] = 32'($sampled(rst_n));
            now[1] = 32'($sampled(s_axis_tvalid));
            now[2] = $sampled(s_axis_tdata);
            now[3] = 32'($sampled(s_axis_tuser));
            now[4] = 32'($sampled(m_axis_tvalid));
            now[5] = 32'($sampled(m_axis_tready));
            now[6] = $sampled(m_axis_tdata);
            now[7] = 32'($sampled(m_axis_tlast));
            now[8] = 32'($sampled(m_axis_tuser));
            now[9] = 32'($sampled(scan_en));
            now[10] = 32'($sampled(test_mode));
            now[11] = 32'($sampled(scan_in));
            now[12] = 32'($sampled(scan_out));
            line = "";
            idle = main_samples > 0 && now[1] !== 32'd1;
            for (int i = 0; i < MAIN_PORTS; i++) begin
                if (idle && (i == 2 || i == 3)) begin
                    continue;
                end
                if (main_samples == 0 || now[i] !== main_last[i]) begin
                    line = {line, " ", main_names[i], "=", value_text(now[i], main_widths[i])};
                    main_last[i] = now[i];
                end
            end
            if (idle) begin
                idle_digest = (idle_digest ^ {31'd0, now[3][0], now[2]}) * 64'h0000_0100_0000_01b3;
                idle_cycles++;
            end else if (idle_cycles > 0) begin
                line = {line, " s_axis_idle=", value_text(idle_digest, 64)};
                idle_digest = IDLE_DIGEST_START;
                idle_cycles = 0;
            end
            if (main_samples == 0) begin
                main_first_ps = $time;
            end
            main_samples = main_edges;
            main_last_ps = $time;
            if (line != "") begin
                $fwrite(trace_file, "c %0d%s\n", main_edges, line);
            end
        end
    end

    always @(negedge cfg_clk) begin
        if (cfg_edges > 0 && trace_file != 0) begin
            logic [31:0] now [CFG_PORTS];
            string line;
            now[0] = 32'($sampled(cfg_rst_n));
            now[1] = 32'($sampled(reg_req));
            now[2] = 32'($sampled(reg_we));
            now[3] = 32'($sampled(reg_addr));
            now[4] = $sampled(reg_wdata);
            now[5] = 32'($sampled(reg_ack));
            now[6] = $sampled(reg_rdata);
            line = "";
            for (int i = 0; i < CFG_PORTS; i++) begin
                if (cfg_samples == 0 || now[i] !== cfg_last[i]) begin
                    line = {line, " ", cfg_names[i], "=", value_text(now[i], cfg_widths[i])};
                    cfg_last[i] = now[i];
                end
            end
            if (cfg_samples == 0) begin
                cfg_first_ps = $time;
            end
            cfg_samples = cfg_edges;
            cfg_last_ps = $time;
            if (line != "") begin
                $fwrite(trace_file, "g %0d%s\n", cfg_edges, line);
            end
        end
    end

    final begin
        if (trace_file != 0) begin
            $fwrite(trace_file, "end clk %0d %0d %0d cfg_clk %0d %0d %0d s_axis_idle=%s\n",
                    main_samples, main_first_ps, main_last_ps, cfg_samples, cfg_first_ps, cfg_last_ps,
                    idle_cycles > 0 ? value_text(idle_digest, 64) : "-");
            $fclose(trace_file);
        end
    end

endmodule

// bound into the block, so that the RTL and a netlist are traced alike under the unchanged testbench
bind rbw_filter port_trace u_port_trace (.*);
