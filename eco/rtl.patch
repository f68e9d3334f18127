diff -ruN a/rtl/block_writer.sv b/rtl/block_writer.sv
--- a/rtl/block_writer.sv	2026-12-25 22:03:32.211824419 +0000
+++ b/rtl/block_writer.sv	2026-12-25 22:04:14.021935249 +0000
@@ -6,6 +6,7 @@
     input  logic [31:0] sample_data,
     input  logic        sample_start,
     input  logic        sample_flush,
+    input  logic        sample_clipped,
     input  logic [15:0] idle_timeout,
     input  logic        engine_busy,
     output logic        blk_valid,
@@ -36,6 +37,7 @@
     input  logic        queue_pop,
     output logic        overrun_event,
     output logic        queue_full_event,
+    output logic        sample_saturated_event,
     output logic        writer_idle
 );
 
@@ -381,6 +383,19 @@
         write_data <= sample_data;
     end
 
+    // the clip flag follows the data, and counts only with the write that takes it
+    logic write_clipped;
+
+    always_ff @(posedge data_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            write_clipped <= 1'b0;
+        end else begin
+            write_clipped <= sample_clipped;
+        end
+    end
+
+    assign sample_saturated_event = write_clipped & (write_enable != 2'b00);
+
     // sample buffer ports, engine reads first
     logic [1:0] engine_read;
 
diff -ruN a/rtl/butterfly.sv b/rtl/butterfly.sv
--- a/rtl/butterfly.sv	2026-12-25 22:03:32.211938002 +0000
+++ b/rtl/butterfly.sv	2026-12-25 22:04:14.018579244 +0000
@@ -27,6 +27,8 @@
     input  logic [31:0]           sample_data,
     output logic                  write_5,
     output logic [31:0]           result [2],
+    output logic                  result_clipped [2],
+    output logic                  result_forward,
     output logic                  clock_request
 );
 
@@ -84,6 +86,8 @@
     logic [SUM-1:0] difference [2];
     logic [15:0] rounded_sum [2];
     logic [15:0] rounded_difference [2];
+    logic sum_overflow [2];
+    logic difference_overflow [2];
 
     // slot control
     clock_gate u_clock_gate_control (
@@ -280,14 +284,16 @@
             .FRACTION(WIDTH)
         ) u_round_sum (
             .biased(sum[i]),
-            .result(rounded_sum[i])
+            .result(rounded_sum[i]),
+            .overflow(sum_overflow[i])
         );
 
         fft_round #(
             .FRACTION(WIDTH)
         ) u_round_difference (
             .biased(difference[i]),
-            .result(rounded_difference[i])
+            .result(rounded_difference[i]),
+            .overflow(difference_overflow[i])
         );
     end
 
@@ -303,4 +309,19 @@
         result[1] <= {rounded_difference[1], rounded_difference[0]};
     end
 
+    // Clip flags load with the results but have a reset, unlike them. They outlive their
+    // results, so they count only beside a write enable registered at the same edge.
+    // The pass is taken here too, because it changes at this edge after the last write.
+    always_ff @(posedge result_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            result_clipped[0] <= 1'b0;
+            result_clipped[1] <= 1'b0;
+            result_forward <= 1'b0;
+        end else begin
+            result_clipped[0] <= sum_overflow[0] | sum_overflow[1];
+            result_clipped[1] <= difference_overflow[0] | difference_overflow[1];
+            result_forward <= pass_forward;
+        end
+    end
+
 endmodule
diff -ruN a/rtl/dechirp.sv b/rtl/dechirp.sv
--- a/rtl/dechirp.sv	2026-12-25 22:03:32.212098642 +0000
+++ b/rtl/dechirp.sv	2026-12-25 22:04:14.020644031 +0000
@@ -16,6 +16,7 @@
     output logic [31:0] sample_data,
     output logic        sample_start,
     output logic        sample_flush,
+    output logic        sample_clipped,
     output logic        empty
 );
 
@@ -317,6 +318,18 @@
         return rounded[15:0];
     endfunction
 
