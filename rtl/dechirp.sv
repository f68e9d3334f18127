module dechirp #(
    parameter int COEF_WIDTH = 16
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        beat_valid,
    input  logic [31:0] beat_data,
    input  logic        beat_start,
    input  logic        beat_flush,
    input  logic [31:0] phase_pending,
    input  logic [31:0] frequency_pending,
    input  logic [31:0] rate_pending,
    output logic        start_taken,
    output logic        sample_valid,
    output logic [31:0] sample_data,
    output logic        sample_start,
    output logic        sample_flush,
    output logic        sample_clipped,
    output logic        empty
);

    localparam int MAGNITUDE = COEF_WIDTH - 1;
    localparam int HIGH_WIDTH = COEF_WIDTH - 8;
    localparam int LOW_PRODUCT = 25;
    localparam int HIGH_PRODUCT = COEF_WIDTH + 8;
    localparam int SUM_WIDTH = COEF_WIDTH + 16;
    localparam int QUOTIENT = SUM_WIDTH - MAGNITUDE;

    logic unit_clk;
    logic accumulate_clk;
    logic rate_clk;
    logic phase_clk;
    logic table_clk;
    logic operand_clk;
    logic partial_clk;
    logic sum_clk;
    logic sample_clk;

    logic phase_valid;
    logic phase_flush;
    logic table_valid;
    logic table_flush;
    logic operand_valid;
    logic operand_flush;
    logic partial_valid;
    logic partial_flush;
    logic sum_valid;
    logic sum_flush;

    // unit clock, open while a beat or marker is in the pipeline and in reset
    clock_gate u_unit_gate (
        .clk(clk),
        .enable(!rst_n | !empty),
        .test_enable(scan_en),
        .gclk(unit_clk)
    );

    // control bits of every stage
    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_valid <= 1'b0;
            phase_flush <= 1'b0;
            table_valid <= 1'b0;
            table_flush <= 1'b0;
            operand_valid <= 1'b0;
            operand_flush <= 1'b0;
            partial_valid <= 1'b0;
            partial_flush <= 1'b0;
            sum_valid <= 1'b0;
            sum_flush <= 1'b0;
            sample_valid <= 1'b0;
            sample_flush <= 1'b0;
        end else begin
            phase_valid <= beat_valid;
            phase_flush <= beat_flush;
            table_valid <= phase_valid;
            table_flush <= phase_flush;
            operand_valid <= table_valid;
            operand_flush <= table_flush;
            partial_valid <= operand_valid;
            partial_flush <= operand_flush;
            sum_valid <= partial_valid;
            sum_flush <= partial_flush;
            sample_valid <= sum_valid;
            sample_flush <= sum_flush;
        end
    end

    assign empty = !(beat_valid | beat_flush | phase_valid | phase_flush | table_valid | table_flush
                     | operand_valid | operand_flush | partial_valid | partial_flush
                     | sum_valid | sum_flush | sample_valid | sample_flush);

    // phase accumulators
    logic [31:0] phase_accumulator;
    logic [31:0] frequency_accumulator;
    logic [31:0] rate_accumulator;
    logic [31:0] phase_now;
    logic [31:0] frequency_now;
    logic [31:0] rate_now;

    assign start_taken = beat_valid & beat_start;
    assign phase_now = beat_start ? phase_pending : phase_accumulator;
    assign frequency_now = beat_start ? frequency_pending : frequency_accumulator;
    assign rate_now = beat_start ? rate_pending : rate_accumulator;

    clock_gate u_accumulate_gate (
        .clk(unit_clk),
        .enable(beat_valid),
        .test_enable(scan_en),
        .gclk(accumulate_clk)
    );

    always_ff @(posedge accumulate_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_accumulator <= '0;
            frequency_accumulator <= '0;
        end else begin
            phase_accumulator <= phase_now + frequency_now;
            frequency_accumulator <= frequency_now + rate_now;
        end
    end

    clock_gate u_rate_gate (
        .clk(unit_clk),
        .enable(start_taken),
        .test_enable(scan_en),
        .gclk(rate_clk)
    );

    always_ff @(posedge rate_clk or negedge rst_n) begin
        if (!rst_n) begin
            rate_accumulator <= '0;
        end else begin
            rate_accumulator <= rate_pending;
        end
    end

    // phase of the sample
    logic [10:0] phase_index;
    logic [31:0] phase_data;
    logic phase_start;

    clock_gate u_phase_gate (
        .clk(unit_clk),
        .enable(beat_valid),
        .test_enable(scan_en),
        .gclk(phase_clk)
    );

    always_ff @(posedge phase_clk) begin
        phase_index <= phase_now[31:21];
        phase_data <= beat_data;
        phase_start <= beat_start;
    end

    // eighth-wave lookup
    logic [7:0] lookup_index;
    logic [MAGNITUDE-1:0] lookup_sine;
    // The cosine of the first octant is above half scale, so its top bit is always set and is not stored.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [MAGNITUDE-1:0] lookup_cosine;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [2:0] table_octant;
    logic [MAGNITUDE-1:0] table_sine;
    logic [MAGNITUDE-2:0] table_cosine_low;
    logic [MAGNITUDE-1:0] table_cosine;
    logic [31:0] table_data;
    logic table_start;

    // odd octants run the table backwards
    assign lookup_index = phase_index[7:0] ^ {8{phase_index[8]}};

    sine_table #(
        .WIDTH(COEF_WIDTH)
    ) u_sine_table (
        .index(lookup_index),
        .sine(lookup_sine),
        .cosine(lookup_cosine)
    );

    clock_gate u_table_gate (
        .clk(unit_clk),
        .enable(phase_valid),
        .test_enable(scan_en),
        .gclk(table_clk)
    );

    always_ff @(posedge table_clk) begin
        table_octant <= phase_index[10:8];
        table_sine <= lookup_sine;
        table_cosine_low <= lookup_cosine[MAGNITUDE-2:0];
        table_data <= phase_data;
        table_start <= phase_start;
    end

    // octant signs and multiplier operands
    logic swap;
    logic sine_negative;
    logic cosine_negative;
    logic [COEF_WIDTH-1:0] sine_magnitude;
    logic [COEF_WIDTH-1:0] cosine_magnitude;
    logic [COEF_WIDTH-1:0] sine_signed;
    logic [COEF_WIDTH-1:0] cosine_signed;
    logic signed [COEF_WIDTH-1:0] operand_sine;
    logic signed [COEF_WIDTH-1:0] operand_cosine;
    logic [31:0] operand_data;
    logic operand_start;

    assign table_cosine = {1'b1, table_cosine_low};
    assign swap = table_octant[0] ^ table_octant[1];
    assign sine_negative = table_octant[2];
    assign cosine_negative = table_octant[1] ^ table_octant[2];
    assign sine_magnitude = {1'b0, swap ? table_cosine : table_sine};
    assign cosine_magnitude = {1'b0, swap ? table_sine : table_cosine};
    assign sine_signed = sine_negative ? -sine_magnitude : sine_magnitude;
    assign cosine_signed = cosine_negative ? -cosine_magnitude : cosine_magnitude;

    // Operands load with a beat and hold between beats, so the multipliers stay quiet and each beat
    // toggles their inputs once. The products load only behind operand_valid.
    clock_gate u_operand_gate (
        .clk(unit_clk),
        .enable(table_valid),
        .test_enable(scan_en),
        .gclk(operand_clk)
    );

    always_ff @(posedge operand_clk) begin
        operand_sine <= sine_signed;
        operand_cosine <= cosine_signed;
        operand_data <= table_data;
        operand_start <= table_start;
    end

    // partial products, coefficients split at bit 8
    logic signed [15:0] operand_i;
    logic signed [15:0] operand_q;
    logic signed [8:0] cosine_low;
    logic signed [8:0] sine_low;
    logic signed [HIGH_WIDTH-1:0] cosine_high;
    logic signed [HIGH_WIDTH-1:0] sine_high;
    logic signed [LOW_PRODUCT-1:0] partial_i_cosine_low;
    logic signed [LOW_PRODUCT-1:0] partial_q_sine_low;
    logic signed [LOW_PRODUCT-1:0] partial_q_cosine_low;
    logic signed [LOW_PRODUCT-1:0] partial_i_sine_low;
    logic signed [HIGH_PRODUCT-1:0] partial_i_cosine_high;
    logic signed [HIGH_PRODUCT-1:0] partial_q_sine_high;
    logic signed [HIGH_PRODUCT-1:0] partial_q_cosine_high;
    logic signed [HIGH_PRODUCT-1:0] partial_i_sine_high;
    logic partial_start;

    assign operand_i = operand_data[15:0];
    assign operand_q = operand_data[31:16];
    assign cosine_low = {1'b0, operand_cosine[7:0]};
    assign sine_low = {1'b0, operand_sine[7:0]};
    assign cosine_high = operand_cosine[COEF_WIDTH-1:8];
    assign sine_high = operand_sine[COEF_WIDTH-1:8];

    clock_gate u_partial_gate (
        .clk(unit_clk),
        .enable(operand_valid),
        .test_enable(scan_en),
        .gclk(partial_clk)
    );

    always_ff @(posedge partial_clk) begin
        partial_i_cosine_low <= operand_i * cosine_low;
        partial_q_sine_low <= operand_q * sine_low;
        partial_q_cosine_low <= operand_q * cosine_low;
        partial_i_sine_low <= operand_i * sine_low;
        partial_i_cosine_high <= operand_i * cosine_high;
        partial_q_sine_high <= operand_q * sine_high;
        partial_q_cosine_high <= operand_q * cosine_high;
        partial_i_sine_high <= operand_i * sine_high;
        partial_start <= operand_start;
    end

    // i = xi*cos + xq*sin, q = xq*cos - xi*sin
    logic signed [SUM_WIDTH-1:0] sum_i;
    logic signed [SUM_WIDTH-1:0] sum_q;
    logic signed [SUM_WIDTH-1:0] high_i;
    logic signed [SUM_WIDTH-1:0] high_q;
    logic sum_start;

    assign high_i = SUM_WIDTH'(partial_i_cosine_high) + SUM_WIDTH'(partial_q_sine_high);
    assign high_q = SUM_WIDTH'(partial_q_cosine_high) - SUM_WIDTH'(partial_i_sine_high);

    clock_gate u_sum_gate (
        .clk(unit_clk),
        .enable(partial_valid),
        .test_enable(scan_en),
        .gclk(sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        sum_i <= (high_i <<< 8) + SUM_WIDTH'(partial_i_cosine_low) + SUM_WIDTH'(partial_q_sine_low);
        sum_q <= (high_q <<< 8) + SUM_WIDTH'(partial_q_cosine_low) - SUM_WIDTH'(partial_i_sine_low);
        sum_start <= partial_start;
    end

    // round to nearest even and saturate to Q1.15
    function automatic logic [15:0] round_saturate(input logic signed [SUM_WIDTH-1:0] value);
        logic signed [QUOTIENT-1:0] quotient;
        logic round_up;
        logic signed [QUOTIENT:0] rounded;

        quotient = value[SUM_WIDTH-1:MAGNITUDE];
        round_up = value[MAGNITUDE-1] & ((|value[MAGNITUDE-2:0]) | quotient[0]);
        rounded = (QUOTIENT + 1)'(quotient) + (QUOTIENT + 1)'(round_up);
        if (rounded > 18'sd32767) begin
            return 16'h7fff;
        end
        if (rounded < -18'sd32768) begin
            return 16'h8000;
        end
        return rounded[15:0];
    endfunction

    // the range compare of round_saturate, for the clip flag
    function automatic logic round_clips(input logic signed [SUM_WIDTH-1:0] value);
        logic signed [QUOTIENT-1:0] quotient;
        logic round_up;
        logic signed [QUOTIENT:0] rounded;

        quotient = value[SUM_WIDTH-1:MAGNITUDE];
        round_up = value[MAGNITUDE-1] & ((|value[MAGNITUDE-2:0]) | quotient[0]);
        rounded = (QUOTIENT + 1)'(quotient) + (QUOTIENT + 1)'(round_up);
        return (rounded > 18'sd32767) || (rounded < -18'sd32768);
    endfunction

    clock_gate u_sample_gate (
        .clk(unit_clk),
        .enable(sum_valid),
        .test_enable(scan_en),
        .gclk(sample_clk)
    );

    always_ff @(posedge sample_clk) begin
        sample_data <= {round_saturate(sum_q), round_saturate(sum_i)};
        sample_start <= sum_start;
    end

    always_ff @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_clipped <= 1'b0;
        end else begin
            sample_clipped <= round_clips(sum_q) | round_clips(sum_i);
        end
    end

endmodule
