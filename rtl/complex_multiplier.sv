module complex_multiplier #(
    parameter int WIDTH = 16
) (
    input  logic                    clk_partial,
    input  logic                    clk_product,
    input  logic                    clk_sum,
    input  logic [31:0]             operand,
    input  logic signed [WIDTH-1:0] coefficient_real,
    input  logic signed [WIDTH-1:0] coefficient_imag,
    input  logic [31:0]             sample,
    input  logic                    pass_first,
    input  logic                    pass_forward,
    input  logic                    negate,
    input  logic                    kernel_negate,
    output logic signed [WIDTH+17:0] sum_real,
    output logic signed [WIDTH+17:0] sum_imag
);

    localparam int PARTIAL = WIDTH + 8;
    localparam int PRODUCT = WIDTH + 17;
    localparam int SUM = WIDTH + 18;

    // products 0..3: br*wr, bi*wi, bi*wr, br*wi
    logic signed [15:0]        factor [4];
    logic signed [WIDTH-1:0]   coefficient [4];
    logic signed [PARTIAL-1:0] partial_low [4];
    logic signed [PARTIAL-1:0] partial_high [4];
    logic signed [PRODUCT-1:0] product [4];
    logic signed [PRODUCT-1:0] scaled [4];
    logic signed [PRODUCT-1:0] injection [4];
    logic [PRODUCT-1:0]        mask [4];
    logic signed [PRODUCT-1:0] addend [4];
    logic                      carry_real;
    logic                      carry_imag;

    assign factor[0] = operand[15:0];
    assign factor[1] = operand[31:16];
    assign factor[2] = operand[31:16];
    assign factor[3] = operand[15:0];
    assign coefficient[0] = coefficient_real;
    assign coefficient[1] = coefficient_imag;
    assign coefficient[2] = coefficient_real;
    assign coefficient[3] = coefficient_imag;

    // edge 3: each 16 x WIDTH product as two partial products on the factor's halves
    for (genvar i = 0; i < 4; i++) begin : g_partial
        always_ff @(posedge clk_partial) begin
            partial_low[i] <= PARTIAL'(signed'({1'b0, factor[i][7:0]}) * coefficient[i]);
            partial_high[i] <= PARTIAL'(signed'(factor[i][15:8]) * coefficient[i]);
        end
    end

    // F1 has no product: its b word enters here, scaled to the products' weight
    assign injection[0] = PRODUCT'(signed'(sample[15:0])) <<< (WIDTH - 1);
    assign injection[1] = '0;
    assign injection[2] = PRODUCT'(signed'(sample[31:16])) <<< (WIDTH - 1);
    assign injection[3] = '0;

    // F1 and the kernel pass have no twiddle to negate, so a slot whose point lies in
    // bank 1, which takes the difference, negates here: exactly for F1, and as a ones
    // complement for the kernel pass, whose a operand of -1 makes up the difference
    assign mask[0] = {PRODUCT{negate}};
    assign mask[1] = {PRODUCT{~negate}};
    assign mask[2] = {PRODUCT{negate}};
    assign mask[3] = {PRODUCT{kernel_negate}};

    // edge 4: real products, doubled where the pass rounds at WIDTH-1
    for (genvar i = 0; i < 4; i++) begin : g_product
        assign product[i] = (PRODUCT'(partial_high[i]) <<< 8) + PRODUCT'(partial_low[i]);

        always_comb begin
            if (pass_first) begin
                scaled[i] = injection[i];
            end else if (!pass_forward) begin
                scaled[i] = product[i] <<< 1;
            end else begin
                scaled[i] = product[i];
            end
        end

        always_ff @(posedge clk_product) begin
            addend[i] <= scaled[i] ^ mask[i];
        end
    end

    always_ff @(posedge clk_product) begin
        carry_real <= ~kernel_negate;
        carry_imag <= negate;
    end

    // edge 5: complex product at full precision
    always_ff @(posedge clk_sum) begin
        sum_real <= SUM'(addend[0]) + SUM'(addend[1]) + SUM'(carry_real);
        sum_imag <= SUM'(addend[2]) + SUM'(addend[3]) + SUM'(carry_imag);
    end

endmodule
