diff -ru base/rtl/csr.sv src/rtl/csr.sv
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -7,6 +7,9 @@
   input  logic        halt_event,
   input  logic        release_error,
   input  logic        frame_end,
+  input  logic        fill_stall,
+  input  logic        fill_stall_cleared,
+  output logic        fill_stall_clear,
   output logic        start,
   output logic [7:0]  start_pc,
   output logic [3:0]  mac_shift,
@@ -27,11 +30,11 @@
   logic       write_base1;
   logic       write_enable;
   logic       write_clear;
-  logic [2:0] irq_enable;
-  logic [2:0] irq_status;
-  logic [2:0] irq_set;
-  logic [2:0] irq_clear;
-  logic [2:0] irq_status_next;
+  logic [3:0] irq_enable;
+  logic [3:0] irq_status;
+  logic [3:0] irq_set;
+  logic [3:0] irq_clear;
+  logic [3:0] irq_status_next;
 
   // address decode
   assign write_start = reg_write & (reg_addr == 8'h00);
@@ -66,7 +69,7 @@
       frame_lines <= 12'd0;
       buf_base0 <= 9'd0;
       buf_base1 <= 9'd0;
-      irq_enable <= 3'd0;
+      irq_enable <= 4'd0;
     end else begin
       if (write_mac) begin
         mac_shift <= reg_data[3:0];
@@ -86,19 +89,23 @@
         buf_base1 <= reg_data[8:0];
       end
       if (write_enable) begin
-        irq_enable <= reg_data[2:0];
+        irq_enable <= reg_data[3:0];
       end
     end
   end
 
   // interrupt status, a set wins over a clear
-  assign irq_set = {frame_end, release_error, halt_event};
-  assign irq_clear = write_clear ? reg_data[2:0] : 3'd0;
+  // The fill acts on a clear of the stall bit once the pixel beats ahead of
+  // it in the stream have passed its buffer take, so the clear keeps its
+  // stream order against a beat that the fill holds.
+  assign fill_stall_clear = write_clear & reg_data[3];
+  assign irq_set = {fill_stall, frame_end, release_error, halt_event};
+  assign irq_clear = {fill_stall_cleared, write_clear ? reg_data[2:0] : 3'd0};
   assign irq_status_next = irq_set | (irq_status & ~irq_clear);
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      irq_status <= 3'd0;
+      irq_status <= 4'd0;
       irq <= 1'b0;
     end else begin
       irq_status <= irq_status_next;
diff -ru base/rtl/roi_fill.sv src/rtl/roi_fill.sv
--- a/rtl/roi_fill.sv
+++ b/rtl/roi_fill.sv
@@ -11,6 +11,9 @@
   input  logic [127:0] beat_data,
   output logic         hold,
   output logic         busy,
+  output logic         stall,
+  input  logic         stall_clear,
+  output logic         stall_cleared,
   input  logic [1:0]   tile_width_code,
   input  logic [2:0]   tile_height_code,
   input  logic [11:0]  frame_lines,
@@ -110,11 +113,19 @@
   logic [1:0]   finish_pending;
   logic         take_accepted;
   logic         release_accepted;
+  logic         clear_after_lookup;
+  logic         clear_after_place;
+  logic         ahead_lookup;
+  logic         ahead_place;
+  logic         wait_lookup;
+  logic         wait_place;
 
   assign output_hold = fill_valid & ~fill_ready;
   assign hold = output_hold | take_wait;
   assign advance = ~hold;
-  assign busy = lookup_pixel | lookup_table | lookup_scratchpad | place_pixel | place_scratchpad;
+  // A beat held for want of a buffer does not count as busy, so a packet
+  // taken when idle right behind it can start a program that frees one.
+  assign busy = lookup_pixel | lookup_table | lookup_scratchpad | place_scratchpad | (place_pixel & ~take_wait);
 
   // beat position
   assign column_now = beat_frame_start ? 8'd0 : column;
@@ -333,6 +344,25 @@
     end
   end
 
+  assign stall = take_wait;
+
+  // stall clear, after the pixel beats that were ahead of it leave the place stage
+  assign ahead_lookup = stall_clear ? lookup_pixel : clear_after_lookup;
+  assign ahead_place = stall_clear ? place_pixel : clear_after_place;
+  assign wait_lookup = ahead_lookup & ~advance;
+  assign wait_place = advance ? ahead_lookup : ahead_place;
+  assign stall_cleared = (stall_clear | clear_after_lookup | clear_after_place) & ~wait_lookup & ~wait_place;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      clear_after_lookup <= 1'b0;
+      clear_after_place <= 1'b0;
+    end else begin
+      clear_after_lookup <= wait_lookup;
+      clear_after_place <= wait_place;
+    end
+  end
+
   // fill request
   always_ff @(posedge clk) begin
     if (rst) begin
diff -ru base/rtl/stream_in.sv src/rtl/stream_in.sv
--- a/rtl/stream_in.sv
+++ b/rtl/stream_in.sv
@@ -28,7 +28,10 @@
   input  logic         tile_release,
   output logic [1:0]   rows_finished,
   output logic         release_error,
-  output logic         frame_end
+  output logic         frame_end,
+  output logic         fill_stall,
+  input  logic         fill_stall_clear,
+  output logic         fill_stall_cleared
 );
 
   logic [130:0] skid [2];
@@ -256,6 +259,9 @@
     .rows_finished(rows_finished),
     .release_error(release_error),
     .frame_end(frame_end),
+    .stall(fill_stall),
+    .stall_clear(fill_stall_clear),
+    .stall_cleared(fill_stall_cleared),
     .fill_valid(fill_valid),
     .fill_line(fill_line),
     .fill_data(fill_data),
diff -ru base/rtl/vdsp.sv src/rtl/vdsp.sv
--- a/rtl/vdsp.sv
+++ b/rtl/vdsp.sv
@@ -328,6 +328,9 @@
   logic [8:0]   buf_base1;
   logic         release_error;
   logic         frame_end;
+  logic         fill_stall;
+  logic         fill_stall_clear;
+  logic         fill_stall_cleared;
 
   stream_in u_stream_in (
     .clk              (clk),
@@ -359,7 +362,10 @@
     .tile_release     (tile_release),
     .rows_finished    (rows_finished),
     .release_error    (release_error),
-    .frame_end        (frame_end)
+    .frame_end        (frame_end),
+    .fill_stall       (fill_stall),
+    .fill_stall_clear (fill_stall_clear),
+    .fill_stall_cleared (fill_stall_cleared)
   );
 
   stream_out u_stream_out (
@@ -387,6 +393,9 @@
     .halt_event       (halt_event),
     .release_error    (release_error),
     .frame_end        (frame_end),
+    .fill_stall       (fill_stall),
+    .fill_stall_cleared (fill_stall_cleared),
+    .fill_stall_clear (fill_stall_clear),
     .start            (start),
     .start_pc         (start_pc),
     .mac_shift        (mac_shift),
