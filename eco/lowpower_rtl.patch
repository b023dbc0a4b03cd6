diff -ru a/rtl/cdr_csr.v b/rtl/cdr_csr.v
--- a/rtl/cdr_csr.v
+++ b/rtl/cdr_csr.v
@@ -8,6 +8,7 @@
 ) (
     input  wire                 clk,
     input  wire                 rst,
+    input  wire                 scan_en,
 
     // bridge
     input  wire                 req,
@@ -213,7 +214,17 @@
 
 generate
     for (l = 0; l < LANES; l = l + 1) begin : coef_hold
-        always @(posedge clk) begin
+        wire hold_clk;
+
+        // Clocked only when written
+        cdr_clock_gate u_gate (
+            .clk         (clk),
+            .enable      (rst | (low_write & (coef_lane == l))),
+            .test_enable (scan_en),
+            .gated_clk   (hold_clk)
+        );
+
+        always @(posedge hold_clk) begin
             if (rst) begin
                 coef_low[l] <= 32'd0;
             end else if (low_write & (coef_lane == l)) begin
@@ -247,8 +258,17 @@
         reg  [31:0] read_value;
 
         wire select = lane_write & lane_select[l];
+        wire registers_clk;
+
+        // Clocked only when written
+        cdr_clock_gate u_gate (
+            .clk         (clk),
+            .enable      (rst | select),
+            .test_enable (scan_en),
+            .gated_clk   (registers_clk)
+        );
 
-        always @(posedge clk) begin
+        always @(posedge registers_clk) begin
             if (rst) begin
                 t0         <= 9'd0;
                 t1         <= 9'd0;
diff -ru a/rtl/cdr_sample_ingress.v b/rtl/cdr_sample_ingress.v
--- a/rtl/cdr_sample_ingress.v
+++ b/rtl/cdr_sample_ingress.v
@@ -8,6 +8,7 @@
 ) (
     input  wire                  clk,
     input  wire                  rst,
+    input  wire                  scan_en,
 
     // sample returns
     input  wire                  smp_valid,
@@ -150,16 +151,42 @@
             end
         end
 
-        always @(posedge clk) begin
+        // Each entry is clocked only in the cycles in which it loads.
+        wire head_load = (pop & tail_valid) | (push & (~head_valid | pop));
+        wire tail_load = push & head_valid & (tail_valid == pop);
+        wire head_clk;
+        wire tail_clk;
+
+        cdr_clock_gate u_head_gate (
+            .clk         (clk),
+            .enable      (rst | head_load),
+            .test_enable (scan_en),
+            .gated_clk   (head_clk)
+        );
+
+        cdr_clock_gate u_tail_gate (
+            .clk         (clk),
+            .enable      (rst | tail_load),
+            .test_enable (scan_en),
+            .gated_clk   (tail_clk)
+        );
+
+        always @(posedge head_clk) begin
             if (rst) begin
                 head <= 259'd0;
-                tail <= 259'd0;
             end else begin
                 if (pop & tail_valid) begin
                     head <= tail;
                 end else if (push & (~head_valid | pop)) begin
                     head <= {head_segment, head_data};
                 end
+            end
+        end
+
+        always @(posedge tail_clk) begin
+            if (rst) begin
+                tail <= 259'd0;
+            end else begin
                 if (push & head_valid & (tail_valid == pop)) begin
                     tail <= {head_segment, head_data};
                 end
diff -ru a/rtl/cdr_sram_1r1w.v b/rtl/cdr_sram_1r1w.v
--- a/rtl/cdr_sram_1r1w.v
+++ b/rtl/cdr_sram_1r1w.v
@@ -1,6 +1,6 @@
 // ============================================================================
 // cdr_sram_1r1w.v
-// Sample bank wrapper with BIST multiplexer and scan block
+// Sample bank wrapper with BIST multiplexer, scan block and clock gates
 // ============================================================================
 
 module cdr_sram_1r1w (
@@ -34,6 +34,8 @@
     wire        macro_write_enable;
     wire [6:0]  macro_write_address;
     wire [63:0] macro_write_data;
+    wire        read_clk;
+    wire        write_clk;
 
     // BIST multiplexer
     assign selected_read_enable  = bist_select ? bist_read_enable   : read_enable;
@@ -49,12 +51,33 @@
     assign macro_write_enable = selected_write_enable & ~(scan_mode | scan_en);
     assign macro_read_enable  = selected_read_enable & ~scan_en;
 
+    // Clock gates
+    // Each port's clock passes only the edges at which that port is enabled,
+    // so an idle port draws no clock power. The enables still reach the
+    // macro, and the edges that reach it with the enable high are those of
+    // the ungated clock. The test enables are tied low: in shift both enables
+    // are low, so the macro sees no edge, and in capture the gates pass the
+    // reads alone.
+    cdr_clock_gate u_read_gate (
+        .clk         (clk),
+        .enable      (macro_read_enable),
+        .test_enable (1'b0),
+        .gated_clk   (read_clk)
+    );
+
+    cdr_clock_gate u_write_gate (
+        .clk         (clk),
+        .enable      (macro_write_enable),
+        .test_enable (1'b0),
+        .gated_clk   (write_clk)
+    );
+
     fakeregfile_128x64 u_macro (
-        .rclk      (clk),
+        .rclk      (read_clk),
         .ren_in    (macro_read_enable),
         .raddr_in  (macro_read_address),
         .rdata_out (read_data),
-        .wclk      (clk),
+        .wclk      (write_clk),
         .wen_in    (macro_write_enable),
         .waddr_in  (macro_write_address),
         .wdata_in  (macro_write_data),
diff -ru a/rtl/cdr_sram_1rw.v b/rtl/cdr_sram_1rw.v
--- a/rtl/cdr_sram_1rw.v
+++ b/rtl/cdr_sram_1rw.v
@@ -1,6 +1,6 @@
 // ============================================================================
 // cdr_sram_1rw.v
-// Coefficient RAM wrapper with BIST multiplexer and scan block
+// Coefficient RAM wrapper with BIST multiplexer, scan block and clock gate
 // ============================================================================
 
 module cdr_sram_1rw (
@@ -31,6 +31,7 @@
     wire        macro_write;
     wire [6:0]  macro_address;
     wire [63:0] macro_write_data;
+    wire        macro_clk;
 
     // BIST multiplexer
     assign selected_enable  = bist_select ? bist_enable     : enable;
@@ -44,8 +45,21 @@
     assign macro_enable = selected_enable & ~scan_en;
     assign macro_write  = selected_write & ~(scan_mode | scan_en);
 
+    // Clock gate
+    // The clock passes only the edges at which the chip enable is high, so
+    // the RAM draws no clock power between accesses. The chip enable still
+    // reaches the macro, and the edges that reach it with the enable high are
+    // those of the ungated clock. The test enable is tied low: in shift the
+    // chip enable is low, so the RAM sees no edge.
+    cdr_clock_gate u_clock_gate (
+        .clk         (clk),
+        .enable      (macro_enable),
+        .test_enable (1'b0),
+        .gated_clk   (macro_clk)
+    );
+
     fakeram7_128x64 u_macro (
-        .clk     (clk),
+        .clk     (macro_clk),
         .ce_in   (macro_enable),
         .we_in   (macro_write),
         .addr_in (macro_address),
diff -ru a/rtl/delphinium_cdr.v b/rtl/delphinium_cdr.v
--- a/rtl/delphinium_cdr.v
+++ b/rtl/delphinium_cdr.v
@@ -202,6 +202,7 @@
 ) u_csr (
     .clk             (core_clk),
     .rst             (core_rst),
+    .scan_en         (scan_en),
     .req             (csr_req),
     .write           (csr_write),
     .addr            (csr_addr),
@@ -249,6 +250,7 @@
 ) u_ingress (
     .clk              (core_clk),
     .rst              (core_rst),
+    .scan_en          (scan_en),
     .smp_valid        (smp_valid),
     .smp_ready        (smp_ready),
     .smp_lane         (smp_lane),
