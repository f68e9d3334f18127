module fft_sequencer (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,
    input  logic       blk_valid,
    input  logic       blk_buf,
    input  logic [8:0] blk_fill,
    input  logic       blk_zero_overlap,
    input  logic       blk_lost_mark,
    input  logic [3:0] blk_tag,
    input  logic       ob_free,
    input  logic       write_step,
    output logic       blk_take,
    output logic       busy,
    output logic       out_valid,
    output logic [8:0] block_fill,
    output logic       block_zero_overlap,
    output logic       block_lost_mark,
    output logic [3:0] block_tag,
    output logic       block_buffer,
    output logic       issue,
    output logic [4:0] pass,
    output logic [8:0] count,
    output logic [8:0] write_count,
    output logic [3:0] stage,
    output logic       pass_first,
    output logic       pass_forward,
    output logic       pass_kernel,
    output logic       pass_last,
    output logic       source_b,
    output logic       clock_request
);

    localparam logic [4:0] PASS_KERNEL = 5'd9;
    localparam logic [4:0] PASS_BEFORE_LAST = 5'd17;
    localparam logic [4:0] PASS_LAST = 5'd18;

    typedef enum logic [1:0] {
        IDLE,
        ISSUE,
        DRAIN,
        OUTPUT_WAIT
    } state_t;

    state_t state;
    state_t state_next;
    logic [4:0] pass_next;
    logic [8:0] count_next;
    logic [8:0] last_slot;
    logic [2:0] drain_last;
    logic       take;
    logic       drain_done;
    logic       pass_change;
    logic       count_clk;
    logic       block_clk;
    logic       pass_clk;

    // slots per pass, and the drain after the last one: the next pass issues when
    // the last write-back has reached the memory, six edges after the last slot of
    // F1 (an a word) and seven after the others; out_valid rises seven edges after
    // the last slot of I9, as the output buffer takes the last write
    always_comb begin
        if (pass_first || pass_kernel) begin
            last_slot = 9'd511;
        end else if (pass_last) begin
            last_slot = 9'd383;
        end else begin
            last_slot = 9'd255;
        end
        if (pass_first) begin
            drain_last = 3'd4;
        end else if (pass_last) begin
            drain_last = 3'd6;
        end else begin
            drain_last = 3'd5;
        end
    end

    assign take = (state == IDLE) && blk_valid;
    assign drain_done = (state == DRAIN) && (count[2:0] == drain_last);
    assign pass_change = take || (drain_done && pass != PASS_LAST);

    // state, slot count and pass
    always_comb begin
        state_next = state;
        count_next = count + 9'd1;
        pass_next = pass + 5'd1;
        case (state)
            IDLE: begin
                count_next = '0;
                pass_next = '0;
                if (blk_valid) begin
                    state_next = ISSUE;
                end
            end
            ISSUE: begin
                if (count == last_slot) begin
                    state_next = DRAIN;
                    count_next = '0;
                end
            end
            DRAIN: begin
                if (drain_done) begin
                    count_next = '0;
                    if (pass == PASS_LAST) begin
                        state_next = IDLE;
                    end else if (pass == PASS_BEFORE_LAST && !ob_free) begin
                        state_next = OUTPUT_WAIT;
                    end else begin
                        state_next = ISSUE;
                    end
                end
            end
            OUTPUT_WAIT: begin
                count_next = '0;
                if (ob_free) begin
                    state_next = ISSUE;
                end
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            blk_take <= 1'b0;
            busy <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            state <= state_next;
            blk_take <= take;
            busy <= (state_next != IDLE);
            out_valid <= drain_done && (pass == PASS_LAST);
        end
    end

    // The upper five bits of each count change only at a carry out of the lower four or when the count
    // clears, so they have a gate of their own that opens only then.
    logic [8:0] write_count_next;
    logic count_high_clk;

    assign write_count_next = drain_done ? 9'd0 : (write_step ? write_count + 9'd1 : write_count);

    clock_gate u_clock_gate_count (
        .clk(clk),
        .enable(busy),
        .test_enable(scan_en),
        .gclk(count_clk)
    );

    clock_gate u_clock_gate_count_high (
        .clk(clk),
        .enable(busy & ((count_next[8:4] != count[8:4]) | (write_count_next[8:4] != write_count[8:4]))),
        .test_enable(scan_en),
        .gclk(count_high_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            count[3:0] <= '0;
            write_count[3:0] <= '0;
        end else begin
            count[3:0] <= count_next[3:0];
            write_count[3:0] <= write_count_next[3:0];
        end
    end

    always_ff @(posedge count_high_clk or negedge rst_n) begin
        if (!rst_n) begin
            count[8:4] <= '0;
            write_count[8:4] <= '0;
        end else begin
            count[8:4] <= count_next[8:4];
            write_count[8:4] <= write_count_next[8:4];
        end
    end

    assign issue = (state == ISSUE);

    // every cycle in which a register or gate here may load
    assign clock_request = busy | (state != IDLE) | blk_valid | blk_take | out_valid;

    // pass and its decoded flags change only between passes, with the pipeline empty
    clock_gate u_clock_gate_pass (
        .clk(clk),
        .enable(pass_change),
        .test_enable(scan_en),
        .gclk(pass_clk)
    );

    always_ff @(posedge pass_clk or negedge rst_n) begin
        if (!rst_n) begin
            pass <= PASS_LAST;
            stage <= 4'd9;
            pass_first <= 1'b0;
            pass_forward <= 1'b0;
            pass_kernel <= 1'b0;
            pass_last <= 1'b1;
            source_b <= 1'b1;
        end else begin
            pass <= pass_next;
            stage <= (pass_next < PASS_KERNEL) ? 4'(pass_next + 5'd1) : 4'(pass_next - PASS_KERNEL);
            pass_first <= (pass_next == 5'd0);
            pass_forward <= (pass_next < PASS_KERNEL);
            pass_kernel <= (pass_next == PASS_KERNEL);
            pass_last <= (pass_next == PASS_LAST);
            source_b <= !pass_next[0];
        end
    end

    // block information, held from the take until the next take
    clock_gate u_clock_gate_block (
        .clk(clk),
        .enable(take),
        .test_enable(scan_en),
        .gclk(block_clk)
    );

    always_ff @(posedge block_clk or negedge rst_n) begin
        if (!rst_n) begin
            block_fill <= '0;
            block_zero_overlap <= 1'b0;
            block_lost_mark <= 1'b0;
            block_tag <= '0;
            block_buffer <= 1'b0;
        end else begin
            block_fill <= blk_fill;
            block_zero_overlap <= blk_zero_overlap;
            block_lost_mark <= blk_lost_mark;
            block_tag <= blk_tag;
            block_buffer <= blk_buf;
        end
    end

endmodule
