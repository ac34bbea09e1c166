Trial patch for sizing candidate C: the walker is forced after 16 cycles without a slot.

--- a/rtl/sru_pkg.sv
+++ b/rtl/sru_pkg.sv
@@ -18,7 +18,7 @@
 
   parameter int LOOKUP_PORTS = 4;
   parameter int SWEEP_PLACES = 8;
-  parameter int WALK_FORCE_CYCLES = 64;
+  parameter int WALK_FORCE_CYCLES = 16;
 
   // one walker for each macro of a remap bank
   parameter int WALKERS = REMAP_BANKS * STACK;
