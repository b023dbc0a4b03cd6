diff -ru a/rtl/cdr_ahb_bridge.v b/rtl/cdr_ahb_bridge.v
--- a/rtl/cdr_ahb_bridge.v
+++ b/rtl/cdr_ahb_bridge.v
@@ -19,6 +19,7 @@
     // core half
     input  wire        clk,
     input  wire        rst,
+    input  wire        ahb_rst_n,
     output wire        csr_req,
     output wire        csr_write,
     output wire [15:0] csr_addr,
@@ -113,10 +114,11 @@
 
 wire        ahb_alive_core;
 wire        request_core;
-reg  [2:0]  hold_line;
+wire        ahb_reset_core;
+reg  [1:0]  request_delay;
+reg  [4:0]  hold_line;
 reg         busy;
 reg         owned;
-reg         csr_req_q;
 reg         csr_write_q;
 reg  [15:0] csr_addr_q;
 reg  [31:0] csr_wdata_q;
@@ -135,21 +137,46 @@
     .q   (request_core)
 );
 
+// The AHB half takes the write data and toggles the request at one edge,
+// two edges before its own synchronized reset could tell that the master was
+// reset before that edge. The core half therefore watches the reset pin
+// through a synchronizer of its own and acts on a toggle two cycles after it
+// arrives, by which time a pin that fell before the toggle shows here, and
+// drops such an access. The pin's path to this synchronizer is held within
+// one core period by the constraints.
+cdr_sync u_ahb_reset_sync (
+    .clk (clk),
+    .rst (rst),
+    .d   (~ahb_rst_n),
+    .q   (ahb_reset_core)
+);
+
+always @(posedge clk) begin
+    if (rst) begin
+        request_delay <= 2'b00;
+    end else begin
+        request_delay <= {request_delay[0], request_core};
+    end
+end
+
+wire request_late = request_delay[1];
+
 // ----------------------------------------------------------------------------
 // Hold
 // ----------------------------------------------------------------------------
 
-// The hold lasts three cycles past both resets, so that the request
-// synchronizer has refilled before the acknowledge stops tracking it.
+// The hold lasts five cycles past both resets, so that the request
+// synchronizer and the delay after it have refilled before the acknowledge
+// stops tracking the request.
 always @(posedge clk) begin
     if (rst | ~ahb_alive_core) begin
-        hold_line <= 3'b111;
+        hold_line <= 5'b11111;
     end else begin