+    // the range compare of round_saturate, for the clip flag
+    function automatic logic round_clips(input logic signed [SUM_WIDTH-1:0] value);
+        logic signed [QUOTIENT-1:0] quotient;
+        logic round_up;
+        logic signed [QUOTIENT:0] rounded;
+
+        quotient = value[SUM_WIDTH-1:MAGNITUDE];
+        round_up = value[MAGNITUDE-1] & ((|value[MAGNITUDE-2:0]) | quotient[0]);
+        rounded = (QUOTIENT + 1)'(quotient) + (QUOTIENT + 1)'(round_up);
+        return (rounded > 18'sd32767) || (rounded < -18'sd32768);
+    endfunction
+
     clock_gate u_sample_gate (
         .clk(unit_clk),
         .enable(sum_valid),
@@ -329,4 +342,12 @@
         sample_start <= sum_start;
     end
 
+    always_ff @(posedge sample_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            sample_clipped <= 1'b0;
+        end else begin
+            sample_clipped <= round_clips(sum_q) | round_clips(sum_i);
+        end
+    end
+
 endmodule
diff -ruN a/rtl/fft_engine.sv b/rtl/fft_engine.sv
--- a/rtl/fft_engine.sv	2026-12-25 22:03:32.212227734 +0000
+++ b/rtl/fft_engine.sv	2026-12-25 22:04:14.019736702 +0000
@@ -62,7 +62,10 @@
     output logic [8:0]  out_fill,
     output logic        out_lost_mark,
     output logic [3:0]  out_tag,
-    output logic        busy
+    output logic        busy,
+
+    output logic        saturated_event,
+    output logic        forward_saturated_event
 );
 
     localparam int WIDTH = (COEF_WIDTH > 16) ? COEF_WIDTH : 16;
@@ -313,6 +316,9 @@
     logic [7:0]  bank_address [4];
     logic [31:0] bank_data [4];
     logic [31:0] result [2];
+    logic        result_clipped [2];
+    logic        result_forward;
+    logic        clipped_write;
     logic        output_address_clk;
 
     for (genvar i = 0; i < 4; i++) begin : g_bank
@@ -450,9 +456,21 @@
         .sample_data(pp_rd_data),
         .write_5(write_5),
         .result(result),
+        .result_clipped(result_clipped),
+        .result_forward(result_forward),
         .clock_request(butterfly_request)
     );
 
+    // clips of results that a port takes at the next edge
+    assign clipped_write = (result_clipped[0] & (bank_write_enable[0] | bank_write_enable[2] | ob_wr_en))
+                           | (result_clipped[1] & (bank_write_enable[1] | bank_write_enable[3]));
+    assign saturated_event = clipped_write & ~result_forward;
+    assign forward_saturated_event = clipped_write & result_forward;
+
+    // every write enable belongs to the results loaded at the same edge
+    assert property (@(posedge clk) disable iff (!rst_n)
+        ((bank_write_enable != 4'b0000) || ob_wr_en) |-> $past(write_5));
+
     // latency bound: the write of index w in a pass, which the memory takes at the
     // next edge, finds the slot of index w among the seven edges before it, so no
     // slot takes more than eight edges from read address to write-back (the two
diff -ruN a/rtl/fft_round.sv b/rtl/fft_round.sv
--- a/rtl/fft_round.sv	2026-12-25 22:03:32.212378657 +0000
+++ b/rtl/fft_round.sv	2026-12-25 22:04:14.016061449 +0000
@@ -2,12 +2,12 @@
     parameter int FRACTION = 16
 ) (
     input  logic [FRACTION+17:0] biased,
-    output logic [15:0]          result
+    output logic [15:0]          result,
+    output logic                 overflow
 );
 
     logic [17:0] whole;
     logic        tie;
-    logic        overflow;
 
     // the input already holds half an LSB, so its top bits are the value rounded
     // half up; a tie (zero fraction) clears the LSB to round half to even
diff -ruN a/rtl/rbw_filter.sv b/rtl/rbw_filter.sv
--- a/rtl/rbw_filter.sv	2026-12-25 22:03:32.212480658 +0000
+++ b/rtl/rbw_filter.sv	2026-12-25 22:04:16.251130341 +0000
@@ -63,6 +63,7 @@
     logic [31:0] sample_data;
     logic sample_start;
     logic sample_flush;
+    logic sample_clipped;
     logic pipeline_empty;
 
     stream_in u_stream_in (
@@ -98,6 +99,7 @@
         .sample_data(sample_data),
         .sample_start(sample_start),
         .sample_flush(sample_flush),
+        .sample_clipped(sample_clipped),
         .empty(pipeline_empty)
     );
 
@@ -132,6 +134,7 @@
     logic queue_pop;
     logic overrun_event;
     logic queue_full_event;
+    logic sample_saturated_event;
     logic writer_idle;
 
     block_writer u_block_writer (
@@ -142,6 +145,7 @@
         .sample_data(sample_data),
         .sample_start(sample_start),
         .sample_flush(sample_flush),
+        .sample_clipped(sample_clipped),
         .idle_timeout(idle_timeout),
         .engine_busy(engine_busy),
         .blk_valid(blk_valid),
@@ -172,6 +176,7 @@
         .queue_pop(queue_pop),
         .overrun_event(overrun_event),
         .queue_full_event(queue_full_event),
+        .sample_saturated_event(sample_saturated_event),
         .writer_idle(writer_idle)
     );
 
@@ -231,6 +236,8 @@
     logic [8:0] out_fill;
     logic out_lost_mark;
     logic [3:0] out_tag;
+    logic saturated_event;
+    logic forward_saturated_event;
 
     fft_engine #(
         .COEF_WIDTH(COEF_WIDTH)
@@ -289,7 +296,9 @@
         .out_fill(out_fill),
         .out_lost_mark(out_lost_mark),
         .out_tag(out_tag),
-        .busy(engine_busy)
+        .busy(engine_busy),
+        .saturated_event(saturated_event),
+        .forward_saturated_event(forward_saturated_event)
     );
 
     logic bank_clk;
@@ -447,6 +456,9 @@
         .start_taken(start_taken),
         .overrun_event(overrun_event),
         .queue_full_event(queue_full_event),
+        .saturated_event(saturated_event),
+        .forward_saturated_event(forward_saturated_event),
+        .sample_saturated_event(sample_saturated_event),
         .pipeline_empty(pipeline_empty),
         .writer_idle(writer_idle),
         .engine_busy(engine_busy),
diff -ruN a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv	2026-12-25 22:03:32.212595192 +0000
+++ b/rtl/reg_file.sv	2026-12-25 22:04:14.023858080 +0000
@@ -18,6 +18,9 @@
     input  logic        start_taken,
     input  logic        overrun_event,
     input  logic        queue_full_event,
+    input  logic        saturated_event,
+    input  logic        forward_saturated_event,
+    input  logic        sample_saturated_event,
     input  logic        pipeline_empty,
     input  logic        writer_idle,
     input  logic        engine_busy,
@@ -63,6 +66,9 @@
     logic overrun;
     logic queue_full;
     logic kernel_dropped;
+    logic saturated;
+    logic input_saturated;
+    logic input_saturated_event;
     logic idle_status;
     logic idle_next;
     logic [31:0] read_value;
@@ -77,11 +83,14 @@
         .q(request_sync)
     );
 
