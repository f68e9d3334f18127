module reg_bridge (
    input  logic        cfg_clk,
    input  logic        cfg_rst_n,
    input  logic        scan_en,
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [11:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    output logic        bus_request,
    output logic        bus_write,
    output logic [11:0] bus_address,
    output logic [31:0] bus_write_data,
    input  logic        bus_acknowledge,
    input  logic [31:0] bus_read_data,
    input  logic        main_ready
);

    localparam logic [1:0] IDLE = 2'd0;
    localparam logic [1:0] WAIT = 2'd1;
    localparam logic [1:0] FORWARD = 2'd2;
    localparam logic [1:0] DONE = 2'd3;

    logic request_port;
    logic request_previous;
    logic request_rise;
    logic acknowledge_sync;
    logic main_ready_sync;
    logic [1:0] state;
    logic unit_clk;
    logic hold_clk;
    logic read_clk;
    logic capture;
    logic forward_start;

    // A request counts only when reg_req is seen low and then high, so a request already high
    // when the reset ends waits until it falls.
    always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            request_port <= 1'b1;
        end else begin
            request_port <= reg_req;
        end
    end

    // unit clock, open from a change of the request until the transfer ends, and in reset
    clock_gate u_unit_gate (
        .clk(cfg_clk),
        .enable(!cfg_rst_n | (state != IDLE) | (request_port != request_previous)),
        .test_enable(scan_en),
        .gclk(unit_clk)
    );

    always_ff @(posedge unit_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            request_previous <= 1'b1;
        end else begin
            request_previous <= request_port;
        end
    end

    assign request_rise = request_port & !request_previous;

    sync_bit u_acknowledge_sync (
        .clk(cfg_clk),
        .rst_n(cfg_rst_n),
        .d(bus_acknowledge),
        .q(acknowledge_sync)
    );

    sync_bit u_main_ready_sync (
        .clk(cfg_clk),
        .rst_n(cfg_rst_n),
        .d(main_ready),
        .q(main_ready_sync)
    );

    // handshake
    assign forward_start = (state == WAIT) & main_ready_sync & !acknowledge_sync;
    assign capture = (state == FORWARD) & acknowledge_sync;

    // request level: set on entering FORWARD, cleared on leaving it, with a defined value in every state
    always_ff @(posedge unit_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            bus_request <= 1'b0;
        end else if (forward_start | capture) begin
            bus_request <= forward_start;
        end
    end

    always_ff @(posedge unit_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            state <= IDLE;
            reg_ack <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (request_rise) begin
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (forward_start) begin
                        state <= FORWARD;
                    end
                end
                FORWARD: begin
                    if (acknowledge_sync) begin
                        state <= DONE;
                        reg_ack <= 1'b1;
                    end
                end
                default: begin
                    if (!request_port && !acknowledge_sync) begin
                        state <= IDLE;
                        reg_ack <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Address, data and direction have no reset and change only between transfers, so a reset
    // of either side never alters what the other side is reading. The hold and read gates open only
    // while the unit gate is open too, so they take cfg_clk itself: one gate less ahead of the port
    // registers leaves room to set their clock arrival to that of the chip's tree.
    clock_gate u_hold_gate (
        .clk(cfg_clk),
        .enable((state == IDLE) & request_rise),
        .test_enable(scan_en),
        .gclk(hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        bus_write <= reg_we;
        bus_address <= reg_addr;
        bus_write_data <= reg_wdata;
    end

    clock_gate u_read_gate (
        .clk(cfg_clk),
        .enable(capture & !bus_write),
        .test_enable(scan_en),
        .gclk(read_clk)
    );

    always_ff @(posedge read_clk) begin
        reg_rdata <= bus_read_data;
    end

endmodule
