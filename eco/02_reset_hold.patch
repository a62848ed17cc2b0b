--- a/rtl/mfe_reset_align.sv
+++ b/rtl/mfe_reset_align.sv
@@ -19,6 +19,7 @@
   logic       restart_third;
   logic       restart_fourth;
   logic [3:0] hold_count;
+  logic       logic_reset_hold;
   logic       logic_reset_next;
   logic       warn_next;
   logic       odd_edge;
@@ -63,7 +64,12 @@
     end
   end
 
-  assign logic_reset_next = trigger_fourth | restart_fourth | (hold_count > 4'd1);
+  // Hold logic_reset while a later trigger is in stages 2 and 3
+  // The hold count of an earlier start can run out before that trigger reaches trigger_fourth,
+  // which let logic_reset fall for two or three edges. The term never raises logic_reset, and
+  // warn_next already contains both triggers, so warn is unchanged.
+  assign logic_reset_hold = logic_reset & (trigger | trigger_third);
+  assign logic_reset_next = trigger_fourth | restart_fourth | (hold_count > 4'd1) | logic_reset_hold;
   assign warn_next = trigger | trigger_third | logic_reset_next;
 
   // Change the outputs only at edges that load an odd phase
