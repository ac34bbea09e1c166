A trial patch that adds one register, not a design change: flush_start follows the request one cycle later.

--- a/rtl/sru_reg_bridge.sv
+++ b/rtl/sru_reg_bridge.sv
@@ -28,6 +28,7 @@
   logic [9:0] counter_index;
   logic [15:0][31:0] counter_words;
   logic [31:0] read_value;
+  logic flush_request;
 
   // the request synchronizer and xack ignore rst. an answer given before a core
   // reset stays up with its data until the register side takes it, and a request
@@ -82,10 +83,12 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       counter_clear <= 1'b0;
+      flush_request <= 1'b0;
       flush_start <= 1'b0;
     end else begin
       counter_clear <= serve & transfer_write & transfer_clear;
-      flush_start <= serve & transfer_write & transfer_flush;
+      flush_request <= serve & transfer_write & transfer_flush;
+      flush_start <= flush_request;
     end
   end
 
