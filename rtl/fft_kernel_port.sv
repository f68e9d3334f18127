module fft_kernel_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        kernel_slot,
    input  logic [8:0]  kernel_address,
    input  logic        kernel_pass,
    input  logic        host_kb_req,
    input  logic        host_kb_we,
    input  logic [8:0]  host_kb_addr,
    input  logic [31:0] host_kb_wdata,
    output logic        host_kb_ack,
    output logic [31:0] host_kb_rdata,
    output logic        kb_en,
    output logic        kb_we,
    output logic [8:0]  kb_addr,
    output logic [31:0] kb_wdata,
    input  logic [31:0] kb_rdata,
    output logic [31:0] kernel_word,
    output logic        clock_request
);

    typedef enum logic [1:0] {
        HOST_IDLE,
        HOST_ACCESS,
        HOST_RETURN,
        HOST_RELEASE
    } host_state_t;

    host_state_t host_state;
    logic host_issue;
    logic read_taken;
    logic address_clk;
    logic wdata_clk;
    logic word_clk;

    // the host waits while a kernel pass owns the port
    assign host_issue = (host_state == HOST_IDLE) && host_kb_req && !kernel_pass;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_state <= HOST_IDLE;
            host_kb_ack <= 1'b0;
            kb_en <= 1'b0;
            kb_we <= 1'b0;
            read_taken <= 1'b0;
        end else begin
            case (host_state)
                HOST_IDLE: begin
                    if (host_issue) begin
                        host_state <= HOST_ACCESS;
                    end
                end
                HOST_ACCESS: begin
                    host_state <= HOST_RETURN;
                end
                HOST_RETURN: begin
                    host_state <= HOST_RELEASE;
                end
                default: begin
                    if (!host_kb_req) begin
                        host_state <= HOST_IDLE;
                    end
                end
            endcase
            host_kb_ack <= (host_state == HOST_RETURN);
            kb_en <= kernel_slot | host_issue;
            kb_we <= host_issue & host_kb_we;
            read_taken <= kb_en & ~kb_we;
        end
    end

    // every cycle in which a register or gate here may load
    assign clock_request = kernel_slot | host_kb_req | (host_state != HOST_IDLE) | host_kb_ack
                           | kb_en | kb_we | read_taken;

    clock_gate u_clock_gate_address (
        .clk(clk),
        .enable(kernel_slot | host_issue),
        .test_enable(scan_en),
        .gclk(address_clk)
    );

    always_ff @(posedge address_clk) begin
        kb_addr <= kernel_slot ? kernel_address : host_kb_addr;
    end

    clock_gate u_clock_gate_wdata (
        .clk(clk),
        .enable(host_issue & host_kb_we),
        .test_enable(scan_en),
        .gclk(wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
        kb_wdata <= host_kb_wdata;
    end

    // read data, registered at the engine's input for both the kernel pass and the host
    clock_gate u_clock_gate_word (
        .clk(clk),
        .enable(read_taken),
        .test_enable(scan_en),
        .gclk(word_clk)
    );

    always_ff @(posedge word_clk) begin
        kernel_word <= kb_rdata;
    end

    assign host_kb_rdata = kernel_word;

endmodule
