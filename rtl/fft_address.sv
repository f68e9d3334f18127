module fft_address #(
    parameter bit WRITE_SIDE = 1'b0
) (
    input  logic       pass_first,
    input  logic       pass_kernel,
    input  logic       pass_last,
    input  logic [3:0] stage,
    input  logic [8:0] count,
    output logic [7:0] bank_address [2],
    output logic [1:0] bank_used,
    output logic       top_parity,
    output logic       bottom_output,
    output logic [7:0] twiddle_index
);

    logic [7:0] butterfly;
    logic [7:0] top_address;
    logic [7:0] bottom_address;
    logic [7:0] half_span;
    logic [7:0] point_address;
    logic [7:0] low_mask;
    logic       parity;

    // the last inverse pass issues outputs 128..511 in order: top of butterfly
    // j for outputs below 256, bottom for the rest
    always_comb begin
        butterfly = count[7:0];
        if (pass_last && !WRITE_SIDE) begin
            butterfly = {~count[7], count[6:0]};
        end
    end

    // the top point holds the index's bits around an inserted zero, so its
    // bank (the parity of the point) is the parity of the index
    assign bottom_output = count[8] | count[7];
    assign parity = ^butterfly;

    // top point: butterfly index with a zero inserted at bit stage-1, so its
    // address is the index with the bits below that position shifted down
    always_comb begin
        low_mask = 8'hff >> (4'd9 - stage);
        top_address = (butterfly & ~low_mask) | ((butterfly & low_mask) >> 1);
        half_span = 8'h80 >> (4'd9 - stage);
    end

    assign bottom_address = top_address | half_span;
    assign twiddle_index = (butterfly & low_mask) << (4'd9 - stage);

    // kernel pass: one point per slot, read at bitrev(p), written at p
    always_comb begin
        if (WRITE_SIDE) begin
            point_address = count[8:1];
        end else begin
            point_address = {count[0], count[1], count[2], count[3], count[4], count[5], count[6], count[7]};
        end
    end

    always_comb begin
        if (pass_kernel) begin
            bank_address[0] = point_address;
            bank_address[1] = point_address;
            bank_used = {^count, ~^count};
            top_parity = ^count;
        end else if (pass_first && WRITE_SIDE) begin
            bank_address[0] = count[7:0];
            bank_address[1] = count[7:0];
            bank_used = 2'b11;
            top_parity = ^count[7:0];
        end else begin
            bank_address[0] = parity ? bottom_address : top_address;
            bank_address[1] = parity ? top_address : bottom_address;
            bank_used = (pass_last && WRITE_SIDE) ? 2'b00 : 2'b11;
            top_parity = parity;
        end
    end

endmodule
