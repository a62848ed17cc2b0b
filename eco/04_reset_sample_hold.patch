--- a/rtl/mfe_reset_align.sv
+++ b/rtl/mfe_reset_align.sv
@@ -64,11 +64,12 @@
     end
   end
 
-  // Hold logic_reset while a later trigger is in stages 2 and 3
-  // The hold count of an earlier start can run out before that trigger reaches trigger_fourth,
-  // which let logic_reset fall for two or three edges. The term never raises logic_reset, and
-  // warn_next already contains both triggers, so warn is unchanged.
-  assign logic_reset_hold = logic_reset & (trigger | trigger_third);
+  // Hold logic_reset while a later trigger is in stages 1 to 3
+  // The hold count of an earlier start can run out before that trigger reaches trigger_fourth.
+  // A trigger in stage 2 or 3 would let logic_reset fall for two or three edges, and one still
+  // in the stage-1 sample (rst_n_in low) would let warn fall too, and the request link open for
+  // the earlier start. The term never raises logic_reset, and warn_next contains it.
+  assign logic_reset_hold = logic_reset & (~rst_n_in | trigger | trigger_third);
   assign logic_reset_next = trigger_fourth | restart_fourth | (hold_count > 4'd1) | logic_reset_hold;
   assign warn_next = trigger | trigger_third | logic_reset_next;
 
--- a/rtl/mfe_fabric_port.sv
+++ b/rtl/mfe_fabric_port.sv
@@ -370,9 +370,24 @@
     end
   end
 
-  // Check the room accounting
-  assert property (@(posedge clk_half) disable iff (logic_reset !== 1'b0) in_flight <= 3'd5);
-  assert property (@(posedge clk_fold) disable iff (logic_reset !== 1'b0) entry_write |-> (write_index != read_index) | (write_pointer[2] == read_pointer[2]));
+  // Check the room accounting where the port's state is defined
+  // Shift loads every register with chain data and runs the divided clocks at clk_fold, so the
+  // state is arbitrary from scan_en until logic_reset has acted. The flag is read only by the
+  // assertions, so synthesis drops it.
+  logic accounting_defined;
+
+  always_ff @(posedge clk_fold) begin
+    if (scan_en) begin
+      accounting_defined <= 1'b0;
+    end else if (logic_reset) begin
+      accounting_defined <= 1'b1;
+    end
+  end
+
+  assert property (@(posedge clk_half) disable iff (logic_reset !== 1'b0 || scan_en !== 1'b0 || accounting_defined !== 1'b1)
+    in_flight <= 3'd5);
+  assert property (@(posedge clk_fold) disable iff (logic_reset !== 1'b0 || scan_en !== 1'b0 || accounting_defined !== 1'b1)
+    entry_write |-> (write_index != read_index) | (write_pointer[2] == read_pointer[2]));
 
   for (genvar g = 0; g < CHANNELS; g++) begin : g_response_group
     logic                  hold_clock;
