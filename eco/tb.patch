diff -ruN a/tb/rbw_filter_tb.sv b/tb/rbw_filter_tb.sv
--- a/tb/rbw_filter_tb.sv	2026-12-25 22:06:03.194634636 +0000
+++ b/tb/rbw_filter_tb.sv	2026-12-25 22:22:34.989235393 +0000
@@ -91,6 +91,7 @@
     longint start_edges [$];
     longint last_drive_ps = 0;
     longint last_drive_phase_ps = 0;
+    longint last_drive_cycle = 0;
 
     // through a real copy, because a cast of $realtime itself drops its fraction in Verilator
     function automatic longint now_ps();
@@ -389,7 +390,8 @@
 
     task automatic transfer(input longint start, input bit write, input logic [11:0] addr, input logic [31:0] data,
                             input logic [31:0] expect_first, input logic [31:0] expect_second, input int group,
-                            input int reset_kind, input longint reset_delay_ps, input longint reset_length_ps);
+                            input int reset_kind, input longint reset_delay_ps, input longint reset_length_ps,
+                            input logic [31:0] care = '1);
         bit cut;
         realtime reset_time;
         int waited;
@@ -433,6 +435,7 @@
         reg_addr = addr;
         reg_wdata = data;
         last_drive_ps = now_ps();
