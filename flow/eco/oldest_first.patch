# ============================================================================
# oldest_first.patch : RTL of the ECO revision, oldest block first
# ============================================================================
--- a/rtl/bconv_pkg.sv
+++ b/rtl/bconv_pkg.sv
@@ -9,7 +9,7 @@
   localparam int LANE_MULTIPLIERS = 1;
 
   // Bank scheduler policy: 0 rotation, 1 oldest block first
-  localparam int SCHED_OLDEST_FIRST = 0;
+  localparam int SCHED_OLDEST_FIRST = 1;
 
   // Widths
   localparam int RESIDUE_WIDTH = 28;
