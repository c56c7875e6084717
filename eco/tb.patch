diff --git a/tb/vdsp_tb.sv b/tb/vdsp_tb.sv
index 45d2aed..b5a7fa2 100644
--- a/tb/vdsp_tb.sv
+++ b/tb/vdsp_tb.sv
@@ -13,6 +13,7 @@ module vdsp_tb;
   localparam int STALL_LIMIT = 20000;
   localparam int CYCLE_LIMIT = 400000;
   localparam int DRAIN_CYCLES = 64;
+  localparam string CASE_DIR = "build/eco1/src/tests/cases/";
 
   localparam logic [7:0] STIM_BEAT = 8'h01;
   localparam logic [7:0] STIM_IDLE = 8'h02;
@@ -25,6 +26,8 @@ module vdsp_tb;
   localparam logic [7:0] STIM_RANDOM = 8'h0A;
   localparam logic [7:0] STIM_END = 8'h0B;
   localparam logic [7:0] STIM_IRQ_RISE = 8'h0C;
+  localparam logic [7:0] STIM_IRQ_AFTER_BEAT = 8'h0D;
+  localparam logic [7:0] STIM_IRQ_PULSE = 8'h0E;
 
   localparam logic [7:0] OUT_BEAT = 8'h01;
   localparam logic [7:0] OUT_SEGMENT = 8'h02;
@@ -82,10 +85,10 @@ module vdsp_tb;
     void'($urandom(seed));
     for (int i = 0; i < STIM_DEPTH; i++) stim[i] = '0;
     for (int i = 0; i < OUT_DEPTH; i++) expected[i] = '0;
-    $readmemh({"tests/cases/", test_name, ".stim.hex"}, stim);
-    $readmemh({"tests/cases/", test_name, ".out.hex"}, expected);
+    $readmemh({CASE_DIR, test_name, ".stim.hex"}, stim);
+    $readmemh({CASE_DIR, test_name, ".out.hex"}, expected);
     if (stim[0][159:152] != STIM_RESET || expected[0][159:152] != OUT_SEGMENT) begin
-      $display("BENCH FAIL no stimulus or expected beats for test %s in tests/cases", test_name);
+      $display("BENCH FAIL no stimulus or expected beats for test %s in %s", test_name, CASE_DIR);
       $finish;
     end
     forever #(period_ns / 2.0) clk = ~clk;
@@ -124,6 +127,10 @@ module vdsp_tb;
 
   bit irq_watch = 1'b0;
   int irq_rise_cycle = -1;
+  bit edge_watch = 1'b0;
+  int isp_taken_cycle = -1;
+  bit pulse_watch = 1'b0;
+  int pulse_cycle = -1;
 
   bit failed = 1'b0;
 
@@ -139,6 +146,11 @@ module vdsp_tb;
     return mask;
   endfunction
 
+  function automatic string pulse_range(input logic [15:0] cycles);
+    if (cycles[7:0] == cycles[15:8]) return $sformatf("%0d", cycles[7:0]);
+    return $sformatf("%0d to %0d", cycles[7:0], cycles[15:8]);
+  endfunction
+
   function automatic logic [127:0] random_word();
     return {$urandom, $urandom, $urandom, $urandom};
   endfunction
@@ -353,6 +365,49 @@ module vdsp_tb;
               busy = 1'b1;
             end
           end
+          // irq is sampled just ahead of each edge, so it changed at the edge
+          // before the first cycle that shows the new level
+          STIM_IRQ_AFTER_BEAT: begin
+            if (!edge_watch) begin
+              if (irq !== !flags[0]) fail($sformatf("cycle %0d: irq already %b before the change to be timed", cycle, irq));
+              edge_watch = 1'b1;
+            end
+            if (irq === flags[0]) begin
+              if (cycle - 1 - isp_taken_cycle != int'(argument)) begin
+                fail($sformatf("irq went to %b %0d edges after the ISP beat taken at cycle %0d, expected %0d", flags[0],
+                               cycle - 1 - isp_taken_cycle, isp_taken_cycle, argument));
+              end
+              edge_watch = 1'b0;
+              next_record();
+            end else if (record_age > int'(data[31:0])) begin
+              fail($sformatf("watchdog: irq not %b by cycle %0d", flags[0], cycle));
+            end else begin
+              busy = 1'b1;
+            end
+          end
+          STIM_IRQ_PULSE: begin
+            if (!pulse_watch) begin
+              if (irq !== !flags[0]) fail($sformatf("cycle %0d: irq already %b before the pulse to be timed", cycle, irq));
+              pulse_watch = 1'b1;
+              pulse_cycle = -1;
+            end
+            if (pulse_cycle < 0 && irq === flags[0]) pulse_cycle = cycle;
+            if (pulse_cycle >= 0 && irq === !flags[0]) begin
+              if (cycle - pulse_cycle < int'(argument[7:0]) || cycle - pulse_cycle > int'(argument[15:8])) begin
+                fail($sformatf("irq stayed %b for %0d cycles from cycle %0d, expected %s", flags[0],
+                               cycle - pulse_cycle, pulse_cycle, pulse_range(argument)));
+              end else begin
+                $display("irq stayed %b for %0d cycles from cycle %0d, %s allowed", flags[0], cycle - pulse_cycle,
+                         pulse_cycle, pulse_range(argument));
+              end
+              pulse_watch = 1'b0;
+              next_record();
+            end else if (record_age > int'(data[31:0])) begin
+              fail($sformatf("watchdog: no irq pulse to %b by cycle %0d", flags[0], cycle));
+            end else begin
+              busy = 1'b1;
+            end
+          end
           STIM_END: begin
             if (expected[out_index][159:152] == OUT_END && !reset_active && !reset_armed) begin
               if (record_age >= DRAIN_CYCLES) begin
@@ -393,6 +448,7 @@ module vdsp_tb;
       isp_tvalid <= 1'b0;
       offering = 1'b0;
       last_progress = cycle;
+      isp_taken_cycle = cycle;
       if (stim[stim_index][159:152] == STIM_BEAT) next_record();
     end
 
