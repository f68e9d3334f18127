module fft_round #(
    parameter int FRACTION = 16
) (
    input  logic [FRACTION+17:0] biased,
    output logic [15:0]          result,
    output logic                 overflow
);

    logic [17:0] whole;
    logic        tie;

    // the input already holds half an LSB, so its top bits are the value rounded
    // half up; a tie (zero fraction) clears the LSB to round half to even
    assign whole = biased[FRACTION+17:FRACTION];
    assign tie = (biased[FRACTION-1:0] == '0);
    assign overflow = (whole[17:15] != 3'b000) && (whole[17:15] != 3'b111);

    always_comb begin
        if (overflow) begin
            result = whole[17] ? 16'h8000 : 16'h7fff;
        end else begin
            result = {whole[15:1], whole[0] & ~tie};
        end
    end

endmodule
