deliberate test bug: the new interrupt enable and status bits lose their reset, so irq is unknown after reset

--- a/eco/rtl.patch
+++ b/eco/rtl.patch
@@ -33,7 +33,7 @@
        buf_base0 <= 9'd0;
        buf_base1 <= 9'd0;
 -      irq_enable <= 3'd0;
-+      irq_enable <= 4'd0;
++      irq_enable[2:0] <= 3'd0;
      end else begin
        if (write_mac) begin
          mac_shift <= reg_data[3:0];
@@ -61,7 +61,7 @@
    always_ff @(posedge clk) begin
      if (rst) begin
 -      irq_status <= 3'd0;
-+      irq_status <= 4'd0;
++      irq_status[2:0] <= 3'd0;
        irq <= 1'b0;
      end else begin
        irq_status <= irq_status_next;