+        last_drive_cycle = longint'(drive_cycle);
         last_drive_phase_ps = last_drive_ps - last_rise_ps;
         if (write && addr == 12'h000 && data[2]) begin
             arm_drive_ps.push_back(last_drive_ps);
@@ -512,8 +515,12 @@
                 alternative[group] &= 2'b10;
             end
             if (!write && group >= 0) begin
-                if (!match_group(group, reg_rdata == expect_first, reg_rdata == expect_second)) begin
-                    if (group == 0) begin
+                if (!match_group(group, (reg_rdata & care) == (expect_first & care),
+                                 (reg_rdata & care) == (expect_second & care))) begin
+                    if (group == 0 && care != '1) begin
+                        fail($sformatf("register access %0d read %03h = %08h, expected %08h in bits %08h",
+                                       host_index, addr, reg_rdata, expect_first, care));
+                    end else if (group == 0) begin
                         fail($sformatf("register access %0d read %03h = %08h, expected %08h",
                                        host_index, addr, reg_rdata, expect_first));
                     end else begin
@@ -563,6 +570,7 @@
         logic [31:0] data;
         logic [31:0] expect_first;
         logic [31:0] expect_second;
+        logic [31:0] care;
         int group;
         int reset_kind;
         longint reset_delay_ps;
@@ -579,8 +587,9 @@
                     transfer(start, 1'b1, addr, data, '0, '0, -1, 0, 0, 0);
                 end
                 "R": begin
-                    void'($sscanf(line, "R %d %h %h %h %d", start, addr, expect_first, expect_second, group));
-                    transfer(start, 1'b0, addr, '0, expect_first, expect_second, group, 0, 0, 0);
+                    care = '1;
+                    void'($sscanf(line, "R %d %h %h %h %d %h", start, addr, expect_first, expect_second, group, care));
+                    transfer(start, 1'b0, addr, '0, expect_first, expect_second, group, 0, 0, 0, care);
                 end
                 "Q": begin
                     void'($sscanf(line, "Q %d %d %h %h %h %h %d %d %d %d", start, write, addr, data,
@@ -830,11 +839,12 @@
         return drive_ps + (earliest - drive_ps + repeat_ps - 1) / repeat_ps * repeat_ps;
     endfunction
 
-    task automatic drive_at_slot(input longint slot_ps, input longint phase_ps, input logic [31:0] data);
+    task automatic drive_at_slot(input longint slot_ps, input longint phase_ps, input logic [31:0] data,
+                                 input logic [11:0] addr = 12'h000);
         while (now_ps() < slot_ps - 25000) begin
             @(negedge cfg_clk);
         end
-        write_register(12'h000, data);
+        write_register(addr, data);
         if (last_drive_ps != slot_ps || last_drive_phase_ps != phase_ps) begin
             fail($sformatf("request driven at %0d ps, %0d ps after a clk edge, instead of %0d ps and %0d ps",
                            last_drive_ps, last_drive_phase_ps, slot_ps, phase_ps));
@@ -1138,6 +1148,105 @@
         end
     endtask
 
+    // clear trials against the set edge of a clipped sample
+    // Each STATUS write that clears INPUT_SATURATED is driven at the phase of both clocks at which a write
+    // clearing ENABLE was calibrated, and one clipped sample sets the bit OFFSET edges after the write's
+    // edge. A sample taken at port edge t sets the bit at edge t + SAMPLE_SET_EDGES.
+    localparam int SAMPLE_SET_EDGES = 8;
+    localparam logic [31:0] CLIP_SAMPLE = 32'h7fff_b1e0;
+    localparam int CLEAR_LEAD = 300;
+
+    task automatic clip_beat(input longint port_edge);
+        @(negedge clk);
+        wait_edge(port_edge);
+        s_axis_tvalid = 1'b1;
+        s_axis_tdata = CLIP_SAMPLE;
+        s_axis_tuser = 1'b0;
+        @(negedge clk);
+        s_axis_tvalid = 1'b0;
+    endtask
+
+    task automatic check_clear_trials();
+        longint reference_ps;
+        longint reference_phase_ps;
+        longint reference_cycle;
+        longint slot_ps;
+        longint slot_cycle;
+        longint delay;
+        int first_block;
+        int size;
+        int misses;
+        logic [31:0] status;
+
+        @(posedge clk);
+        clock_ps = now_ps();
+        @(posedge clk);
+        clock_ps = now_ps() - clock_ps;
+        repeat_ps = clock_ps / common_divisor(clock_ps, 25000) * 25000;
+        repeat_cycles = repeat_ps / clock_ps;
+        if (repeat_cycles > 5000) begin
+            fail($sformatf("clk and cfg_clk edges repeat only every %0d cycles, too late for the clear trials", repeat_cycles));
+        end
+        calibrating = 1'b1;
+        watchdog_cycle = cycle + 12 * repeat_cycles + 20000;
+
+        // the edge of a write that clears ENABLE, from the block that it closes
+        write_register(12'h000, 32'h1);
+        reference_ps = last_drive_ps;
+        reference_phase_ps = last_drive_phase_ps;
+        reference_cycle = last_drive_cycle;
+        first_block = calibration_sizes.size();
+        slot_ps = next_slot(reference_ps);
+        slot_cycle = reference_cycle + (slot_ps - reference_ps) / repeat_ps * repeat_cycles;
+        fork
+            calibration_burst(slot_cycle - BURST_LEAD);
+            drive_at_slot(slot_ps, reference_phase_ps, 32'h0);
+        join
+        wait_blocks(first_block + 1);
+        size = calibration_sizes[first_block];
+        if (size < BURST_LEAD + 2 || size >= BURST_BEATS) begin
+            fail($sformatf("calibration block of %0d beats does not bound the edge of the write", size));
+        end
+        delay = size - BURST_LEAD - 1;
+        write_register(12'h000, 32'h1);
+
+        // one trial for each offset: the bit is set before the write, then cleared unless the sample sets it
+        // at the write's edge or after
+        misses = 0;
+        for (int offset = -2; offset <= 2; offset++) begin
+            longint write_edge;
+            bit expected;
+            slot_ps = next_slot(reference_ps);
+            slot_cycle = reference_cycle + (slot_ps - reference_ps) / repeat_ps * repeat_cycles;
+            write_edge = slot_cycle + delay;
+            fork
+                begin
+                    clip_beat(write_edge - CLEAR_LEAD);
+                    clip_beat(write_edge + offset - SAMPLE_SET_EDGES);
+                end
+                drive_at_slot(slot_ps, reference_phase_ps, 32'h10, 12'h001);
+            join
+            read_register(12'h001, status);
+            expected = offset >= 0;
+            $display("clear trial %0d (set edge minus write edge): write performed at edge %0d, STATUS %08h", offset,
+                     write_edge, status);
+            if (status[4] !== expected || status[3] !== 1'b0) begin
+                misses++;
+                $display("clear trial %0d: expected INPUT_SATURATED %0d", offset, expected);
+            end
+            write_register(12'h001, 32'h18);
+        end
+
+        // the open block ends, and the engine has passed it before the run ends
+        first_block = calibration_sizes.size();
+        write_register(12'h000, 32'h0);
+        wait_blocks(first_block + 1);
+        calibrating = 1'b0;
+        if (misses > 0) begin
+            fail($sformatf("%0d clear trials took another outcome than the one for their alignment", misses));
+        end
+    endtask
+
     // In test mode the reset pins drive both domains directly, and scan_en low keeps the functional paths.
     task automatic test_mode_reset();
         watchdog_cycle = cycle + 4000;
@@ -1177,6 +1286,8 @@
             check_arm_trials();
         end else if (test_name == "resets") begin
             test_mode_reset();
+        end else if (test_name == "clips") begin
+            check_clear_trials();
         end
         epilogue_done = 1'b1;
     end
