module stream_in (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        s_axis_tvalid,
    input  logic [31:0] s_axis_tdata,
    input  logic        s_axis_tuser,
    input  logic        enable,
    input  logic        flush_request,
    output logic        beat_valid,
    output logic [31:0] beat_data,
    output logic        beat_start,
    output logic        beat_flush
);

    logic data_clk;

    // beats are taken only while enabled
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_start <= 1'b0;
            beat_flush <= 1'b0;
        end else begin
            beat_valid <= s_axis_tvalid & enable;
            beat_start <= s_axis_tvalid & s_axis_tuser & enable;
            beat_flush <= flush_request;
        end
    end

    // The word loads only with a beat: between beats the input carries no data, and the
    // dechirp reads the word only behind beat_valid.
    clock_gate u_data_gate (
        .clk(clk),
        .enable(s_axis_tvalid & enable),
        .test_enable(scan_en),
        .gclk(data_clk)
    );

    always_ff @(posedge data_clk) begin
        beat_data <= s_axis_tdata;
    end

endmodule
