module stream_out (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        out_valid,
    input  logic [8:0]  out_fill,
    input  logic        out_lost_mark,
    input  logic [3:0]  out_tag,
    output logic        ob_free,
    output logic        ob_rd_en,
    output logic [8:0]  ob_rd_addr,
    input  logic [31:0] ob_rd_data,
    input  logic        queue_valid,
    input  logic [3:0]  queue_tag,
    input  logic [8:0]  queue_position,
    output logic        queue_pop,
    output logic        m_axis_tvalid,
    output logic [31:0] m_axis_tdata,
    output logic        m_axis_tlast,
    output logic [1:0]  m_axis_tuser,
    input  logic        m_axis_tready
);

    // Five beats fill the read pipeline (request, memory, pin register) and the output register,
    // so the buffer behind the output holds four.
    localparam logic [2:0] CAPACITY = 3'd5;
    localparam int BUFFER_DEPTH = 4;

    logic unit_clk;
    logic sending;
    logic memory_valid;
    logic pin_valid;
    logic [2:0] buffer_count;

    // unit clock, open from the block's hand-over until its last beat leaves, and in reset
    clock_gate u_unit_gate (
        .clk(clk),
        .enable(!rst_n | out_valid | sending | ob_rd_en | memory_valid | pin_valid | (buffer_count != 3'd0)
                | m_axis_tvalid),
        .test_enable(scan_en),
        .gclk(unit_clk)
    );

    // block being sent
    logic descriptor_clk;
    logic [8:0] block_fill;
    logic [3:0] block_tag;
    logic block_lost_mark;
    logic [8:0] index;
    logic index_clk;
    logic [2:0] occupancy;
    logic issue;
    logic last;
    logic mark;
    logic transfer;

    clock_gate u_descriptor_gate (
        .clk(unit_clk),
        .enable(out_valid),
        .test_enable(scan_en),
        .gclk(descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
        block_fill <= out_fill;
        block_tag <= out_tag;
        block_lost_mark <= out_lost_mark;
    end

    assign issue = sending & (occupancy < CAPACITY);
    assign last = index == block_fill - 9'd1;
    assign mark = queue_valid & (queue_tag == block_tag)
                  & (last ? (queue_position >= index) : (queue_position == index));
    assign queue_pop = issue & mark;
    assign transfer = m_axis_tvalid & m_axis_tready;

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            sending <= 1'b0;
            occupancy <= 3'd0;
        end else begin
            if (out_valid) begin
                sending <= 1'b1;
            end else if (issue && last) begin
                sending <= 1'b0;
            end
            occupancy <= occupancy + 3'(issue) - 3'(transfer);
        end
    end

    clock_gate u_index_gate (
        .clk(unit_clk),
        .enable(out_valid | issue),
        .test_enable(scan_en),
        .gclk(index_clk)
    );

    always_ff @(posedge index_clk or negedge rst_n) begin
        if (!rst_n) begin
            index <= 9'd0;
        end else begin
            index <= out_valid ? 9'd0 : index + 9'd1;
        end
    end

    // read request
    logic request_clk;
    logic request_last;
    logic [1:0] request_user;

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            ob_rd_en <= 1'b0;
        end else begin
            ob_rd_en <= issue;
        end
    end

    clock_gate u_request_gate (
        .clk(unit_clk),
        .enable(issue),
        .test_enable(scan_en),
        .gclk(request_clk)
    );

    always_ff @(posedge request_clk) begin
        ob_rd_addr <= index;
        request_last <= last;
        request_user <= {block_lost_mark && index == 9'd0, mark};
    end

    // The memory has taken the last read of the block once the request has been on its pins for
    // one edge, so the engine may write the next block from then on.
    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            ob_free <= 1'b1;
        end else if (out_valid) begin
            ob_free <= 1'b0;
        end else if (ob_rd_en && request_last) begin
            ob_free <= 1'b1;
        end
    end

    // read data at the memory pins
    logic memory_last;
    logic [1:0] memory_user;
    logic memory_clk;
    logic pin_clk;
    logic [34:0] pin_item;

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_valid <= 1'b0;
            pin_valid <= 1'b0;
        end else begin
            memory_valid <= ob_rd_en;
            pin_valid <= memory_valid;
        end
    end

    clock_gate u_memory_gate (
        .clk(unit_clk),
        .enable(ob_rd_en),
        .test_enable(scan_en),
        .gclk(memory_clk)
    );

    always_ff @(posedge memory_clk) begin
        memory_last <= request_last;
        memory_user <= request_user;
    end

    clock_gate u_pin_gate (
        .clk(unit_clk),
        .enable(memory_valid),
        .test_enable(scan_en),
        .gclk(pin_clk)
    );

    always_ff @(posedge pin_clk) begin
        pin_item <= {memory_user, memory_last, ob_rd_data};
    end

    // skid buffer behind the output register
    logic [BUFFER_DEPTH-1:0] buffer_clk;
    logic [BUFFER_DEPTH-1:0][34:0] buffer_item;
    logic [1:0] buffer_write_pointer;
    logic [1:0] buffer_read_pointer;
    logic buffer_empty;
    logic output_load;
    logic take_buffer;
    logic take_pin;
    logic buffer_push;
    logic [34:0] next_item;
    logic output_clk;

    assign buffer_empty = buffer_count == 3'd0;
    assign output_load = !m_axis_tvalid | m_axis_tready;
    assign take_buffer = output_load & !buffer_empty;
    assign take_pin = output_load & buffer_empty & pin_valid;
    assign buffer_push = pin_valid & !take_pin;
    assign next_item = buffer_empty ? pin_item : buffer_item[buffer_read_pointer];

    for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_buffer
        clock_gate u_gate (
            .clk(unit_clk),
            .enable(pin_valid && buffer_write_pointer == 2'(i)),
            .test_enable(scan_en),
            .gclk(buffer_clk[i])
        );

        logic [34:0] item;

        always_ff @(posedge buffer_clk[i]) begin
            item <= pin_item;
        end

        assign buffer_item[i] = item;
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_write_pointer <= 2'd0;
            buffer_read_pointer <= 2'd0;
            buffer_count <= 3'd0;
            m_axis_tvalid <= 1'b0;
        end else begin
            if (buffer_push) begin
                buffer_write_pointer <= buffer_write_pointer + 2'd1;
            end
            if (take_buffer) begin
                buffer_read_pointer <= buffer_read_pointer + 2'd1;
            end
            buffer_count <= buffer_count + 3'(buffer_push) - 3'(take_buffer);
            if (output_load) begin
                m_axis_tvalid <= !buffer_empty | pin_valid;
            end
        end
    end

    // The gate opens whenever a beat could move, and the ready input only chooses between holding and
    // loading, so no gate enable comes from a port.
    clock_gate u_output_gate (
        .clk(unit_clk),
        .enable(!buffer_empty | pin_valid),
        .test_enable(scan_en),
        .gclk(output_clk)
    );

    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tdata <= 32'd0;
            m_axis_tlast <= 1'b0;
            m_axis_tuser <= 2'd0;
        end else if (output_load) begin
            m_axis_tdata <= next_item[31:0];
            m_axis_tlast <= next_item[32];
            m_axis_tuser <= next_item[34:33];
        end
    end

endmodule
