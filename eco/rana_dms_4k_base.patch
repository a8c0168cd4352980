diff --git a/rtl/dms_cfg_regs.sv b/rtl/dms_cfg_regs.sv
index 38d3055..f3f1656 100644
--- a/rtl/dms_cfg_regs.sv
+++ b/rtl/dms_cfg_regs.sv
@@ -74,18 +74,16 @@ module dms_cfg_regs #(
   logic        bist_done_seen;
   logic        bist_fail_seen;
   logic [9:0]  bist_fail_mask_seen;
-  logic [2:0]  status_valid;
+  logic [1:0]  status_valid;
   logic        pix_settled;
   logic        pix_settled_last;
-  logic        queue_set;
-  logic        refuse_settle;
+  logic        apply_queued;
   logic        armed;
   logic        sending;
   logic        waiting;
   logic        automatic_apply;
   logic [2:0]  host_op;
   logic        host_access;
-  logic        hold_bridge;
   logic        hit_mode;
   logic        hit_width;
   logic        hit_last_line;
@@ -160,12 +158,7 @@ module dms_cfg_regs #(
 
   // Accept a host request
   // A request that is still high after its acknowledge is taken again only after it has been low for a cycle.
-  // An access that needs the pixel domain waits while the pixel status is not yet read after a configuration
-  // reset. When that status then shows that the pixel domain needs its set, the access is refused as the set starts,
-  // so that it neither goes ahead of the set nor waits behind it.
-  assign hold_bridge = needs_bridge & pix_ready & ~status_valid[1];
-  assign refuse_settle = needs_bridge & queue_set & ~status_valid[2];
-  assign host_access = cfg_req & armed & ~sending & ~waiting & (~start_automatic | refuse_settle) & ~hold_bridge;
+  assign host_access = cfg_req & armed & ~sending & ~waiting & ~start_automatic;
 
   // Check the width
   assign width_valid = (cfg_wdata[2:0] == 3'd0) & (cfg_wdata[WIDTH_BITS-1:0] >= WIDTH_MIN)
@@ -179,8 +172,8 @@ module dms_cfg_regs #(
   assign bist_start_write = cfg_we & hit_bist & cfg_wdata[0];
   assign status_clear_pixel = cfg_we & hit_status & (cfg_wdata[2:1] != 2'd0);
   assign needs_bridge = hit_map | (cfg_we & hit_apply) | bist_start_write | status_clear_pixel;
-  assign start_bridge = host_access & needs_bridge & pix_ready & ~refuse_settle;
-  assign refused_local = (needs_bridge & (~pix_ready | refuse_settle)) | (cfg_we & hit_width & ~width_valid);
+  assign start_bridge = host_access & needs_bridge & pix_ready;
+  assign refused_local = (needs_bridge & ~pix_ready) | (cfg_we & hit_width & ~width_valid);
   assign local_done = host_access & ~start_bridge;
 
   // Pick the bridge operation
@@ -197,40 +190,34 @@ module dms_cfg_regs #(
   end
 
   // Mark the pixel status as read
-  // The status synchronizer starts again with this domain's reset, so configured is known two edges after it. The
-  // third bit marks the cycles after the first in which it is known.
+  // The status synchronizer starts again with this domain's reset, so configured is known two edges after it.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      status_valid <= 3'b000;
+      status_valid <= 2'b00;
     end else begin
-      status_valid <= {status_valid[1:0], 1'b1};
+      status_valid <= {status_valid[0], 1'b1};
     end
   end
 
   assign pix_settled = pix_ready & status_valid[1];
 
-  // Send the set after each pixel reset
+  // Queue an apply after each pixel reset
   // The pixel domain comes out of reset with no settings, so the set is sent again once its release is seen. After
   // a configuration reset alone the pixel domain still reports its settings, and nothing is sent, unless the set
-  // sent after a pixel reset was cut before its commit. The set starts in the cycle in which the need is seen,
-  // ahead of any host access. The bridge is idle then: in the cycle before, either the pixel domain was seen in
-  // reset, which ends any access, or the status was not yet read, which holds every access that needs the pixel
-  // domain.
-  assign queue_set = pix_settled & ~pix_settled_last & ~configured_seen;
-  assign start_automatic = queue_set;
+  // sent after a pixel reset was cut before its commit.
+  assign start_automatic = apply_queued & pix_ready & ~sending & ~waiting;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       pix_settled_last <= 1'b0;
+      apply_queued <= 1'b0;
     end else begin
       pix_settled_last <= pix_settled;
-    end
-  end
-
-  // Check that the set never meets an access in flight
-  always_ff @(posedge clk) begin
-    if (rst_n && start_automatic) begin
-      set_with_bridge_idle : assert (!sending && !waiting);
+      if (pix_settled & ~pix_settled_last & ~configured_seen) begin
+        apply_queued <= 1'b1;
+      end else if (start_automatic) begin
+        apply_queued <= 1'b0;
+      end
     end
   end
 
