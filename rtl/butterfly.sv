module butterfly #(
    parameter int COEF_WIDTH = 16,
    parameter int WIDTH = 16
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic                  active,
    input  logic                  pass_first,
    input  logic                  pass_forward,
    input  logic                  pass_kernel,
    input  logic                  source_b,
    input  logic                  multiply_1,
    input  logic                  twiddle_1,
    input  logic                  first_1,
    input  logic                  first_b_1,
    input  logic                  zero_1,
    input  logic                  negate_1,
    input  logic                  b_bank_1,
    input  logic                  twiddle_swap_1,
    input  logic                  cosine_negate_1,
    input  logic [COEF_WIDTH-2:0] cosine_1,
    input  logic [COEF_WIDTH-2:0] sine_1,
    input  logic [3:0]            bank_read_taken,
    input  logic [31:0]           bank_data [4],
    input  logic [31:0]           kernel_word,
    input  logic [31:0]           sample_data,
    output logic                  write_5,
    output logic [31:0]           result [2],
    output logic                  result_clipped [2],
    output logic                  result_forward,
    output logic                  clock_request
);

    localparam int SUM = WIDTH + 18;

    logic control_clk;
    logic twiddle_clk;
    logic sample_clk;
    logic partial_clk;
    logic product_clk;
    logic sum_clk;
    logic result_clk;
    logic [3:0] bank_clk;

    logic multiply_2;
    logic twiddle_2;
    logic first_2;
    logic first_b_2;
    logic zero_2;
    logic negate_2;
    logic b_bank_2;
    logic multiply_3;
    logic first_b_3;
    logic negate_3;
    logic valid_4;
    logic negate_4;
    logic valid_5;

    logic [31:0] bank_reg [4];
    logic [31:0] sample_reg;
    logic signed [WIDTH-1:0] twiddle_real;
    logic signed [WIDTH-1:0] twiddle_imag;
    logic [COEF_WIDTH-2:0] cosine_magnitude;
    logic [COEF_WIDTH-2:0] sine_magnitude;
    logic signed [COEF_WIDTH-1:0] cosine_signed;
    logic signed [COEF_WIDTH-1:0] sine_signed;

    logic [31:0] source_top;
    logic [31:0] source_bottom;
    logic [31:0] operand;
    logic [31:0] other;
    logic signed [WIDTH-1:0] coefficient_real;
    logic signed [WIDTH-1:0] coefficient_imag;
    logic [31:0] a_3;
    logic [31:0] a_4;
    logic signed [SUM-1:0] product_real;
    logic signed [SUM-1:0] product_imag;
    logic signed [17:0] a_biased [2];
    logic signed [16:0] a_extended [2];
    logic [15:0] a_component [2];
    logic fill_5;
    logic fill_4;
    logic signed [SUM-1:0] a_full [2];
    logic [SUM-1:0] sum [2];
    logic [SUM-1:0] difference [2];
    logic [15:0] rounded_sum [2];
    logic [15:0] rounded_difference [2];
    logic sum_overflow [2];
    logic difference_overflow [2];

    // slot control
    clock_gate u_clock_gate_control (
        .clk(clk),
        .enable(active),
        .test_enable(scan_en),
        .gclk(control_clk)
    );

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            multiply_2 <= 1'b0;
            twiddle_2 <= 1'b0;
            first_2 <= 1'b0;
            first_b_2 <= 1'b0;
            zero_2 <= 1'b0;
            negate_2 <= 1'b0;
            b_bank_2 <= 1'b0;
            multiply_3 <= 1'b0;
            first_b_3 <= 1'b0;
            negate_3 <= 1'b0;
            valid_4 <= 1'b0;
            negate_4 <= 1'b0;
            valid_5 <= 1'b0;
        end else begin
            multiply_2 <= multiply_1;
            twiddle_2 <= twiddle_1;
            first_2 <= first_1;
            first_b_2 <= first_b_1;
            zero_2 <= zero_1;
            negate_2 <= negate_1;
            b_bank_2 <= b_bank_1;
            multiply_3 <= multiply_2;
            first_b_3 <= first_b_2;
            negate_3 <= negate_2;
            valid_4 <= multiply_3 | first_b_3;
            negate_4 <= negate_3;
            valid_5 <= valid_4;
        end
    end

    assign write_5 = valid_5;

    // the enables of every gate below
    assign clock_request = active | (|bank_read_taken) | twiddle_1 | twiddle_2 | first_2 | multiply_2
                           | multiply_3 | first_b_3 | valid_4 | valid_5;

    // edge 2: bank read data, registered at the engine's input and nowhere else
    for (genvar i = 0; i < 4; i++) begin : g_bank
        clock_gate u_clock_gate_bank (
            .clk(clk),
            .enable(bank_read_taken[i]),
            .test_enable(scan_en),
            .gclk(bank_clk[i])
        );

        logic [31:0] data;

        always_ff @(posedge bank_clk[i]) begin
            data <= bank_data[i];
        end

        assign bank_reg[i] = data;
    end

    // edge 2: twiddle with its sign, zero while no butterfly needs it
    assign cosine_magnitude = twiddle_swap_1 ? sine_1 : cosine_1;
    assign sine_magnitude = twiddle_swap_1 ? cosine_1 : sine_1;

    always_comb begin
        cosine_signed = signed'({1'b0, cosine_magnitude});
        if (cosine_negate_1 ^ negate_1) begin
            cosine_signed = -signed'({1'b0, cosine_magnitude});
        end
        sine_signed = signed'({1'b0, sine_magnitude});
        if (pass_forward ^ negate_1) begin
            sine_signed = -signed'({1'b0, sine_magnitude});
        end
    end

    clock_gate u_clock_gate_twiddle (
        .clk(clk),
        .enable(twiddle_1 | twiddle_2),
        .test_enable(scan_en),
        .gclk(twiddle_clk)
    );

    always_ff @(posedge twiddle_clk) begin
        if (twiddle_1) begin
            twiddle_real <= WIDTH'(cosine_signed) <<< (WIDTH - COEF_WIDTH);
            twiddle_imag <= WIDTH'(sine_signed) <<< (WIDTH - COEF_WIDTH);
        end else begin
            twiddle_real <= '0;
            twiddle_imag <= '0;
        end
    end

    // edge 3: F1 sample word, unfilled places as zero
    clock_gate u_clock_gate_sample (
        .clk(clk),
        .enable(first_2),
        .test_enable(scan_en),
        .gclk(sample_clk)
    );

    always_ff @(posedge sample_clk) begin
        sample_reg <= zero_2 ? '0 : sample_data;
    end

    // edge 3: bank swap and operand selection ahead of the partial products
    assign source_top = source_b ? bank_reg[2] : bank_reg[0];
    assign source_bottom = source_b ? bank_reg[3] : bank_reg[1];
    assign operand = b_bank_2 ? source_bottom : source_top;
    assign other = b_bank_2 ? source_top : source_bottom;
    assign coefficient_real = pass_kernel ? WIDTH'(signed'(kernel_word[15:0])) <<< (WIDTH - 16) : twiddle_real;
    assign coefficient_imag = pass_kernel ? WIDTH'(signed'(kernel_word[31:16])) <<< (WIDTH - 16) : twiddle_imag;

    clock_gate u_clock_gate_partial (
        .clk(clk),
        .enable(multiply_2),
        .test_enable(scan_en),
        .gclk(partial_clk)
    );

    clock_gate u_clock_gate_product (
        .clk(clk),
        .enable(multiply_3 | first_b_3),
        .test_enable(scan_en),
        .gclk(product_clk)
    );

    clock_gate u_clock_gate_sum (
        .clk(clk),
        .enable(valid_4),
        .test_enable(scan_en),
        .gclk(sum_clk)
    );

    complex_multiplier #(
        .WIDTH(WIDTH)
    ) u_complex_multiplier (
        .clk_partial(partial_clk),
        .clk_product(product_clk),
        .clk_sum(sum_clk),
        .operand(operand),
        .coefficient_real(coefficient_real),
        .coefficient_imag(coefficient_imag),
        .sample(sample_reg),
        .pass_first(pass_first),
        .pass_forward(pass_forward),
        .negate(negate_3 & (pass_first | pass_kernel)),
        .kernel_negate(negate_3 & pass_kernel),
        .sum_real(product_real),
        .sum_imag(product_imag)
    );

    // a operand alongside the product; the kernel pass has none, and its
    // negated slots take -1 there to finish the ones complement
    always_ff @(posedge partial_clk) begin
        a_3 <= pass_kernel ? {32{negate_2}} : other;
    end

    always_ff @(posedge product_clk) begin
        a_4 <= a_3;
    end

    // edge 5: a at the weight of the product, plus half an output LSB
    assign fill_4 = pass_kernel & negate_4;
    assign a_component[0] = pass_first ? sample_reg[15:0] : a_4[15:0];
    assign a_component[1] = pass_first ? sample_reg[31:16] : a_4[31:16];

    for (genvar i = 0; i < 2; i++) begin : g_a
        assign a_extended[i] = !pass_forward ? signed'({a_component[i], fill_4}) : 17'(signed'(a_component[i]));

        always_ff @(posedge sum_clk) begin
            a_biased[i] <= 18'(a_extended[i]) + 18'sd1;
        end
    end

    always_ff @(posedge sum_clk) begin
        fill_5 <= fill_4;
    end

    // edge 6: sum and difference, rounded to nearest even and saturated
    assign a_full[0] = SUM'(signed'({a_biased[0], {(WIDTH - 1){fill_5}}}));
    assign a_full[1] = SUM'(signed'({a_biased[1], {(WIDTH - 1){fill_5}}}));
    assign sum[0] = a_full[0] + product_real;
    assign sum[1] = a_full[1] + product_imag;
    assign difference[0] = a_full[0] - product_real;
    assign difference[1] = a_full[1] - product_imag;

    for (genvar i = 0; i < 2; i++) begin : g_round
        fft_round #(
            .FRACTION(WIDTH)
        ) u_round_sum (
            .biased(sum[i]),
            .result(rounded_sum[i]),
            .overflow(sum_overflow[i])
        );

        fft_round #(
            .FRACTION(WIDTH)
        ) u_round_difference (
            .biased(difference[i]),
            .result(rounded_difference[i]),
            .overflow(difference_overflow[i])
        );
    end

    clock_gate u_clock_gate_result (
        .clk(clk),
        .enable(valid_5),
        .test_enable(scan_en),
        .gclk(result_clk)
    );

    always_ff @(posedge result_clk) begin
        result[0] <= {rounded_sum[1], rounded_sum[0]};
        result[1] <= {rounded_difference[1], rounded_difference[0]};
    end

    // Clip flags load with the results but have a reset, unlike them. They outlive their
    // results, so they count only beside a write enable registered at the same edge.
    // The pass is taken here too, because it changes at this edge after the last write.
    always_ff @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            result_clipped[0] <= 1'b0;
            result_clipped[1] <= 1'b0;
            result_forward <= 1'b0;
        end else begin
            result_clipped[0] <= sum_overflow[0] | sum_overflow[1];
            result_clipped[1] <= difference_overflow[0] | difference_overflow[1];
            result_forward <= pass_forward;
        end
    end

endmodule
