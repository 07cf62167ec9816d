diff -ruN a/rtl/gce_engine.sv b/rtl/gce_engine.sv
--- a/rtl/gce_engine.sv
+++ b/rtl/gce_engine.sv
@@ -276,6 +276,7 @@
 
   gce_label_store u_label_store (
     .clk(core_clock),
+    .scan_en(scan_en),
     .ls_enable(ls_enable),
     .ls_write(ls_write),
     .ls_address(ls_address),
diff -ruN a/rtl/gce_expander.sv b/rtl/gce_expander.sv
--- a/rtl/gce_expander.sv
+++ b/rtl/gce_expander.sv
@@ -180,6 +180,7 @@
 
   gce_sram_64x256 u_seeds (
     .clk   (clk),
+    .test_enable (scan_en),
     .ce    (seed_ce),
     .we    (seed_we),
     .addr  (seed_address),
@@ -591,6 +592,7 @@
 
   gce_sram_128x64 u_tile0 (
     .clk   (clk),
+    .test_enable (scan_en),
     .ce    (buffer_ce[0]),
     .we    (buffer_we[0]),
     .addr  (buffer_address0[0]),
@@ -600,6 +602,7 @@
 
   gce_sram_128x64 u_tile1 (
     .clk   (clk),
+    .test_enable (scan_en),
     .ce    (buffer_ce[0]),
     .we    (buffer_we[0]),
     .addr  (buffer_address1[0]),
@@ -609,6 +612,7 @@
 
   gce_sram_128x64 u_tile2 (
     .clk   (clk),
+    .test_enable (scan_en),
     .ce    (buffer_ce[1]),
     .we    (buffer_we[1]),
     .addr  (buffer_address0[1]),
@@ -618,6 +622,7 @@
 
   gce_sram_128x64 u_tile3 (
     .clk   (clk),
+    .test_enable (scan_en),
     .ce    (buffer_ce[1]),
     .we    (buffer_we[1]),
     .addr  (buffer_address1[1]),
diff -ruN a/rtl/gce_label_store.sv b/rtl/gce_label_store.sv
--- a/rtl/gce_label_store.sv
+++ b/rtl/gce_label_store.sv
@@ -2,6 +2,7 @@
 
 module gce_label_store (
   input  logic             clk,
+  input  logic             scan_en,
 
   // Bank ports
   input  logic [3:0]       ls_enable,
@@ -36,6 +37,7 @@
   // Banks
   gce_sram_256x128 u_bank0 (
     .clk(clk),
+    .test_enable(scan_en),
     .ce(ls_enable[0]),
     .we(ls_write[0]),
     .addr(ls_address[0]),
@@ -45,6 +47,7 @@
 
   gce_sram_256x128 u_bank1 (
     .clk(clk),
+    .test_enable(scan_en),
     .ce(ls_enable[1]),
     .we(ls_write[1]),
     .addr(ls_address[1]),
@@ -54,6 +57,7 @@
 
   gce_sram_256x128 u_bank2 (
     .clk(clk),
+    .test_enable(scan_en),
     .ce(ls_enable[2]),
     .we(ls_write[2]),
     .addr(ls_address[2]),
@@ -63,6 +67,7 @@
 
   gce_sram_256x128 u_bank3 (
     .clk(clk),
+    .test_enable(scan_en),
     .ce(ls_enable[3]),
     .we(ls_write[3]),
     .addr(ls_address[3]),
diff -ruN a/rtl/gce_reorder.sv b/rtl/gce_reorder.sv
--- a/rtl/gce_reorder.sv
+++ b/rtl/gce_reorder.sv
@@ -189,6 +189,7 @@
 
     gce_sram_64x256 u_ram (
       .clk(clk),
+      .test_enable(scan_en),
       .ce(bank_select[bank]),
       .we(bank_write[bank]),
       .addr(bank_write[bank] ? fill_word[6:1] : read_word[6:1]),
diff -ruN a/rtl/gce_sram_128x64.sv b/rtl/gce_sram_128x64.sv
--- a/rtl/gce_sram_128x64.sv
+++ b/rtl/gce_sram_128x64.sv
@@ -2,6 +2,7 @@
 
 module gce_sram_128x64 (
   input  logic           clk,
+  input  logic           test_enable,
   input  logic           ce,
   input  logic           we,
   input  logic [6:0]     addr,
@@ -9,8 +10,19 @@
   output logic [63:0]    rdata
 );
 
+  // The macro's clock runs only on a cycle that reads or writes it, and
+  // always in scan shift; its read data is used only after such a cycle
+  logic macro_clock;
+
+  gce_clock_gate u_clock_gate (
+    .clk_in(clk),
+    .enable(ce),
+    .test_enable(test_enable),
+    .clk_out(macro_clock)
+  );
+
   fakeram7_128x64 u_macro (
-    .clk(clk),
+    .clk(macro_clock),
     .ce_in(ce),
     .we_in(we),
     .addr_in(addr),
diff -ruN a/rtl/gce_sram_256x128.sv b/rtl/gce_sram_256x128.sv
--- a/rtl/gce_sram_256x128.sv
+++ b/rtl/gce_sram_256x128.sv
@@ -2,6 +2,7 @@
 
 module gce_sram_256x128 (
   input  logic           clk,
+  input  logic           test_enable,
   input  logic           ce,
   input  logic           we,
   input  logic [7:0]     addr,
@@ -9,8 +10,19 @@
   output logic [127:0]   rdata
 );
 
+  // The macro's clock runs only on a cycle that reads or writes it, and
+  // always in scan shift; its read data is used only after such a cycle
+  logic macro_clock;
+
+  gce_clock_gate u_clock_gate (
+    .clk_in(clk),
+    .enable(ce),
+    .test_enable(test_enable),
+    .clk_out(macro_clock)
+  );
+
   fakeram_256x128 u_macro (
-    .clk(clk),
+    .clk(macro_clock),
     .ce_in(ce),
     .we_in(we),
     .addr_in(addr),
diff -ruN a/rtl/gce_sram_64x256.sv b/rtl/gce_sram_64x256.sv
--- a/rtl/gce_sram_64x256.sv
+++ b/rtl/gce_sram_64x256.sv
@@ -2,6 +2,7 @@
 
 module gce_sram_64x256 (
   input  logic           clk,
+  input  logic           test_enable,
   input  logic           ce,
   input  logic           we,
   input  logic [5:0]     addr,
@@ -9,8 +10,19 @@
   output logic [255:0]   rdata
 );
 
+  // The macro's clock runs only on a cycle that reads or writes it, and
+  // always in scan shift; its read data is used only after such a cycle
+  logic macro_clock;
+
+  gce_clock_gate u_clock_gate (
+    .clk_in(clk),
+    .enable(ce),
+    .test_enable(test_enable),
+    .clk_out(macro_clock)
+  );
+
   fakeram7_64x256 u_macro (
-    .clk(clk),
+    .clk(macro_clock),
     .ce_in(ce),
     .we_in(we),
     .addr_in(addr),
