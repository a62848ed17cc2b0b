--- a/rtl/mfe_merge_bank.sv
+++ b/rtl/mfe_merge_bank.sv
@@ -36,6 +36,7 @@
   logic        base_read;
 
   logic        sram_enable;
+  logic        sram_clock_enable;
   logic [63:0] read_data;
   logic [63:0] merged_word;
   logic [63:0] prestep_next;
@@ -88,11 +89,16 @@
   // Access the macro
   assign sram_enable = read_edge ? slot_valid & ~slot_forward : write_pending;
 
+  // Open the macro's clock gate on every valid slot, forwarded or not
+  // The forward decision comes from an address compare late in the cycle.
+  assign sram_clock_enable = read_edge ? slot_valid : write_pending;
+
   mfe_sram_256x64 u_sram (
     .clk(clk_fold),
     .scan_en(scan_en),
     .block(warn),
     .enable(sram_enable),
+    .clock_enable(sram_clock_enable),
     .write(write_pending),
     .address(macro_address),
     .write_data(merged_word),
--- a/rtl/mfe_schedule_store.sv
+++ b/rtl/mfe_schedule_store.sv
@@ -33,6 +33,7 @@
     .scan_en(scan_en),
     .block(warn),
     .enable(enable),
+    .clock_enable(enable),
     .write(write_enable),
     .address(address),
     .write_data(write_data_0),
@@ -44,6 +45,7 @@
     .scan_en(scan_en),
     .block(warn),
     .enable(enable),
+    .clock_enable(enable),
     .write(write_enable),
     .address(address),
     .write_data(write_data_1),
--- a/rtl/mfe_sram_256x64.sv
+++ b/rtl/mfe_sram_256x64.sv
@@ -5,6 +5,7 @@
   input  logic        scan_en,
   input  logic        block,
   input  logic        enable,
+  input  logic        clock_enable,
   input  logic        write,
   input  logic [7:0]  address,
   input  logic [63:0] write_data,
@@ -12,12 +13,26 @@
 );
 
   logic chip_enable;
+  logic gate_enable;
+  logic macro_clock;
 
   // Block the macro during scan shift and while warned
   assign chip_enable = enable & ~scan_en & ~block;
 
-  fakeram_256x64 u_macro (
+  // Clock the macro only when it may be enabled
+  // The macro's clock pin costs the same energy at every edge, whether or not ce_in is set.
+  // clock_enable is set wherever enable is and settles earlier, so the gate meets its setup.
+  assign gate_enable = clock_enable & ~scan_en & ~block;
+
+  mfe_clock_gate u_clock_gate (
     .clk(clk),
+    .enable(gate_enable),
+    .test_enable(scan_en),
+    .gated_clk(macro_clock)
+  );
+
+  fakeram_256x64 u_macro (
+    .clk(macro_clock),
     .ce_in(chip_enable),
     .we_in(write),
     .addr_in(address),
--- a/rtl/mfe_sram_64x256.sv
+++ b/rtl/mfe_sram_64x256.sv
@@ -5,6 +5,7 @@
   input  logic         scan_en,
   input  logic         block,
   input  logic         enable,
+  input  logic         clock_enable,
   input  logic         write,
   input  logic [5:0]   address,
   input  logic [255:0] write_data,
@@ -12,12 +13,26 @@
 );
 
   logic chip_enable;
+  logic gate_enable;
+  logic macro_clock;
 
   // Block the macro during scan shift and while warned
   assign chip_enable = enable & ~scan_en & ~block;
 
-  fakeram7_64x256 u_macro (
+  // Clock the macro only when it may be enabled
+  // The macro's clock pin costs the same energy at every edge, whether or not ce_in is set.
+  // clock_enable is set wherever enable is and settles earlier, so the gate meets its setup.
+  assign gate_enable = clock_enable & ~scan_en & ~block;
+
+  mfe_clock_gate u_clock_gate (
     .clk(clk),
+    .enable(gate_enable),
+    .test_enable(scan_en),
+    .gated_clk(macro_clock)
+  );
+
+  fakeram7_64x256 u_macro (
+    .clk(macro_clock),
     .ce_in(chip_enable),
     .we_in(write),
     .addr_in(address),
