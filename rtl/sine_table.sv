module sine_table #(
    parameter int WIDTH = 16
) (
    input  logic [7:0]       index,
    output logic [WIDTH-2:0] sine,
    output logic [WIDTH-2:0] cosine
);

    localparam int MAGNITUDE = WIDTH - 1;
    localparam int FRACTION = 62;

    // pi rounded to 62 fraction bits
    localparam logic [127:0] PI_FIXED = 128'd14488038916154245685;

    // The series runs in 62-bit fixed point, far finer than the rounding steps of the table, so every
    // entry is the correctly rounded value.
    function automatic logic [MAGNITUDE-1:0] entry(input int position, input logic want_cosine);
        logic [127:0] angle;
        logic [127:0] square;
        logic [127:0] term;
        logic [127:0] sum;
        logic [127:0] scaled;
        logic [127:0] divisor;
        logic [127:0] limit;

        angle = (PI_FIXED * 128'(2 * position + 1)) >> 11;
        square = (angle * angle) >> FRACTION;
        term = want_cosine ? (128'd1 << FRACTION) : angle;
        sum = term;

        for (int n = 1; n < 16; n++) begin
            divisor = want_cosine ? 128'((2 * n - 1) * (2 * n)) : 128'((2 * n) * (2 * n + 1));
            term = ((term * square) >> FRACTION) / divisor;
            sum = (n % 2 == 1) ? sum - term : sum + term;
        end

        scaled = (sum + (128'd1 << (FRACTION - WIDTH))) >> (FRACTION - WIDTH + 1);
        limit = (128'd1 << MAGNITUDE) - 128'd1;
        if (scaled > limit) begin
            scaled = limit;
        end
        return scaled[MAGNITUDE-1:0];
    endfunction

    function automatic logic [256*MAGNITUDE-1:0] build(input logic want_cosine);
        logic [256*MAGNITUDE-1:0] table_bits;

        for (int i = 0; i < 256; i++) begin
            table_bits[i*MAGNITUDE +: MAGNITUDE] = entry(i, want_cosine);
        end
        return table_bits;
    endfunction

    localparam logic [256*MAGNITUDE-1:0] SINE_TABLE = build(1'b0);
    localparam logic [256*MAGNITUDE-1:0] COSINE_TABLE = build(1'b1);

    assign sine = SINE_TABLE[index*MAGNITUDE +: MAGNITUDE];
    assign cosine = COSINE_TABLE[index*MAGNITUDE +: MAGNITUDE];

endmodule
