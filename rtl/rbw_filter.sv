module rbw_filter #(
    parameter int COEF_WIDTH = 18
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cfg_clk,
    input  logic        cfg_rst_n,
    input  logic        s_axis_tvalid,
    input  logic [31:0] s_axis_tdata,
    input  logic        s_axis_tuser,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    output logic [31:0] m_axis_tdata,
    output logic        m_axis_tlast,
    output logic [1:0]  m_axis_tuser,
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [11:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    input  logic        scan_en,
    input  logic        test_mode,
    // scan chains are stitched in the layout, which connects scan_in
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out
);

    assign scan_out = 8'd0;

    // resets
    logic rst_n_sync;
    logic cfg_rst_n_sync;

    reset_sync u_rst_sync_clk (
        .clk(clk),
        .rst_in_n(rst_n),
        .test_mode(test_mode),
        .rst_out_n(rst_n_sync)
    );

    reset_sync u_rst_sync_cfg (
        .clk(cfg_clk),
        .rst_in_n(cfg_rst_n),
        .test_mode(test_mode),
        .rst_out_n(cfg_rst_n_sync)
    );

    // input stream and dechirp
    logic enable;
    logic flush_request;
    logic beat_valid;
    logic [31:0] beat_data;
    logic beat_start;
    logic beat_flush;
    logic [31:0] phase_pending;
    logic [31:0] frequency_pending;
    logic [31:0] rate_pending;
    logic start_taken;
    logic sample_valid;
    logic [31:0] sample_data;
    logic sample_start;
    logic sample_flush;
    logic sample_clipped;
    logic pipeline_empty;

    stream_in u_stream_in (
        .clk(clk),
        .rst_n(rst_n_sync),
        .scan_en(scan_en),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tuser(s_axis_tuser),
        .enable(enable),
        .flush_request(flush_request),
        .beat_valid(beat_valid),
        .beat_data(beat_data),
        .beat_start(beat_start),
        .beat_flush(beat_flush)
    );

    dechirp #(
        .COEF_WIDTH(COEF_WIDTH)
    ) u_dechirp (
        .clk(clk),
        .rst_n(rst_n_sync),
        .scan_en(scan_en),
        .beat_valid(beat_valid),
        .beat_data(beat_data),
        .beat_start(beat_start),
        .beat_flush(beat_flush),
        .phase_pending(phase_pending),
        .frequency_pending(frequency_pending),
        .rate_pending(rate_pending),
        .start_taken(start_taken),
        .sample_valid(sample_valid),
        .sample_data(sample_data),
        .sample_start(sample_start),
        .sample_flush(sample_flush),
        .sample_clipped(sample_clipped),
        .empty(pipeline_empty)
    );

    // block writer and sample buffers
    logic [15:0] idle_timeout;
    logic engine_busy;
    logic blk_valid;
    logic blk_buf;
    logic [8:0] blk_fill;
    logic blk_zero_overlap;
    logic blk_lost_mark;
    logic [3:0] blk_tag;
    logic blk_take;
    logic pp_rd_en;
    logic pp_rd_buf;
    logic [8:0] pp_rd_addr;
    logic [31:0] pp_rd_data;
    logic pp_release;
    logic pp0_enable;
    logic pp0_write;
    logic [8:0] pp0_addr;
    logic [31:0] pp0_wdata;
    logic [31:0] pp0_rdata;
    logic pp1_enable;
    logic pp1_write;
    logic [8:0] pp1_addr;
    logic [31:0] pp1_wdata;
    logic [31:0] pp1_rdata;
    logic queue_valid;
    logic [3:0] queue_tag;
    logic [8:0] queue_position;
    logic queue_pop;
    logic overrun_event;
    logic queue_full_event;
    logic sample_saturated_event;
    logic writer_idle;

    block_writer u_block_writer (
        .clk(clk),
        .rst_n(rst_n_sync),
        .scan_en(scan_en),
        .sample_valid(sample_valid),
        .sample_data(sample_data),
        .sample_start(sample_start),
        .sample_flush(sample_flush),
        .sample_clipped(sample_clipped),
        .idle_timeout(idle_timeout),
        .engine_busy(engine_busy),
        .blk_valid(blk_valid),
        .blk_buf(blk_buf),
        .blk_fill(blk_fill),
        .blk_zero_overlap(blk_zero_overlap),
        .blk_lost_mark(blk_lost_mark),
        .blk_tag(blk_tag),
        .blk_take(blk_take),
        .pp_rd_en(pp_rd_en),
        .pp_rd_buf(pp_rd_buf),
        .pp_rd_addr(pp_rd_addr),
        .pp_rd_data(pp_rd_data),
        .pp_release(pp_release),
        .pp0_enable(pp0_enable),
        .pp0_write(pp0_write),
        .pp0_addr(pp0_addr),
        .pp0_wdata(pp0_wdata),
        .pp0_rdata(pp0_rdata),
        .pp1_enable(pp1_enable),
        .pp1_write(pp1_write),
        .pp1_addr(pp1_addr),
        .pp1_wdata(pp1_wdata),
        .pp1_rdata(pp1_rdata),
        .queue_valid(queue_valid),
        .queue_tag(queue_tag),
        .queue_position(queue_position),
        .queue_pop(queue_pop),
        .overrun_event(overrun_event),
        .queue_full_event(queue_full_event),
        .sample_saturated_event(sample_saturated_event),
        .writer_idle(writer_idle)
    );

    // Each group of memories has a gate ahead of the gates in its wrappers, opened by any of their enables,
    // so that the free-running clock stops short of the macros.
    logic sample_buffer_clk;

    clock_gate u_sample_buffer_gate (
        .clk(clk),
        .enable(pp0_enable | pp1_enable),
        .test_enable(scan_en),
        .gclk(sample_buffer_clk)
    );

    sram_sp_512x32 u_pp0 (
        .clk(sample_buffer_clk),
        .scan_en(scan_en),
        .enable(pp0_enable),
        .write(pp0_write),
        .addr(pp0_addr),
        .wdata(pp0_wdata),
        .rdata(pp0_rdata)
    );

    sram_sp_512x32 u_pp1 (
        .clk(sample_buffer_clk),
        .scan_en(scan_en),
        .enable(pp1_enable),
        .write(pp1_write),
        .addr(pp1_addr),
        .wdata(pp1_wdata),
        .rdata(pp1_rdata)
    );

    // engine and its banks
    logic [3:0] wb_en;
    logic [3:0] wb_we;
    logic [3:0][7:0] wb_addr;
    logic [3:0][31:0] wb_wdata;
    logic [3:0][31:0] wb_rdata;
    logic kb_en;
    logic kb_we;
    logic [8:0] kb_addr;
    logic [31:0] kb_wdata;
    logic [31:0] kb_rdata;
    logic host_kb_req;
    logic host_kb_we;
    logic [8:0] host_kb_addr;
    logic [31:0] host_kb_wdata;
    logic host_kb_ack;
    logic [31:0] host_kb_rdata;
    logic ob_wr_en;
    logic [8:0] ob_wr_addr;
    logic [31:0] ob_wr_data;
    logic ob_free;
    logic out_valid;
    logic [8:0] out_fill;
    logic out_lost_mark;
    logic [3:0] out_tag;
    logic saturated_event;
    logic forward_saturated_event;

    fft_engine #(
        .COEF_WIDTH(COEF_WIDTH)
    ) u_fft_engine (
        .clk(clk),
        .rst_n(rst_n_sync),
        .scan_en(scan_en),
        .blk_valid(blk_valid),
        .blk_buf(blk_buf),
        .blk_fill(blk_fill),
        .blk_zero_overlap(blk_zero_overlap),
        .blk_lost_mark(blk_lost_mark),
        .blk_tag(blk_tag),
        .blk_take(blk_take),
        .pp_rd_en(pp_rd_en),
        .pp_rd_buf(pp_rd_buf),
        .pp_rd_addr(pp_rd_addr),
        .pp_rd_data(pp_rd_data),
        .pp_release(pp_release),
        .wb0_en(wb_en[0]),
        .wb0_we(wb_we[0]),
        .wb0_addr(wb_addr[0]),
        .wb0_wdata(wb_wdata[0]),
        .wb0_rdata(wb_rdata[0]),
        .wb1_en(wb_en[1]),
        .wb1_we(wb_we[1]),
        .wb1_addr(wb_addr[1]),
        .wb1_wdata(wb_wdata[1]),
        .wb1_rdata(wb_rdata[1]),
        .wb2_en(wb_en[2]),
        .wb2_we(wb_we[2]),
        .wb2_addr(wb_addr[2]),
        .wb2_wdata(wb_wdata[2]),
        .wb2_rdata(wb_rdata[2]),
        .wb3_en(wb_en[3]),
        .wb3_we(wb_we[3]),
        .wb3_addr(wb_addr[3]),
        .wb3_wdata(wb_wdata[3]),
        .wb3_rdata(wb_rdata[3]),
        .kb_en(kb_en),
        .kb_we(kb_we),
        .kb_addr(kb_addr),
        .kb_wdata(kb_wdata),
        .kb_rdata(kb_rdata),
        .host_kb_req(host_kb_req),
        .host_kb_we(host_kb_we),
        .host_kb_addr(host_kb_addr),
        .host_kb_wdata(host_kb_wdata),
        .host_kb_ack(host_kb_ack),
        .host_kb_rdata(host_kb_rdata),
        .ob_wr_en(ob_wr_en),
        .ob_wr_addr(ob_wr_addr),
        .ob_wr_data(ob_wr_data),
        .ob_free(ob_free),
        .out_valid(out_valid),
        .out_fill(out_fill),
        .out_lost_mark(out_lost_mark),
        .out_tag(out_tag),
        .busy(engine_busy),
        .saturated_event(saturated_event),
        .forward_saturated_event(forward_saturated_event)
    );

    logic bank_clk;

    clock_gate u_bank_gate (
        .clk(clk),
        .enable((wb_en != 4'b0000) | kb_en),
        .test_enable(scan_en),
        .gclk(bank_clk)
    );

    sram_sp_256x32 u_wb0 (
        .clk(bank_clk),
        .scan_en(scan_en),
        .enable(wb_en[0]),
        .write(wb_we[0]),
        .addr(wb_addr[0]),
        .wdata(wb_wdata[0]),
        .rdata(wb_rdata[0])
    );

    sram_sp_256x32 u_wb1 (
        .clk(bank_clk),
        .scan_en(scan_en),
        .enable(wb_en[1]),
        .write(wb_we[1]),
        .addr(wb_addr[1]),
        .wdata(wb_wdata[1]),
        .rdata(wb_rdata[1])
    );

    sram_sp_256x32 u_wb2 (
        .clk(bank_clk),
        .scan_en(scan_en),
        .enable(wb_en[2]),
        .write(wb_we[2]),
        .addr(wb_addr[2]),
        .wdata(wb_wdata[2]),
        .rdata(wb_rdata[2])
    );

    sram_sp_256x32 u_wb3 (
        .clk(bank_clk),
        .scan_en(scan_en),
        .enable(wb_en[3]),
        .write(wb_we[3]),
        .addr(wb_addr[3]),
        .wdata(wb_wdata[3]),
        .rdata(wb_rdata[3])
    );

    sram_sp_512x32 u_kb (
        .clk(bank_clk),
        .scan_en(scan_en),
        .enable(kb_en),
        .write(kb_we),
        .addr(kb_addr),
        .wdata(kb_wdata),
        .rdata(kb_rdata)
    );

    // output buffer and stream
    logic ob_rd_en;
    logic [8:0] ob_rd_addr;
    logic [31:0] ob_rd_data;

    logic output_buffer_clk;

    clock_gate u_output_buffer_gate (
        .clk(clk),
        .enable(ob_wr_en | ob_rd_en),
        .test_enable(scan_en),
        .gclk(output_buffer_clk)
    );

    sram_2p_512x32 u_ob (
        .clk(output_buffer_clk),
        .scan_en(scan_en),
        .write_enable(ob_wr_en),
        .write_addr(ob_wr_addr),
        .write_data(ob_wr_data),
        .read_enable(ob_rd_en),
        .read_addr(ob_rd_addr),
        .read_data(ob_rd_data)
    );

    stream_out u_stream_out (
        .clk(clk),
        .rst_n(rst_n_sync),
        .scan_en(scan_en),
        .out_valid(out_valid),
        .out_fill(out_fill),
        .out_lost_mark(out_lost_mark),
        .out_tag(out_tag),
        .ob_free(ob_free),
        .ob_rd_en(ob_rd_en),
        .ob_rd_addr(ob_rd_addr),
        .ob_rd_data(ob_rd_data),
        .queue_valid(queue_valid),
        .queue_tag(queue_tag),
        .queue_position(queue_position),
        .queue_pop(queue_pop),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tdata(m_axis_tdata),
        .m_axis_tlast(m_axis_tlast),
        .m_axis_tuser(m_axis_tuser),
        .m_axis_tready(m_axis_tready)
    );

    // register port
    logic bus_request;
    logic bus_write;
    logic [11:0] bus_address;
    logic [31:0] bus_write_data;
    logic bus_acknowledge;
    logic [31:0] bus_read_data;
    logic main_ready;

    reg_bridge u_reg_bridge (
        .cfg_clk(cfg_clk),
        .cfg_rst_n(cfg_rst_n_sync),
        .scan_en(scan_en),
        .reg_req(reg_req),
        .reg_we(reg_we),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .bus_request(bus_request),
        .bus_write(bus_write),
        .bus_address(bus_address),
        .bus_write_data(bus_write_data),
        .bus_acknowledge(bus_acknowledge),
        .bus_read_data(bus_read_data),
        .main_ready(main_ready)
    );

    reg_file u_reg_file (
        .clk(clk),
        .rst_n(rst_n_sync),
        .scan_en(scan_en),
        .bus_request(bus_request),
        .bus_write(bus_write),
        .bus_address(bus_address),
        .bus_write_data(bus_write_data),
        .bus_acknowledge(bus_acknowledge),
        .bus_read_data(bus_read_data),
        .main_ready(main_ready),
        .enable(enable),
        .flush_request(flush_request),
        .idle_timeout(idle_timeout),
        .phase_pending(phase_pending),
        .frequency_pending(frequency_pending),
        .rate_pending(rate_pending),
        .start_taken(start_taken),
        .overrun_event(overrun_event),
        .queue_full_event(queue_full_event),
        .saturated_event(saturated_event),
        .forward_saturated_event(forward_saturated_event),
        .sample_saturated_event(sample_saturated_event),
        .pipeline_empty(pipeline_empty),
        .writer_idle(writer_idle),
        .engine_busy(engine_busy),
        .host_kb_req(host_kb_req),
        .host_kb_we(host_kb_we),
        .host_kb_addr(host_kb_addr),
        .host_kb_wdata(host_kb_wdata),
        .host_kb_ack(host_kb_ack),
        .host_kb_rdata(host_kb_rdata)
    );

    // kernel words change only while no block is open, waits or is in the engine
    assert property (@(posedge clk) disable iff (!rst_n_sync)
        (kb_en && kb_we) |-> (!enable && writer_idle && !blk_valid && !engine_busy));

endmodule
