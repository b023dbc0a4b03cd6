diff -ru a/rtl/cdr_coef_store.v b/rtl/cdr_coef_store.v
--- a/rtl/cdr_coef_store.v
+++ b/rtl/cdr_coef_store.v
@@ -6,6 +6,8 @@
 module cdr_coef_store (
     input  wire        clk,
     input  wire        rst,
+    input  wire        scan_en,
+    input  wire        scan_mode,
 
     // P0 read and P1 taps
     input  wire        read_issue,
@@ -42,6 +44,8 @@
 
     cdr_sram_1rw u_ram (
         .clk             (clk),
+        .scan_en         (scan_en),
+        .scan_mode       (scan_mode),
         .enable          (ram_enable),
         .write           (ram_write),
         .address         (ram_address),
diff -ru a/rtl/cdr_lane.v b/rtl/cdr_lane.v
--- a/rtl/cdr_lane.v
+++ b/rtl/cdr_lane.v
@@ -7,6 +7,7 @@
     input  wire         clk,
     input  wire         rst,
     input  wire         scan_en,
+    input  wire         scan_mode,
 
     // configuration
     input  wire [8:0]   cfg_t0,
@@ -230,6 +231,8 @@
     cdr_sample_buffer u_buffer (
         .clk                (clk),
         .rst                (rst),
+        .scan_en            (scan_en),
+        .scan_mode          (scan_mode),
         .start              (start),
         .draining           (draining),
         .segment_active     (segment_active),
@@ -266,6 +269,8 @@
     cdr_coef_store u_coef (
         .clk             (clk),
         .rst             (rst),
+        .scan_en         (scan_en),
+        .scan_mode       (scan_mode),
         .read_issue      (issue),
         .read_phase      (p0_coef_phase),
         .taps            (taps),
diff -ru a/rtl/cdr_sample_buffer.v b/rtl/cdr_sample_buffer.v
--- a/rtl/cdr_sample_buffer.v
+++ b/rtl/cdr_sample_buffer.v
@@ -6,6 +6,8 @@
 module cdr_sample_buffer (
     input  wire         clk,
     input  wire         rst,
+    input  wire         scan_en,
+    input  wire         scan_mode,
 
     // lane control
     input  wire         start,
@@ -258,6 +260,8 @@
 
     cdr_sram_1r1w u_even (
         .clk                (clk),
+        .scan_en            (scan_en),
+        .scan_mode          (scan_mode),
         .read_enable        (even_read_enable),
         .read_address       ({read_segment, even_word}),
         .read_data          (even_read_data),
@@ -274,6 +278,8 @@
 
     cdr_sram_1r1w u_odd (
         .clk                (clk),
+        .scan_en            (scan_en),
+        .scan_mode          (scan_mode),
         .read_enable        (odd_read_enable),
         .read_address       ({read_segment, read_word[4:1]}),
         .read_data          (odd_read_data),
diff -ru a/rtl/cdr_sram_1r1w.v b/rtl/cdr_sram_1r1w.v
--- a/rtl/cdr_sram_1r1w.v
+++ b/rtl/cdr_sram_1r1w.v
@@ -1,11 +1,15 @@
 // ============================================================================
 // cdr_sram_1r1w.v
-// Sample bank wrapper with BIST multiplexer
+// Sample bank wrapper with BIST multiplexer and scan block
 // ============================================================================
 
 module cdr_sram_1r1w (
     input  wire        clk,
 
+    // scan control
+    input  wire        scan_en,
+    input  wire        scan_mode,
+
     // functional ports
     input  wire        read_enable,
     input  wire [6:0]  read_address,
@@ -23,6 +27,8 @@
     input  wire [63:0] bist_write_data
 );
 
+    wire        selected_read_enable;
+    wire        selected_write_enable;
     wire        macro_read_enable;
     wire [6:0]  macro_read_address;
     wire        macro_write_enable;
@@ -30,11 +36,18 @@
     wire [63:0] macro_write_data;
 
     // BIST multiplexer
-    assign macro_read_enable   = bist_select ? bist_read_enable   : read_enable;
-    assign macro_read_address  = bist_select ? bist_read_address  : read_address;
-    assign macro_write_enable  = bist_select ? bist_write_enable  : write_enable;
-    assign macro_write_address = bist_select ? bist_write_address : write_address;
-    assign macro_write_data    = bist_select ? bist_write_data    : write_data;
+    assign selected_read_enable  = bist_select ? bist_read_enable   : read_enable;
+    assign macro_read_address    = bist_select ? bist_read_address  : read_address;
+    assign selected_write_enable = bist_select ? bist_write_enable  : write_enable;
+    assign macro_write_address   = bist_select ? bist_write_address : write_address;
+    assign macro_write_data      = bist_select ? bist_write_data    : write_data;
+
+    // Scan blocking
+    // A load neither reads nor writes the bank. Captures read it but never
+    // write it, so its contents stay those of the test's set-up in every
+    // pattern and no read meets a write.
+    assign macro_write_enable = selected_write_enable & ~(scan_mode | scan_en);
+    assign macro_read_enable  = selected_read_enable & ~scan_en;
 
     fakeregfile_128x64 u_macro (
         .rclk      (clk),
diff -ru a/rtl/cdr_sram_1rw.v b/rtl/cdr_sram_1rw.v
--- a/rtl/cdr_sram_1rw.v
+++ b/rtl/cdr_sram_1rw.v
@@ -1,11 +1,15 @@
 // ============================================================================
 // cdr_sram_1rw.v
-// Coefficient RAM wrapper with BIST multiplexer
+// Coefficient RAM wrapper with BIST multiplexer and scan block
 // ============================================================================
 
 module cdr_sram_1rw (
     input  wire        clk,
 
+    // scan control
+    input  wire        scan_en,
+    input  wire        scan_mode,
+
     // functional port
     input  wire        enable,
     input  wire        write,
@@ -21,17 +25,25 @@
     input  wire [63:0] bist_write_data
 );
 
+    wire        selected_enable;
+    wire        selected_write;
     wire        macro_enable;
     wire        macro_write;
     wire [6:0]  macro_address;
     wire [63:0] macro_write_data;
 
     // BIST multiplexer
-    assign macro_enable     = bist_select ? bist_enable     : enable;
-    assign macro_write      = bist_select ? bist_write      : write;
+    assign selected_enable  = bist_select ? bist_enable     : enable;
+    assign selected_write   = bist_select ? bist_write      : write;
     assign macro_address    = bist_select ? bist_address    : address;
     assign macro_write_data = bist_select ? bist_write_data : write_data;
 
+    // Scan blocking
+    // A load neither reads nor writes the RAM, and captures only read it.
+    // A write in a capture becomes a read of the same word.
+    assign macro_enable = selected_enable & ~scan_en;
+    assign macro_write  = selected_write & ~(scan_mode | scan_en);
+
     fakeram7_128x64 u_macro (
         .clk     (clk),
         .ce_in   (macro_enable),
diff -ru a/rtl/delphinium_cdr.v b/rtl/delphinium_cdr.v
--- a/rtl/delphinium_cdr.v
+++ b/rtl/delphinium_cdr.v
@@ -279,6 +279,7 @@
             .clk            (core_clk),
             .rst            (core_rst),
             .scan_en        (scan_en),
+            .scan_mode      (scan_mode),
             .cfg_t0         (cfg_t0[9*l +: 9]),
             .cfg_t1         (cfg_t1[9*l +: 9]),
             .cfg_t2         (cfg_t2[9*l +: 9]),
