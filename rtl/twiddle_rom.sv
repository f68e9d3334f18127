module twiddle_rom #(
    parameter int COEF_WIDTH = 16
) (
    input  logic                  clk,
    input  logic                  scan_en,
    input  logic                  enable,
    input  logic [6:0]            index,
    output logic [COEF_WIDTH-2:0] cosine,
    output logic [COEF_WIDTH-2:0] sine
);

    localparam int FRACTION = 62;
    localparam int ENTRIES = 64;
    localparam int SHIFT = FRACTION - COEF_WIDTH + 1;
    localparam logic [127:0] PI_SCALED = 128'd14488038916154245685;
    localparam logic [127:0] FULL_SCALE = (128'd1 << (COEF_WIDTH - 1)) - 128'd1;

    typedef logic [ENTRIES-1:0][COEF_WIDTH-2:0] table_t;

    // cos or sin of pi*step/256 by its Taylor series in 62-bit fixed point,
    // rounded to COEF_WIDTH-1 fraction bits and clamped below one
    function automatic logic [COEF_WIDTH-2:0] octant_value(input int step, input bit odd);
        logic [127:0] angle;
        logic [127:0] square;
        logic [127:0] term;
        logic [127:0] sum;
        logic [127:0] rounded;
        angle = (PI_SCALED * 128'(step)) >> 8;
        square = (angle * angle) >> FRACTION;
        term = odd ? angle : (128'd1 << FRACTION);
        sum = term;
        for (int n = 1; n <= 14; n++) begin
            term = (term * square) >> FRACTION;
            if (odd) begin
                term = term / 128'((2 * n) * (2 * n + 1));
            end else begin
                term = term / 128'((2 * n - 1) * (2 * n));
            end
            if (n % 2 == 1) begin
                sum = sum - term;
            end else begin
                sum = sum + term;
            end
        end
        rounded = (sum + (128'd1 << (SHIFT - 1))) >> SHIFT;
        if (rounded > FULL_SCALE) begin
            rounded = FULL_SCALE;
        end
        return rounded[COEF_WIDTH-2:0];
    endfunction

    function automatic table_t octant_table(input bit odd);
        table_t values;
        for (int step = 0; step < ENTRIES; step++) begin
            values[step] = octant_value(step, odd);
        end
        return values;
    endfunction

    localparam table_t COSINE_TABLE = octant_table(1'b0);
    localparam table_t SINE_TABLE = octant_table(1'b1);
    localparam logic [COEF_WIDTH-2:0] DIAGONAL = octant_value(64, 1'b0);

    logic gated_clk;

    clock_gate u_clock_gate (
        .clk(clk),
        .enable(enable),
        .test_enable(scan_en),
        .gclk(gated_clk)
    );

    // index 64 (an eighth of a turn) lies past the table; cosine and sine agree there
    always_ff @(posedge gated_clk) begin
        cosine <= index[6] ? DIAGONAL : COSINE_TABLE[index[5:0]];
        sine <= index[6] ? DIAGONAL : SINE_TABLE[index[5:0]];
    end

endmodule
