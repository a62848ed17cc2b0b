--- a/rtl/mfe_reset_align.sv
+++ b/rtl/mfe_reset_align.sv
@@ -17,6 +17,7 @@
   logic       trigger_third;
   logic       trigger_fourth;
   logic       restart_third;
+  logic       restart_fourth;
   logic [3:0] hold_count;
   logic       logic_reset_next;
   logic       warn_next;
@@ -40,21 +41,29 @@
   end
 
   // Restart after an align or at the end of a reset
+  // An align sampled while rst_n is low restarts nothing, because the reset decides.
   always_ff @(posedge clk_fold) begin
-    restart_third <= align_out_of_phase | (rst_n_second & ~rst_n_third);
-    restart <= restart_third;
+    restart_third <= rst_n_second & (align_out_of_phase | ~rst_n_third);
+    restart_fourth <= restart_third;
   end
 
+  // Drop a restart when rst_n is sampled low at the edge after its cause
+  // A start state can hold restarts in this pipeline, and passing them on would keep
+  // clk_half from rising until after the edge at which the reset must clear the fabric port.
+  assign restart = restart_fourth & rst_n_third;
+
   // Hold the logic in reset for eight cycles after the restart
+  // The count also starts on a dropped restart, so that logic_reset stays set until the
+  // trigger of the later reset arrives.
   always_ff @(posedge clk_fold) begin
-    if (restart) begin
+    if (restart_fourth) begin
       hold_count <= 4'd8;
     end else if (hold_count != 4'd0) begin
       hold_count <= hold_count - 4'd1;
     end
   end
 
-  assign logic_reset_next = trigger_fourth | restart | (hold_count > 4'd1);
+  assign logic_reset_next = trigger_fourth | restart_fourth | (hold_count > 4'd1);
   assign warn_next = trigger | trigger_third | logic_reset_next;
 
   // Change the outputs only at edges that load an odd phase
