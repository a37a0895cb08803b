Release 2.0: the six-lane derivative (plan, section 12). Applied after the
nearer-return patch to a copy of rtl/ by eco/release_2_0.mk; rtl/ stays release 1.0's.

--- a/rtl/mpic_pkg.sv
+++ b/rtl/mpic_pkg.sv
@@ -5,7 +5,7 @@
 package mpic_pkg;
 
   // ---- sizing ---------------------------------------------------------------
-  localparam int LANES      = 5;
+  localparam int LANES      = 6;
   localparam int TILES      = 16;
   localparam int PIX_W      = 128;
   localparam int PRIOR_W    = 32;
