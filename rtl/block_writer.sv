module block_writer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        sample_valid,
    input  logic [31:0] sample_data,
    input  logic        sample_start,
    input  logic        sample_flush,
    input  logic        sample_clipped,
    input  logic [15:0] idle_timeout,
    input  logic        engine_busy,
    output logic        blk_valid,
    output logic        blk_buf,
    output logic [8:0]  blk_fill,
    output logic        blk_zero_overlap,
    output logic        blk_lost_mark,
    output logic [3:0]  blk_tag,
    input  logic        blk_take,
    input  logic        pp_rd_en,
    input  logic        pp_rd_buf,
    input  logic [8:0]  pp_rd_addr,
    output logic [31:0] pp_rd_data,
    input  logic        pp_release,
    output logic        pp0_enable,
    output logic        pp0_write,
    output logic [8:0]  pp0_addr,
    output logic [31:0] pp0_wdata,
    input  logic [31:0] pp0_rdata,
    output logic        pp1_enable,
    output logic        pp1_write,
    output logic [8:0]  pp1_addr,
    output logic [31:0] pp1_wdata,
    input  logic [31:0] pp1_rdata,
    output logic        queue_valid,
    output logic [3:0]  queue_tag,
    output logic [8:0]  queue_position,
    input  logic        queue_pop,
    output logic        overrun_event,
    output logic        queue_full_event,
    output logic        sample_saturated_event,
    output logic        writer_idle
);

    localparam logic [1:0] FREE = 2'd0;
    localparam logic [1:0] CLOSED = 2'd1;
    localparam logic [1:0] ENGINE = 2'd2;
    localparam logic [8:0] BLOCK_NEW = 9'd384;
    localparam int QUEUE_DEPTH = 32;

    // block state
    logic [1:0][1:0] buffer_state;
    logic fill_buffer;
    logic take_buffer;
    logic [8:0] count;
    logic lost;
    logic skipped;
    logic overlap_valid;
    logic lost_mark;
    logic [3:0] tag;
    logic beat_since_flush;
    logic idle_pending;
    logic [15:0] idle_count;
    logic [12:0] last_entry;
    logic last_valid;
    logic [4:0] queue_write_pointer;
    logic [4:0] queue_read_pointer;
    logic [5:0] queue_count;

    logic [1:0][1:0] next_buffer_state;
    logic next_fill_buffer;
    logic next_take_buffer;
    logic [8:0] next_count;
    logic next_lost;
    logic next_skipped;
    logic next_overlap_valid;
    logic next_lost_mark;
    logic [3:0] next_tag;
    logic next_beat_since_flush;
    logic next_idle_pending;
    logic [15:0] next_idle_count;
    logic [12:0] next_last_entry;
    logic next_last_valid;

    logic close;
    logic close_buffer;
    logic [8:0] close_fill;
    logic close_zero_overlap;
    logic close_lost_mark;
    logic [3:0] close_tag;
    logic [1:0] write;
    logic [1:0][8:0] write_address_next;
    logic push;
    logic [12:0] push_entry;
    logic overrun;
    logic queue_full;
    logic idle_flush;
    logic flush;
    logic idle_counting;
    logic idle_expiry;
    logic [1:0] write_enable;
    logic [1:0] read_taken;
    logic unit_clk;

    assign idle_flush = idle_pending & !engine_busy & (buffer_state[0] != CLOSED) & (buffer_state[1] != CLOSED)
                        & !sample_valid & !sample_flush;
    assign flush = sample_flush | idle_flush;
    assign idle_counting = beat_since_flush & !idle_pending & (idle_timeout != 16'd0);

    // A flush marker in the same stage as a sample comes first, so the sample opens the next block.
    always_comb begin
        next_buffer_state = buffer_state;
        next_fill_buffer = fill_buffer;
        next_take_buffer = take_buffer;
        next_count = count;
        next_lost = lost;
        next_skipped = skipped;
        next_overlap_valid = overlap_valid;
        next_lost_mark = lost_mark;
        next_tag = tag;
        next_beat_since_flush = beat_since_flush;
        next_idle_pending = idle_pending;
        next_idle_count = idle_count;
        next_last_entry = last_entry;
        next_last_valid = last_valid;
        close = 1'b0;
        close_buffer = fill_buffer;
        close_fill = count;
        close_zero_overlap = !overlap_valid;
        close_lost_mark = lost_mark;
        close_tag = tag;
        write = 2'b00;
        write_address_next = '0;
        push = 1'b0;
        push_entry = 13'd0;
        overrun = 1'b0;
        queue_full = 1'b0;

        // engine hand-off
        if (blk_take) begin
            next_buffer_state[take_buffer] = ENGINE;
            next_take_buffer = !take_buffer;
        end
        if (pp_release) begin
            next_buffer_state[pp_rd_buf] = FREE;
        end

        // Every kept close forgets the last queue entry, because the tag comes round again after
        // sixteen blocks and a start there at the same position is a new sweep.

        // flush closes a partial block
        if (flush) begin
            if (next_count != 9'd0 && !next_lost) begin
                close = 1'b1;
                next_buffer_state[next_fill_buffer] = CLOSED;
                next_fill_buffer = !next_fill_buffer;
                next_tag = next_tag + 4'd1;
                next_lost_mark = 1'b0;
                next_last_valid = 1'b0;
            end
            next_count = 9'd0;
            next_lost = 1'b0;
            next_skipped = 1'b0;
            next_overlap_valid = 1'b0;
            next_beat_since_flush = 1'b0;
            next_idle_pending = 1'b0;
        end

        // sample
        if (sample_valid) begin
            if (next_count == 9'd0 && buffer_state[next_fill_buffer] != FREE) begin
                next_lost = 1'b1;
                next_lost_mark = 1'b1;
                overrun = 1'b1;
            end

            if (!next_lost) begin
                write[next_fill_buffer] = 1'b1;
                write_address_next[next_fill_buffer] = next_count + 9'd128;
                if (next_count >= 9'd256) begin
                    if (buffer_state[!next_fill_buffer] == FREE) begin
                        write[!next_fill_buffer] = 1'b1;
                        write_address_next[!next_fill_buffer] = next_count - 9'd256;
                    end else begin
                        next_skipped = 1'b1;
                        overrun = 1'b1;
                    end
                end
            end

            // sweep start, a repeat of the last entry aside
            push_entry = {next_tag, next_lost ? 9'd0 : next_count};
            if (sample_start && !(next_last_valid && push_entry == next_last_entry)) begin
                if (queue_count == 6'(QUEUE_DEPTH)) begin
                    queue_full = 1'b1;
                end else begin
                    push = 1'b1;
                    next_last_entry = push_entry;
                    next_last_valid = 1'b1;
                end
            end

            next_count = next_count + 9'd1;
            if (next_count == BLOCK_NEW) begin
                if (!next_lost) begin
                    close = 1'b1;
                    close_buffer = next_fill_buffer;
                    close_fill = BLOCK_NEW;
                    close_zero_overlap = !next_overlap_valid;
                    close_lost_mark = next_lost_mark;
                    close_tag = next_tag;
                    next_buffer_state[next_fill_buffer] = CLOSED;
                    next_fill_buffer = !next_fill_buffer;
                    next_tag = next_tag + 4'd1;
                    next_lost_mark = next_skipped;
                    next_last_valid = 1'b0;
                    next_overlap_valid = !next_skipped;
                end else begin
                    next_overlap_valid = 1'b0;
                end
                next_count = 9'd0;
                next_lost = 1'b0;
                next_skipped = 1'b0;
            end

            next_beat_since_flush = 1'b1;
            next_idle_pending = 1'b0;
        end

        // idle timeout
        if (sample_valid) begin
            next_idle_count = 16'd0;
        end else if (idle_counting) begin
            next_idle_count = idle_count + 16'd1;
            if (next_idle_count >= idle_timeout && !flush) begin
                next_idle_pending = 1'b1;
            end
        end
    end

    // The unit gate opens for every event that can change a register below, and in reset. The idle
    // counter counts in every cycle between beats, so it keeps its own gate on the free clock, and the
    // unit gate opens only for the expiry that sets idle_pending.
    assign idle_expiry = idle_counting & (next_idle_count >= idle_timeout);

    clock_gate u_unit_gate (
        .clk(clk),
        .enable(!rst_n | sample_valid | sample_flush | idle_pending | idle_expiry
                | blk_take | pp_release | pp_rd_en | (read_taken != 2'b00) | (write_enable != 2'b00)
                | overrun_event | queue_full_event | queue_pop),
        .test_enable(scan_en),
        .gclk(unit_clk)
    );

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_state <= {FREE, FREE};
            fill_buffer <= 1'b0;
            take_buffer <= 1'b0;
            count <= 9'd0;
            lost <= 1'b0;
            skipped <= 1'b0;
            overlap_valid <= 1'b0;
            lost_mark <= 1'b0;
            tag <= 4'd0;
            beat_since_flush <= 1'b0;
            idle_pending <= 1'b0;
            last_valid <= 1'b0;
            overrun_event <= 1'b0;
            queue_full_event <= 1'b0;
        end else begin
            buffer_state <= next_buffer_state;
            fill_buffer <= next_fill_buffer;
            take_buffer <= next_take_buffer;
            count <= next_count;
            lost <= next_lost;
            skipped <= next_skipped;
            overlap_valid <= next_overlap_valid;
            lost_mark <= next_lost_mark;
            tag <= next_tag;
            beat_since_flush <= next_beat_since_flush;
            idle_pending <= next_idle_pending;
            last_valid <= next_last_valid;
            overrun_event <= overrun;
            queue_full_event <= queue_full;
        end
    end

    // Idle counter. Its upper twelve bits change only at a carry out of the lower four or when a
    // sample clears the count, so they have a gate of their own that opens only then.
    logic idle_clk;
    logic idle_high_clk;

    clock_gate u_idle_gate (
        .clk(clk),
        .enable(sample_valid | idle_counting),
        .test_enable(scan_en),
        .gclk(idle_clk)
    );

    clock_gate u_idle_high_gate (
        .clk(clk),
        .enable((sample_valid | idle_counting) & (next_idle_count[15:4] != idle_count[15:4])),
        .test_enable(scan_en),
        .gclk(idle_high_clk)
    );

    always_ff @(posedge idle_clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_count[3:0] <= 4'd0;
        end else begin
            idle_count[3:0] <= next_idle_count[3:0];
        end
    end

    always_ff @(posedge idle_high_clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_count[15:4] <= 12'd0;
        end else begin
            idle_count[15:4] <= next_idle_count[15:4];
        end
    end

    assign writer_idle = (count == 9'd0) & (buffer_state[0] != CLOSED) & (buffer_state[1] != CLOSED);

    // closed block descriptors
    logic [1:0] descriptor_clk;
    logic [1:0][8:0] descriptor_fill;
    logic [1:0] descriptor_zero_overlap;
    logic [1:0] descriptor_lost_mark;
    logic [1:0][3:0] descriptor_tag;

    for (genvar i = 0; i < 2; i++) begin : g_descriptor
        clock_gate u_gate (
            .clk(unit_clk),
            .enable(close && close_buffer == i[0]),
            .test_enable(scan_en),
            .gclk(descriptor_clk[i])
        );

        logic [8:0] held_fill;
        logic held_zero_overlap;
        logic held_lost_mark;
        logic [3:0] held_tag;

        always_ff @(posedge descriptor_clk[i]) begin
            held_fill <= close_fill;
            held_zero_overlap <= close_zero_overlap;
            held_lost_mark <= close_lost_mark;
            held_tag <= close_tag;
        end

        assign descriptor_fill[i] = held_fill;
        assign descriptor_zero_overlap[i] = held_zero_overlap;
        assign descriptor_lost_mark[i] = held_lost_mark;
        assign descriptor_tag[i] = held_tag;
    end

    assign blk_valid = buffer_state[take_buffer] == CLOSED;
    assign blk_buf = take_buffer;
    assign blk_fill = descriptor_fill[take_buffer];
    assign blk_zero_overlap = descriptor_zero_overlap[take_buffer];
    assign blk_lost_mark = descriptor_lost_mark[take_buffer];
    assign blk_tag = descriptor_tag[take_buffer];

    // write requests at the sample buffers
    logic [1:0][8:0] write_address;
    logic [31:0] write_data;
    logic [1:0] address_clk;
    logic data_clk;

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= 2'b00;
        end else begin
            write_enable <= write;
        end
    end

    for (genvar i = 0; i < 2; i++) begin : g_address
        clock_gate u_gate (
            .clk(unit_clk),
            .enable(write[i]),
            .test_enable(scan_en),
            .gclk(address_clk[i])
        );

        always_ff @(posedge address_clk[i]) begin
            write_address[i] <= write_address_next[i];
        end
    end

    clock_gate u_data_gate (
        .clk(unit_clk),
        .enable(write != 2'b00),
        .test_enable(scan_en),
        .gclk(data_clk)
    );

    always_ff @(posedge data_clk) begin
        write_data <= sample_data;
    end

    // the clip flag follows the data, and counts only with the write that takes it
    logic write_clipped;

    always_ff @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_clipped <= 1'b0;
        end else begin
            write_clipped <= sample_clipped;
        end
    end

    assign sample_saturated_event = write_clipped & (write_enable != 2'b00);

    // sample buffer ports, engine reads first
    logic [1:0] engine_read;

    assign engine_read[0] = pp_rd_en & !pp_rd_buf;
    assign engine_read[1] = pp_rd_en & pp_rd_buf;

    assign pp0_enable = engine_read[0] | write_enable[0];
    assign pp0_write = write_enable[0] & !engine_read[0];
    assign pp0_addr = engine_read[0] ? pp_rd_addr : write_address[0];
    assign pp0_wdata = write_data;

    assign pp1_enable = engine_read[1] | write_enable[1];
    assign pp1_write = write_enable[1] & !engine_read[1];
    assign pp1_addr = engine_read[1] ? pp_rd_addr : write_address[1];
    assign pp1_wdata = write_data;

    // The sample buffers answer about 6.5 ns after the clock, so their read data goes straight into
    // a register at their pins and is selected only after it.
    logic read_select;
    logic [1:0] read_clk;
    logic [31:0] read_data0;
    logic [31:0] read_data1;

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_taken <= 2'b00;
            read_select <= 1'b0;
        end else begin
            read_taken <= engine_read;
            if (read_taken != 2'b00) begin
                read_select <= read_taken[1];
            end
        end
    end

    clock_gate u_read_gate0 (
        .clk(unit_clk),
        .enable(read_taken[0]),
        .test_enable(scan_en),
        .gclk(read_clk[0])
    );

    clock_gate u_read_gate1 (
        .clk(unit_clk),
        .enable(read_taken[1]),
        .test_enable(scan_en),
        .gclk(read_clk[1])
    );

    always_ff @(posedge read_clk[0]) begin
        read_data0 <= pp0_rdata;
    end

    always_ff @(posedge read_clk[1]) begin
        read_data1 <= pp1_rdata;
    end

    assign pp_rd_data = read_select ? read_data1 : read_data0;

    // sweep-start queue
    logic [QUEUE_DEPTH-1:0] entry_clk;
    logic [QUEUE_DEPTH-1:0][12:0] queue_entry;
    logic last_clk;

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
        clock_gate u_gate (
            .clk(unit_clk),
            .enable(push && queue_write_pointer == 5'(i)),
            .test_enable(scan_en),
            .gclk(entry_clk[i])
        );

        logic [12:0] entry;

        always_ff @(posedge entry_clk[i]) begin
            entry <= push_entry;
        end

        assign queue_entry[i] = entry;
    end

    clock_gate u_last_gate (
        .clk(unit_clk),
        .enable(push),
        .test_enable(scan_en),
        .gclk(last_clk)
    );

    always_ff @(posedge last_clk) begin
        last_entry <= next_last_entry;
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write_pointer <= 5'd0;
            queue_read_pointer <= 5'd0;
            queue_count <= 6'd0;
        end else begin
            if (push) begin
                queue_write_pointer <= queue_write_pointer + 5'd1;
            end
            if (queue_pop) begin
                queue_read_pointer <= queue_read_pointer + 5'd1;
            end
            queue_count <= queue_count + 6'(push) - 6'(queue_pop);
        end
    end

    assign queue_valid = queue_count != 6'd0;
    assign queue_tag = queue_entry[queue_read_pointer][12:9];
    assign queue_position = queue_entry[queue_read_pointer][8:0];

endmodule
