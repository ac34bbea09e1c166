A trial patch that changes one gate, not a design change: counter_clear is set, not cleared, in reset.

--- a/rtl/sru_reg_bridge.sv
+++ b/rtl/sru_reg_bridge.sv
@@ -81,7 +81,7 @@
   // command pulses
   always_ff @(posedge clk) begin
     if (rst) begin
-      counter_clear <= 1'b0;
+      counter_clear <= 1'b1;
       flush_start <= 1'b0;
     end else begin
       counter_clear <= serve & transfer_write & transfer_clear;
