Trial patch for sizing candidate B: 12 sweep places, with the eviction reservation kept.

--- a/rtl/sru_pkg.sv
+++ b/rtl/sru_pkg.sv
@@ -17,7 +17,7 @@
   parameter int SRAM_WIDTH = 128;
 
   parameter int LOOKUP_PORTS = 4;
-  parameter int SWEEP_PLACES = 8;
+  parameter int SWEEP_PLACES = 12;
   parameter int WALK_FORCE_CYCLES = 64;
 
   // one walker for each macro of a remap bank
