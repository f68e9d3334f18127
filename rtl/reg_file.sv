module reg_file (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        bus_request,
    input  logic        bus_write,
    input  logic [11:0] bus_address,
    input  logic [31:0] bus_write_data,
    output logic        bus_acknowledge,
    output logic [31:0] bus_read_data,
    output logic        main_ready,
    output logic        enable,
    output logic        flush_request,
    output logic [15:0] idle_timeout,
    output logic [31:0] phase_pending,
    output logic [31:0] frequency_pending,
    output logic [31:0] rate_pending,
    input  logic        start_taken,
    input  logic        overrun_event,
    input  logic        queue_full_event,
    input  logic        saturated_event,
    input  logic        forward_saturated_event,
    input  logic        sample_saturated_event,
    input  logic        pipeline_empty,
    input  logic        writer_idle,
    input  logic        engine_busy,
    output logic        host_kb_req,
    output logic        host_kb_we,
    output logic [8:0]  host_kb_addr,
    output logic [31:0] host_kb_wdata,
    input  logic        host_kb_ack,
    input  logic [31:0] host_kb_rdata
);

    localparam logic [11:0] ADDRESS_CTRL = 12'h000;
    localparam logic [11:0] ADDRESS_STATUS = 12'h001;
    localparam logic [11:0] ADDRESS_IDLE_TIMEOUT = 12'h002;
    localparam logic [11:0] ADDRESS_VERSION = 12'h003;
    localparam logic [11:0] ADDRESS_PHASE = 12'h004;
    localparam logic [11:0] ADDRESS_FREQ = 12'h005;
    localparam logic [11:0] ADDRESS_RATE = 12'h006;
    localparam logic [11:0] ADDRESS_PHASE_PENDING = 12'h008;
    localparam logic [11:0] ADDRESS_FREQ_PENDING = 12'h009;
    localparam logic [11:0] ADDRESS_RATE_PENDING = 12'h00a;

    // release of the block: major in bits 15:8, minor in bits 7:0
    localparam logic [31:0] VERSION = 32'h0000_0104;

    localparam logic [1:0] IDLE = 2'd0;
    localparam logic [1:0] KERNEL = 2'd1;
    localparam logic [1:0] ACKNOWLEDGE = 2'd2;

    logic request_sync;
    logic [1:0] state;
    logic abandoned;
    logic start;
    logic kernel_access;
    logic kernel_drop;
    logic register_access;
    logic register_write;
    logic kernel_done;
    logic write_ctrl;
    logic write_status;
    logic write_idle_timeout;
    logic write_phase;
    logic write_frequency;
    logic write_rate;
    logic arm;
    logic armed;
    logic overrun;
    logic queue_full;
    logic kernel_dropped;
    logic saturated;
    logic input_saturated;
    logic input_saturated_event;
    logic idle_status;
    logic idle_next;
    logic [31:0] read_value;
    logic unit_clk;
    logic kernel_start;
    logic kernel_abandon;

    sync_bit u_request_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(bus_request),
        .q(request_sync)
    );

    assign input_saturated_event = forward_saturated_event | sample_saturated_event;

    // unit clock, open through each transfer, for events and status changes, and in reset
    clock_gate u_unit_gate (
        .clk(clk),
        .enable(!rst_n | !main_ready | request_sync | (state != IDLE) | flush_request | start_taken
                | overrun_event | queue_full_event | saturated_event | input_saturated_event
                | (idle_status != idle_next)),
        .test_enable(scan_en),
        .gclk(unit_clk)
    );

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            main_ready <= 1'b0;
        end else begin
            main_ready <= 1'b1;
        end
    end

    // access decode
    assign start = (state == IDLE) & request_sync;
    assign kernel_access = bus_address[11:9] == 3'b001;
    assign kernel_drop = kernel_access & bus_write & !idle_status;
    assign register_access = start & (!kernel_access | kernel_drop);
    assign register_write = register_access & bus_write & !kernel_access;
    assign kernel_done = (state == KERNEL) & host_kb_ack;

    assign write_ctrl = register_write & (bus_address == ADDRESS_CTRL);
    assign write_status = register_write & (bus_address == ADDRESS_STATUS);
    assign write_idle_timeout = register_write & (bus_address == ADDRESS_IDLE_TIMEOUT);
    assign write_phase = register_write & (bus_address == ADDRESS_PHASE);
    assign write_frequency = register_write & (bus_address == ADDRESS_FREQ);
    assign write_rate = register_write & (bus_address == ADDRESS_RATE);
    assign arm = write_ctrl & bus_write_data[2];

    // A kernel access abandoned by the configuration side still runs to its end, but is not
    // acknowledged, so a later request can never take its answer.
    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            bus_acknowledge <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (register_access) begin
                        state <= ACKNOWLEDGE;
                        bus_acknowledge <= 1'b1;
                    end else if (start) begin
                        state <= KERNEL;
                    end
                end
                KERNEL: begin
                    if (host_kb_ack) begin
                        if (abandoned || !request_sync) begin
                            state <= IDLE;
                        end else begin
                            state <= ACKNOWLEDGE;
                            bus_acknowledge <= 1'b1;
                        end
                    end
                end
                default: begin
                    if (!request_sync) begin
                        state <= IDLE;
                        bus_acknowledge <= 1'b0;
                    end
                end
            endcase
        end
    end

    // kernel access flags, each with a defined value in every state
    assign kernel_start = start & !register_access;
    assign kernel_abandon = (state == KERNEL) & !request_sync;

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            abandoned <= 1'b0;
            host_kb_req <= 1'b0;
        end else begin
            if (kernel_start | kernel_abandon) begin
                abandoned <= kernel_abandon;
            end
            if (kernel_start | kernel_done) begin
                host_kb_req <= kernel_start;
            end
        end
    end

    // kernel request held for the engine
    logic kernel_clk;

    clock_gate u_kernel_gate (
        .clk(unit_clk),
        .enable(start & kernel_access & !kernel_drop),
        .test_enable(scan_en),
        .gclk(kernel_clk)
    );

    always_ff @(posedge kernel_clk) begin
        host_kb_we <= bus_write;
        host_kb_addr <= bus_address[8:0];
        host_kb_wdata <= bus_write_data;
    end

    // control
    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            enable <= 1'b0;
            flush_request <= 1'b0;
        end else begin
            if (write_ctrl) begin
                enable <= bus_write_data[0];
            end
            flush_request <= write_ctrl & (bus_write_data[1] | (enable & !bus_write_data[0]));
        end
    end

    // An arm on the edge of a sweep start wins, so ARMED stays set while the start takes the old set.
    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
        end else if (arm) begin
            armed <= 1'b1;
        end else if (start_taken) begin
            armed <= 1'b0;
        end
    end

    // sticky status, events win over clears
    assign idle_next = !enable & pipeline_empty & writer_idle & !engine_busy;

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun <= 1'b0;
            queue_full <= 1'b0;
            kernel_dropped <= 1'b0;
            saturated <= 1'b0;
            input_saturated <= 1'b0;
            idle_status <= 1'b1;
        end else begin
            overrun <= overrun_event | (overrun & !(write_status & bus_write_data[0]));
            queue_full <= queue_full_event | (queue_full & !(write_status & bus_write_data[1]));
            kernel_dropped <= (start & kernel_drop) | (kernel_dropped & !(write_status & bus_write_data[2]));
            saturated <= saturated_event | (saturated & !(write_status & bus_write_data[3]));
            input_saturated <= input_saturated_event | (input_saturated & !(write_status & bus_write_data[4]));
            idle_status <= idle_next;
        end
    end

    // idle timeout
    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_timeout <= 16'd1024;
        end else if (write_idle_timeout) begin
            idle_timeout <= bus_write_data[15:0];
        end
    end

    // staging set
    logic [31:0] phase_staging;
    logic [31:0] frequency_staging;
    logic [31:0] rate_staging;
    logic phase_clk;
    logic frequency_clk;
    logic rate_clk;
    logic pending_clk;

    clock_gate u_phase_gate (
        .clk(unit_clk),
        .enable(write_phase),
        .test_enable(scan_en),
        .gclk(phase_clk)
    );

    clock_gate u_frequency_gate (
        .clk(unit_clk),
        .enable(write_frequency),
        .test_enable(scan_en),
        .gclk(frequency_clk)
    );

    clock_gate u_rate_gate (
        .clk(unit_clk),
        .enable(write_rate),
        .test_enable(scan_en),
        .gclk(rate_clk)
    );

    always_ff @(posedge phase_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_staging <= 32'd0;
        end else begin
            phase_staging <= bus_write_data;
        end
    end

    always_ff @(posedge frequency_clk or negedge rst_n) begin
        if (!rst_n) begin
            frequency_staging <= 32'd0;
        end else begin
            frequency_staging <= bus_write_data;
        end
    end

    always_ff @(posedge rate_clk or negedge rst_n) begin
        if (!rst_n) begin
            rate_staging <= 32'd0;
        end else begin
            rate_staging <= bus_write_data;
        end
    end

    // pending set
    clock_gate u_pending_gate (
        .clk(unit_clk),
        .enable(arm),
        .test_enable(scan_en),
        .gclk(pending_clk)
    );

    always_ff @(posedge pending_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_pending <= 32'd0;
            frequency_pending <= 32'd0;
            rate_pending <= 32'd0;
        end else begin
            phase_pending <= phase_staging;
            frequency_pending <= frequency_staging;
            rate_pending <= rate_staging;
        end
    end

    // read data
    logic read_clk;

    always_comb begin
        case (bus_address)
            ADDRESS_CTRL: read_value = {29'd0, armed, 1'b0, enable};
            ADDRESS_STATUS: read_value = {21'd0, engine_busy, armed, idle_status, 3'd0, input_saturated, saturated, kernel_dropped, queue_full, overrun};
            ADDRESS_IDLE_TIMEOUT: read_value = {16'd0, idle_timeout};
            ADDRESS_VERSION: read_value = VERSION;
            ADDRESS_PHASE: read_value = phase_staging;
            ADDRESS_FREQ: read_value = frequency_staging;
            ADDRESS_RATE: read_value = rate_staging;
            ADDRESS_PHASE_PENDING: read_value = phase_pending;
            ADDRESS_FREQ_PENDING: read_value = frequency_pending;
            ADDRESS_RATE_PENDING: read_value = rate_pending;
            default: read_value = 32'd0;
        endcase
    end

    // Read data has no reset, so a main reset cannot change it while the other side takes it.
    clock_gate u_read_gate (
        .clk(unit_clk),
        .enable((register_access & !bus_write) | (kernel_done & !host_kb_we)),
        .test_enable(scan_en),
        .gclk(read_clk)
    );

    always_ff @(posedge read_clk) begin
        bus_read_data <= (state == KERNEL) ? host_kb_rdata : read_value;
    end

endmodule