-        hold_line <= {hold_line[1:0], 1'b0};
+        hold_line <= {hold_line[3:0], 1'b0};
     end
 end
 
-wire hold = hold_line[2];
+wire hold = hold_line[4];
 
 always @(posedge clk) begin
     if (hold) begin
@@ -163,7 +190,7 @@
 // Register access
 // ----------------------------------------------------------------------------
 
-wire start_event = ~hold & ~busy & (request_core != ack_toggle);
+wire start_event = ~hold & ~busy & ~ahb_reset_core & (request_late != ack_toggle);
 
 // An access still open in the register block when the hold began is let
 // finish there, but its answer is dropped.
@@ -181,34 +208,31 @@
 // replayed or invented, and an answer sent meanwhile reads as an error.
 always @(posedge clk) begin
     if (hold) begin
-        ack_toggle   <= request_core;
+        ack_toggle   <= request_late;
         owned        <= 1'b0;
         result_rdata <= 32'd0;
         result_error <= 1'b1;
-        csr_req_q    <= 1'b0;
         csr_write_q  <= 1'b0;
         csr_addr_q   <= 16'd0;
         csr_wdata_q  <= 32'd0;
     end else if (start_event) begin
         owned       <= 1'b1;
-        csr_req_q   <= 1'b1;
         csr_write_q <= held_write;
         csr_addr_q  <= held_addr;
         csr_wdata_q <= held_wdata;
-    end else begin
-        csr_req_q <= 1'b0;
-        if (csr_ack & owned) begin
-            ack_toggle   <= ~ack_toggle;
-            owned        <= 1'b0;
-            result_rdata <= csr_rdata;
-            result_error <= csr_error;
-        end
+    end else if (csr_ack & owned) begin
+        ack_toggle   <= ~ack_toggle;
+        owned        <= 1'b0;
+        result_rdata <= csr_rdata;
+        result_error <= csr_error;
     end
 end
 
-assign csr_req   = csr_req_q;
-assign csr_write = csr_write_q;
-assign csr_addr  = csr_addr_q;
-assign csr_wdata = csr_wdata_q;
+// The register block sees the access in the cycle that starts it, straight
+// from the held access, and from the core's copy while it is open.
+assign csr_req   = start_event;
+assign csr_write = start_event ? held_write : csr_write_q;
+assign csr_addr  = start_event ? held_addr  : csr_addr_q;
+assign csr_wdata = start_event ? held_wdata : csr_wdata_q;
 
 endmodule
diff -ru a/rtl/cdr_lane.v b/rtl/cdr_lane.v
--- a/rtl/cdr_lane.v
+++ b/rtl/cdr_lane.v
@@ -42,6 +42,7 @@
     input  wire         blk_valid,
     input  wire [2:0]   blk_segment,
     input  wire [255:0] blk_data,
+    input  wire         blk_answer,
     output wire         blk_ready,
 
     // records
@@ -243,6 +244,7 @@
         .blk_valid          (blk_valid),
         .blk_segment        (blk_segment),
         .blk_data           (blk_data),
+        .blk_answer         (blk_answer),
         .blk_ready          (blk_ready),
         .discard            (sts_discard),
         .read_segment       (p0_segment),
diff -ru a/rtl/cdr_sample_buffer.v b/rtl/cdr_sample_buffer.v
--- a/rtl/cdr_sample_buffer.v
+++ b/rtl/cdr_sample_buffer.v
@@ -24,6 +24,7 @@
     input  wire         blk_valid,
     input  wire [2:0]   blk_segment,
     input  wire [255:0] blk_data,
+    input  wire         blk_answer,
     output wire         blk_ready,
     output wire         discard,
 
@@ -61,7 +62,6 @@
 
     wire [23:0] head_flat;
     wire [31:0] valid_flat;
-    wire [31:0] requested_flat;
     wire [7:0]  eligible;
     wire [7:0]  requested_nonzero;
 
@@ -116,7 +116,6 @@
 
             assign head_flat[3*s +: 3]      = head;
             assign valid_flat[4*s +: 4]     = valid_count;
-            assign requested_flat[4*s +: 4] = requested;
             assign requested_nonzero[s]     = |requested;
             assign segment_full[s]          = valid_count[3];
         end
@@ -168,7 +167,6 @@
     // Block write engine
     // ------------------------------------------------------------------------
 
-    wire [3:0]  blk_requested;
     wire [2:0]  blk_head;
     wire [3:0]  blk_valid_count;
     wire [2:0]  blk_block;
@@ -176,12 +174,11 @@
     wire        blk_consume;
     wire        blk_write;
 
-    assign blk_requested   = requested_flat[4*blk_segment +: 4];
     assign blk_head        = head_flat[3*blk_segment +: 3];
     assign blk_valid_count = valid_flat[4*blk_segment +: 4];
     assign blk_block       = blk_head + blk_valid_count[2:0];
     assign blk_take        = blk_valid & ~engine_second;
-    assign blk_consume     = |blk_requested;
+    assign blk_consume     = blk_answer;
     assign blk_write       = blk_take & blk_consume & ~draining;
 
     // first half: words 4b and 4b+1, second half: words 4b+2 and 4b+3
diff -ru a/rtl/cdr_sample_ingress.v b/rtl/cdr_sample_ingress.v
--- a/rtl/cdr_sample_ingress.v
+++ b/rtl/cdr_sample_ingress.v
@@ -31,13 +31,14 @@
     output wire [LANES-1:0]      blk_valid,
     output wire [3*LANES-1:0]    blk_segment,
     output wire [256*LANES-1:0]  blk_data,
+    output wire [LANES-1:0]      blk_answer,
     input  wire [LANES-1:0]      blk_ready,
 
     // lane tag out of range
     output wire                  discard
 );
 
-localparam         ENTRY      = 2 + 3 + 256;
+localparam         ENTRY      = 1 + 2 + 3 + 256;
 localparam [2:0]   LANE_COUNT = LANES[2:0];
 
 // ============================================================================
@@ -52,7 +53,8 @@
 reg  [ENTRY-1:0] in_tail;
 reg              ready_q;
 
-wire [ENTRY-1:0] in_entry = {smp_lane, smp_segment, smp_data};
+wire             port_answer;
+wire [ENTRY-1:0] in_entry = {port_answer, smp_lane, smp_segment, smp_data};
 wire             in_push  = smp_valid & ready_q;
 wire             in_pop;
 
@@ -93,8 +95,9 @@
 // Dispatch to lane FIFOs
 // ============================================================================
 
-wire [1:0]       head_lane    = in_head[ENTRY-1:ENTRY-2];
-wire [2:0]       head_segment = in_head[ENTRY-3:ENTRY-5];
+wire             head_answer  = in_head[ENTRY-1];
+wire [1:0]       head_lane    = in_head[ENTRY-2:ENTRY-3];
+wire [2:0]       head_segment = in_head[ENTRY-4:ENTRY-6];
 wire [255:0]     head_data    = in_head[255:0];
 wire [LANES-1:0] fifo_full;
 wire             head_in_range;
@@ -166,6 +169,27 @@
             end
         end
 
+        // whether each entry answers a request, beside the entries
+        reg head_answered;
+        reg tail_answered;
+
+        always @(posedge clk) begin
+            if (rst) begin
+                head_answered <= 1'b0;
+                tail_answered <= 1'b0;
+            end else begin
+                if (pop & tail_valid) begin
+                    head_answered <= tail_answered;
+                end else if (push & (~head_valid | pop)) begin
+                    head_answered <= head_answer;
+                end
+                if (push & head_valid & (tail_valid == pop)) begin
+                    tail_answered <= head_answer;
+                end
+            end
+        end
+
+        assign blk_answer[l]              = head_answered;
         assign fifo_full[l]               = tail_valid;
         assign blk_valid[l]               = head_valid;
         assign blk_segment[3*l +: 3]      = head[258:256];
@@ -251,4 +275,43 @@
 assign smp_req_lane    = request_head[4:3];
 assign smp_req_segment = request_head[2:0];
 
+// ============================================================================
+// Requests accepted and not yet answered
+// ============================================================================
+
+// A block answers a request only if the port accepted a request of its lane
+// and segment at an earlier edge that no block has answered yet. This is
+// decided as the block is taken at the port, and the decision travels with
+// the block, because the lane sees the block only after the input buffer and
+// its FIFO, by when a request that was waiting may have been accepted.
+wire [4:0]  port_key = {smp_lane, smp_segment};
+wire [31:0] owed_nonzero;
+
+genvar key;
+generate
+    for (key = 0; key < 32; key = key + 1) begin : answer_owed
+        if (key < 8 * LANES) begin : counted
+            localparam [4:0] KEY = key;
+
+            reg  [3:0] owed;
+            wire       accepted = request_pop & (request_head == KEY);
+            wire       answered = in_push & (port_key == KEY) & (|owed);
+
+            always @(posedge clk) begin
+                if (rst) begin
+                    owed <= 4'd0;
+                end else begin
+                    owed <= owed + {3'b000, accepted} - {3'b000, answered};
+                end
+            end
+
+            assign owed_nonzero[key] = |owed;
+        end else begin : unused
+            assign owed_nonzero[key] = 1'b0;
+        end
+    end
+endgenerate
+
+assign port_answer = owed_nonzero[port_key];
+
 endmodule
diff -ru a/rtl/cdr_tap.v b/rtl/cdr_tap.v
--- a/rtl/cdr_tap.v
+++ b/rtl/cdr_tap.v
@@ -50,20 +50,12 @@
 // Test reset
 // ----------------------------------------------------------------------------
 
-// The clear asserts at once and releases on TCK. In scan mode it is held
-// inactive so that the tester controls these flops.
-wire      trst_gated_n = trst_n | scan_mode;
-reg [1:0] release_sync;
-
-always @(posedge tck or negedge trst_gated_n) begin
-    if (!trst_gated_n) begin
-        release_sync <= 2'b00;
-    end else begin
-        release_sync <= {release_sync[0], 1'b1};
-    end
-end
-
-wire clear_n = release_sync[1] | scan_mode;
+// TRST clears the controller, the instruction register, the request and
+// TDO at once. TMS is held at 1 while TRST rises, so each of them would take
+// its cleared value at the first edge anyway and the release needs no
+// synchronizer. In scan mode the clear is held inactive so that the tester
+// controls these flops.
+wire clear_n = trst_n | scan_mode;
 
 // ----------------------------------------------------------------------------
 // Controller
@@ -134,6 +126,7 @@
 
 reg        request_q;
 reg [11:0] mask_q;
+reg        mask_held;
 reg [31:0] dr_shift;
 
 always @(posedge tck) begin
@@ -142,7 +135,7 @@
     end else if (state == CAPTURE_DR) begin
         case (ir)
             IDCODE:       dr_shift <= ID_VALUE;
-            MBIST_CTRL:   dr_shift <= {19'd0, mask_q, request_q};
+            MBIST_CTRL:   dr_shift <= {19'd0, mask_q & {12{mask_held}}, request_q};
             MBIST_STATUS: dr_shift <= {16'd0, bist_status};
             default:      dr_shift <= 32'd0;
         endcase
@@ -162,20 +155,40 @@
 
 wire ctrl_update = (state == UPDATE_DR) & (ir == MBIST_CTRL);
 
+wire request_raise = ctrl_update & dr_shift[0] & ~request_q & ~bist_ack;
+
 // A new request is raised only after the last acknowledge has fallen, which
 // keeps the four-phase handshake in order after a test reset.
 always @(posedge tck or negedge clear_n) begin
     if (!clear_n) begin
         request_q <= 1'b0;
-        mask_q    <= 12'd0;
     end else if (state == RESET) begin
         request_q <= 1'b0;
-        mask_q    <= 12'd0;
     end else if (request_q & bist_ack) begin
         request_q <= 1'b0;
-    end else if (ctrl_update & dr_shift[0] & ~request_q & ~bist_ack) begin
+    end else if (request_raise) begin
         request_q <= 1'b1;
-        mask_q    <= dr_shift[12:1];
+    end
+end
+
+// The core can take the mask until its synchronizer shows the request low,
+// up to three core cycles after the request falls, also when a test reset
+// lowers the request at once. The mask therefore changes only with a new
+// request and no reset clears it. The flag beside it clears with the
+// request and hides the mask from Capture-DR, which reads 0 after a reset.
+always @(posedge tck) begin
+    if (request_raise) begin
+        mask_q <= dr_shift[12:1];
+    end
+end
+
+always @(posedge tck or negedge clear_n) begin
+    if (!clear_n) begin
+        mask_held <= 1'b0;
+    end else if (state == RESET) begin
+        mask_held <= 1'b0;
+    end else if (request_raise) begin
+        mask_held <= 1'b1;
     end
 end
 
diff -ru a/rtl/delphinium_cdr.v b/rtl/delphinium_cdr.v
--- a/rtl/delphinium_cdr.v
+++ b/rtl/delphinium_cdr.v
@@ -131,6 +131,7 @@
     .ahb_error (bridge_error),
     .clk       (core_clk),
     .rst       (core_rst),
+    .ahb_rst_n (ahb_hresetn),
     .csr_req   (csr_req),
     .csr_write (csr_write),
     .csr_addr  (csr_addr),
@@ -171,6 +172,7 @@
 wire [LANES-1:0]     blk_valid;
 wire [3*LANES-1:0]   blk_segment;
 wire [256*LANES-1:0] blk_data;
+wire [LANES-1:0]     blk_answer;
 wire [LANES-1:0]     blk_ready;
 wire                 ingress_discard;
 
@@ -264,6 +266,7 @@
     .blk_valid        (blk_valid),
     .blk_segment      (blk_segment),
     .blk_data         (blk_data),
+    .blk_answer       (blk_answer),
     .blk_ready        (blk_ready),
     .discard          (ingress_discard)
 );
@@ -306,6 +309,7 @@
             .blk_valid      (blk_valid[l]),
             .blk_segment    (blk_segment[3*l +: 3]),
             .blk_data       (blk_data[256*l +: 256]),
+            .blk_answer     (blk_answer[l]),
             .blk_ready      (blk_ready[l]),
             .advance        (advance),
             .rec_valid      (rec_valid[l]),
