module fft_engine #(
    parameter int COEF_WIDTH = 16
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        blk_valid,
    input  logic        blk_buf,
    input  logic [8:0]  blk_fill,
    input  logic        blk_zero_overlap,
    input  logic        blk_lost_mark,
    input  logic [3:0]  blk_tag,
    output logic        blk_take,

    output logic        pp_rd_en,
    output logic        pp_rd_buf,
    output logic [8:0]  pp_rd_addr,
    input  logic [31:0] pp_rd_data,
    output logic        pp_release,

    output logic        wb0_en,
    output logic        wb0_we,
    output logic [7:0]  wb0_addr,
    output logic [31:0] wb0_wdata,
    input  logic [31:0] wb0_rdata,
    output logic        wb1_en,
    output logic        wb1_we,
    output logic [7:0]  wb1_addr,
    output logic [31:0] wb1_wdata,
    input  logic [31:0] wb1_rdata,
    output logic        wb2_en,
    output logic        wb2_we,
    output logic [7:0]  wb2_addr,
    output logic [31:0] wb2_wdata,
    input  logic [31:0] wb2_rdata,
    output logic        wb3_en,
    output logic        wb3_we,
    output logic [7:0]  wb3_addr,
    output logic [31:0] wb3_wdata,
    input  logic [31:0] wb3_rdata,

    output logic        kb_en,
    output logic        kb_we,
    output logic [8:0]  kb_addr,
    output logic [31:0] kb_wdata,
    input  logic [31:0] kb_rdata,

    input  logic        host_kb_req,
    input  logic        host_kb_we,
    input  logic [8:0]  host_kb_addr,
    input  logic [31:0] host_kb_wdata,
    output logic        host_kb_ack,
    output logic [31:0] host_kb_rdata,

    output logic        ob_wr_en,
    output logic [8:0]  ob_wr_addr,
    output logic [31:0] ob_wr_data,
    input  logic        ob_free,

    output logic        out_valid,
    output logic [8:0]  out_fill,
    output logic        out_lost_mark,
    output logic [3:0]  out_tag,
    output logic        busy,

    output logic        saturated_event,
    output logic        forward_saturated_event
);

    localparam int WIDTH = (COEF_WIDTH > 16) ? COEF_WIDTH : 16;

    logic       issue;
    logic [4:0] pass;
    logic [8:0] count;
    logic [8:0] write_count;
    logic [3:0] stage;
    logic       pass_first;
    logic       pass_forward;
    logic       pass_kernel;
    logic       pass_last;
    logic       source_b;
    logic       block_zero_overlap;
    logic [8:0] block_fill;
    logic       write_5;

    logic [7:0] read_address [2];
    logic [1:0] read_used;
    logic       read_parity;
    logic       bottom_output;
    logic [7:0] twiddle_index;
    logic [7:0] write_address [2];
    logic [1:0] write_used;
    logic [8:0] kernel_address;
    logic       twiddle_0;
    logic       sequencer_request;
    logic       kernel_request;
    logic       butterfly_request;
    logic       unit_clk;

    // The unit gate opens whenever a gate or register below may load, and also in reset, so that the
    // registers directly behind it see the same edges as on the free-running clock.
    clock_gate u_unit_gate (
        .clk(clk),
        .enable(!rst_n | sequencer_request | kernel_request | butterfly_request | twiddle_0),
        .test_enable(scan_en),
        .gclk(unit_clk)
    );

    fft_sequencer u_sequencer (
        .clk(unit_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .blk_valid(blk_valid),
        .blk_buf(blk_buf),
        .blk_fill(blk_fill),
        .blk_zero_overlap(blk_zero_overlap),
        .blk_lost_mark(blk_lost_mark),
        .blk_tag(blk_tag),
        .ob_free(ob_free),
        .write_step(write_5),
        .blk_take(blk_take),
        .busy(busy),
        .out_valid(out_valid),
        .block_fill(block_fill),
        .block_zero_overlap(block_zero_overlap),
        .block_lost_mark(out_lost_mark),
        .block_tag(out_tag),
        .block_buffer(pp_rd_buf),
        .issue(issue),
        .pass(pass),
        .count(count),
        .write_count(write_count),
        .stage(stage),
        .pass_first(pass_first),
        .pass_forward(pass_forward),
        .pass_kernel(pass_kernel),
        .pass_last(pass_last),
        .source_b(source_b),
        .clock_request(sequencer_request)
    );

    assign out_fill = block_fill;

    fft_address #(
        .WRITE_SIDE(1'b0)
    ) u_read_address (
        .pass_first(pass_first),
        .pass_kernel(pass_kernel),
        .pass_last(pass_last),
        .stage(stage),
        .count(count),
        .bank_address(read_address),
        .bank_used(read_used),
        .top_parity(read_parity),
        .bottom_output(bottom_output),
        .twiddle_index(twiddle_index)
    );

    fft_address #(
        .WRITE_SIDE(1'b1)
    ) u_write_address (
        .pass_first(pass_first),
        .pass_kernel(pass_kernel),
        .pass_last(pass_last),
        .stage(stage),
        .count(write_count),
        .bank_address(write_address),
        .bank_used(write_used),
        .top_parity(),
        .bottom_output(),
        .twiddle_index()
    );

    // edge 0: slot control
    logic       control_clk;
    logic       twiddle_index_clk;
    logic       sample_address_clk;
    logic [7:0] pair_reversed;
    logic [8:0] sample_place;
    logic       sample_zero;
    logic       multiply_0;
    logic       first_0;
    logic       first_b_0;
    logic       zero_0;
    logic       last_0;
    logic       negate_0;
    logic       b_bank_0;
    logic [1:0] octant;
    logic [6:0] octant_index_0;
    logic       twiddle_swap_0;
    logic       cosine_negate_0;
    logic       multiply_1;
    logic       twiddle_1;
    logic       first_1;
    logic       first_b_1;
    logic       zero_1;
    logic       last_1;
    logic       last_2;
    logic       negate_1;
    logic       b_bank_1;
    logic       twiddle_swap_1;
    logic       cosine_negate_1;

    clock_gate u_clock_gate_control (
        .clk(unit_clk),
        .enable(busy),
        .test_enable(scan_en),
        .gclk(control_clk)
    );

    // F1 reads the b word (odd point) of each pair first: it enters the datapath in
    // place of the product at edge 4, and the a word follows at edge 5
    assign pair_reversed = {<<{count[8:1]}};
    assign sample_place = {~count[0], pair_reversed};
    assign sample_zero = (sample_place[8:7] == 2'b00) ? block_zero_overlap
                                                      : ((sample_place - 9'd128) >= block_fill);

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            multiply_0 <= 1'b0;
            twiddle_0 <= 1'b0;
            first_0 <= 1'b0;
            first_b_0 <= 1'b0;
            zero_0 <= 1'b0;
            last_0 <= 1'b0;
            negate_0 <= 1'b0;
            b_bank_0 <= 1'b0;
            multiply_1 <= 1'b0;
            twiddle_1 <= 1'b0;
            first_1 <= 1'b0;
            first_b_1 <= 1'b0;
            zero_1 <= 1'b0;
            last_1 <= 1'b0;
            last_2 <= 1'b0;
            negate_1 <= 1'b0;
            b_bank_1 <= 1'b0;
            twiddle_swap_1 <= 1'b0;
            cosine_negate_1 <= 1'b0;
            pp_release <= 1'b0;
            pp_rd_en <= 1'b0;
        end else begin
            multiply_0 <= issue & ~pass_first;
            twiddle_0 <= issue & ~pass_first & ~pass_kernel;
            first_0 <= issue & pass_first;
            first_b_0 <= issue & pass_first & ~count[0];
            zero_0 <= sample_zero;
            last_0 <= issue & pass_first & (count == 9'd511);
            negate_0 <= pass_first ? ^count[8:1] : (pass_last ? bottom_output : read_parity);
            b_bank_0 <= pass_kernel ? read_parity : ~read_parity;
            multiply_1 <= multiply_0;
            twiddle_1 <= twiddle_0;
            first_1 <= first_0;
            first_b_1 <= first_b_0;
            zero_1 <= zero_0;
            last_1 <= last_0;
            last_2 <= last_1;
            negate_1 <= negate_0;
            b_bank_1 <= b_bank_0;
            twiddle_swap_1 <= twiddle_swap_0;
            cosine_negate_1 <= cosine_negate_0;
            pp_release <= last_2;
            pp_rd_en <= issue & pass_first & ~sample_zero;
        end
    end

    clock_gate u_clock_gate_sample_address (
        .clk(unit_clk),
        .enable(issue & pass_first),
        .test_enable(scan_en),
        .gclk(sample_address_clk)
    );

    always_ff @(posedge sample_address_clk) begin
        pp_rd_addr <= sample_place;
    end

    // edge 0: twiddle index folded into the first octant
    assign octant = twiddle_index[7:6];

    clock_gate u_clock_gate_twiddle_index (
        .clk(unit_clk),
        .enable(issue & ~pass_first & ~pass_kernel),
        .test_enable(scan_en),
        .gclk(twiddle_index_clk)
    );

    always_ff @(posedge twiddle_index_clk) begin
        octant_index_0 <= octant[0] ? (7'd64 - {1'b0, twiddle_index[5:0]}) : {1'b0, twiddle_index[5:0]};
        twiddle_swap_0 <= ^octant;
        cosine_negate_0 <= octant[1];
    end

    // edge 1: twiddle value
    logic [COEF_WIDTH-2:0] cosine_1;
    logic [COEF_WIDTH-2:0] sine_1;

    twiddle_rom #(
        .COEF_WIDTH(COEF_WIDTH)
    ) u_twiddle_rom (
        .clk(unit_clk),
        .scan_en(scan_en),
        .enable(twiddle_0),
        .index(octant_index_0),
        .cosine(cosine_1),
        .sine(sine_1)
    );

    // memory ports: the source pair is read at edge 0, the destination written at edge 6
    logic [3:0]  bank_read;
    logic [3:0]  bank_write;
    logic [3:0]  bank_address_clk;
    logic [3:0]  bank_read_taken;
    logic [3:0]  bank_enable;
    logic [3:0]  bank_write_enable;
    logic [7:0]  bank_address [4];
    logic [31:0] bank_data [4];
    logic [31:0] result [2];
    logic        result_clipped [2];
    logic        result_forward;
    logic        clipped_write;
    logic        output_address_clk;

    for (genvar i = 0; i < 4; i++) begin : g_bank
        localparam bit PAIR_B = (i >= 2);
        localparam int BANK = i % 2;

        assign bank_read[i] = issue & ~pass_first & (source_b == PAIR_B) & read_used[BANK];
        assign bank_write[i] = write_5 & (source_b != PAIR_B) & write_used[BANK];

        clock_gate u_clock_gate_address (
            .clk(unit_clk),
            .enable((issue & ~pass_first & (source_b == PAIR_B)) | (write_5 & (source_b != PAIR_B))),
            .test_enable(scan_en),
            .gclk(bank_address_clk[i])
        );

        logic [7:0] address;

        always_ff @(posedge bank_address_clk[i]) begin
            address <= (source_b == PAIR_B) ? read_address[BANK] : write_address[BANK];
        end

        assign bank_address[i] = address;

        always_ff @(posedge control_clk or negedge rst_n) begin
            if (!rst_n) begin
                bank_enable[i] <= 1'b0;
                bank_write_enable[i] <= 1'b0;
                bank_read_taken[i] <= 1'b0;
            end else begin
                bank_enable[i] <= bank_read[i] | bank_write[i];
                bank_write_enable[i] <= bank_write[i];
                bank_read_taken[i] <= bank_enable[i] & ~bank_write_enable[i];
            end
        end
    end

    assign wb0_en = bank_enable[0];
    assign wb1_en = bank_enable[1];
    assign wb2_en = bank_enable[2];
    assign wb3_en = bank_enable[3];
    assign wb0_we = bank_write_enable[0];
    assign wb1_we = bank_write_enable[1];
    assign wb2_we = bank_write_enable[2];
    assign wb3_we = bank_write_enable[3];
    assign wb0_addr = bank_address[0];
    assign wb1_addr = bank_address[1];
    assign wb2_addr = bank_address[2];
    assign wb3_addr = bank_address[3];
    // Each result reaches a bank's data pins only while that bank takes it, so the long wires to the
    // banks of the other pair and to the output buffer stay still. A write enable loads at the edge at
    // which its result does.
    assign wb0_wdata = result[0] & {32{bank_write_enable[0]}};
    assign wb1_wdata = result[1] & {32{bank_write_enable[1]}};
    assign wb2_wdata = result[0] & {32{bank_write_enable[2]}};
    assign wb3_wdata = result[1] & {32{bank_write_enable[3]}};
    assign bank_data[0] = wb0_rdata;
    assign bank_data[1] = wb1_rdata;
    assign bank_data[2] = wb2_rdata;
    assign bank_data[3] = wb3_rdata;

    // I9 writes the first output of each slot into the output buffer
    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            ob_wr_en <= 1'b0;
        end else begin
            ob_wr_en <= write_5 & pass_last;
        end
    end

    clock_gate u_clock_gate_output_address (
        .clk(unit_clk),
        .enable(write_5 & pass_last),
        .test_enable(scan_en),
        .gclk(output_address_clk)
    );

    always_ff @(posedge output_address_clk) begin
        ob_wr_addr <= write_count;
    end

    assign ob_wr_data = result[0] & {32{ob_wr_en}};

    // kernel bank, shared with the host
    logic [31:0] kernel_word;

    assign kernel_address = {<<{count}};

    fft_kernel_port u_kernel_port (
        .clk(unit_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .kernel_slot(issue & pass_kernel),
        .kernel_address(kernel_address),
        .kernel_pass(pass_kernel),
        .host_kb_req(host_kb_req),
        .host_kb_we(host_kb_we),
        .host_kb_addr(host_kb_addr),
        .host_kb_wdata(host_kb_wdata),
        .host_kb_ack(host_kb_ack),
        .host_kb_rdata(host_kb_rdata),
        .kb_en(kb_en),
        .kb_we(kb_we),
        .kb_addr(kb_addr),
        .kb_wdata(kb_wdata),
        .kb_rdata(kb_rdata),
        .kernel_word(kernel_word),
        .clock_request(kernel_request)
    );

    // edges 2 to 6
    butterfly #(
        .COEF_WIDTH(COEF_WIDTH),
        .WIDTH(WIDTH)
    ) u_butterfly (
        .clk(unit_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .active(busy),
        .pass_first(pass_first),
        .pass_forward(pass_forward),
        .pass_kernel(pass_kernel),
        .source_b(source_b),
        .multiply_1(multiply_1),
        .twiddle_1(twiddle_1),
        .first_1(first_1),
        .first_b_1(first_b_1),
        .zero_1(zero_1),
        .negate_1(negate_1),
        .b_bank_1(b_bank_1),
        .twiddle_swap_1(twiddle_swap_1),
        .cosine_negate_1(cosine_negate_1),
        .cosine_1(cosine_1),
        .sine_1(sine_1),
        .bank_read_taken(bank_read_taken),
        .bank_data(bank_data),
        .kernel_word(kernel_word),
        .sample_data(pp_rd_data),
        .write_5(write_5),
        .result(result),
        .result_clipped(result_clipped),
        .result_forward(result_forward),
        .clock_request(butterfly_request)
    );

    // clips of results that a port takes at the next edge
    assign clipped_write = (result_clipped[0] & (bank_write_enable[0] | bank_write_enable[2] | ob_wr_en))
                           | (result_clipped[1] & (bank_write_enable[1] | bank_write_enable[3]));
    assign saturated_event = clipped_write & ~result_forward;
    assign forward_saturated_event = clipped_write & result_forward;

    // every write enable belongs to the results loaded at the same edge
    assert property (@(posedge clk) disable iff (!rst_n)
        ((bank_write_enable != 4'b0000) || ob_wr_en) |-> $past(write_5));

    // latency bound: the write of index w in a pass, which the memory takes at the
    // next edge, finds the slot of index w among the seven edges before it, so no
    // slot takes more than eight edges from read address to write-back (the two
    // slots of an F1 pair share one write)
    assert property (@(posedge clk) disable iff (!rst_n)
        write_5 |->
            ($past(issue, 1) && $past(pass, 1) == pass && $past(pass_first ? count >> 1 : count, 1) == write_count)
            || ($past(issue, 2) && $past(pass, 2) == pass && $past(pass_first ? count >> 1 : count, 2) == write_count)
            || ($past(issue, 3) && $past(pass, 3) == pass && $past(pass_first ? count >> 1 : count, 3) == write_count)
            || ($past(issue, 4) && $past(pass, 4) == pass && $past(pass_first ? count >> 1 : count, 4) == write_count)
            || ($past(issue, 5) && $past(pass, 5) == pass && $past(pass_first ? count >> 1 : count, 5) == write_count)
            || ($past(issue, 6) && $past(pass, 6) == pass && $past(pass_first ? count >> 1 : count, 6) == write_count)
            || ($past(issue, 7) && $past(pass, 7) == pass && $past(pass_first ? count >> 1 : count, 7) == write_count));

endmodule