+    assign input_saturated_event = forward_saturated_event | sample_saturated_event;
+
     // unit clock, open through each transfer, for events and status changes, and in reset
     clock_gate u_unit_gate (
         .clk(clk),
         .enable(!rst_n | !main_ready | request_sync | (state != IDLE) | flush_request | start_taken
-                | overrun_event | queue_full_event | (idle_status != idle_next)),
+                | overrun_event | queue_full_event | saturated_event | input_saturated_event
+                | (idle_status != idle_next)),
         .test_enable(scan_en),
         .gclk(unit_clk)
     );
@@ -212,11 +221,15 @@
             overrun <= 1'b0;
             queue_full <= 1'b0;
             kernel_dropped <= 1'b0;
+            saturated <= 1'b0;
+            input_saturated <= 1'b0;
             idle_status <= 1'b1;
         end else begin
             overrun <= overrun_event | (overrun & !(write_status & bus_write_data[0]));
             queue_full <= queue_full_event | (queue_full & !(write_status & bus_write_data[1]));
             kernel_dropped <= (start & kernel_drop) | (kernel_dropped & !(write_status & bus_write_data[2]));
+            saturated <= saturated_event | (saturated & !(write_status & bus_write_data[3]));
+            input_saturated <= input_saturated_event | (input_saturated & !(write_status & bus_write_data[4]));
             idle_status <= idle_next;
         end
     end
@@ -310,7 +323,7 @@
     always_comb begin
         case (bus_address)
             ADDRESS_CTRL: read_value = {29'd0, armed, 1'b0, enable};
-            ADDRESS_STATUS: read_value = {21'd0, engine_busy, armed, idle_status, 5'd0, kernel_dropped, queue_full, overrun};
+            ADDRESS_STATUS: read_value = {21'd0, engine_busy, armed, idle_status, 3'd0, input_saturated, saturated, kernel_dropped, queue_full, overrun};
             ADDRESS_IDLE_TIMEOUT: read_value = {16'd0, idle_timeout};
             ADDRESS_PHASE: read_value = phase_staging;
             ADDRESS_FREQ: read_value = frequency_staging;
