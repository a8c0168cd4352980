--- a/rtl/dms_cfg_regs.sv
+++ b/rtl/dms_cfg_regs.sv
@@ -108,8 +108,11 @@
   logic        bist_done_last;
   logic        bist_end;
   logic        clear_bist_end;
-  logic [3:0]  irq_enable;
-  logic [3:0]  irq_cause;
+  logic        busy_last;
+  logic        idle;
+  logic        clear_idle;
+  logic [4:0]  irq_enable;
+  logic [4:0]  irq_cause;
   logic [31:0] bist_word;
   logic [31:0] status_word;
   logic [31:0] local_rdata;
@@ -304,8 +307,29 @@
     end
   end
 
+  // Keep the idle report
+  // Busy, as read, falling while configured reads 1 sets the bit one cycle later. Configured rises one pixel
+  // clock before busy falls at a commit and passes the same synchronizer, so the fall that follows a pixel
+  // reset before its automatic set is committed is not reported. A clear that meets a new fall leaves the
+  // bit set. Writing bit 8 of STATUS needs no pixel domain, as with bits 0 and 7.
+  assign clear_idle = host_done & ~host_failed & cfg_we & hit_status & cfg_wdata[8];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      busy_last <= 1'b0;
+      idle <= 1'b0;
+    end else begin
+      busy_last <= busy_seen;
+      if (busy_last & ~busy_seen & configured_seen) begin
+        idle <= 1'b1;
+      end else if (clear_idle) begin
+        idle <= 1'b0;
+      end
+    end
+  end
+
   // Hold the interrupt enables
-  // One bit for each cause, in the cause's STATUS position: 0, 1, 2 and 7.
+  // One bit for each cause, in the cause's STATUS position: 0, 1, 2, 7 and 8.
   dms_clock_gate u_irq_enable_gate (
     .clk         (clk),
     .enable      (write_irq_enable),
@@ -315,15 +339,15 @@
 
   always_ff @(posedge irq_enable_gclk or negedge rst_n) begin
     if (!rst_n) begin
-      irq_enable <= 4'd0;
+      irq_enable <= 5'd0;
     end else begin
-      irq_enable <= {cfg_wdata[7], cfg_wdata[2:0]};
+      irq_enable <= {cfg_wdata[8:7], cfg_wdata[2:0]};
     end
   end
 
   // Drive the interrupt
   // A level from a flop: high while a cause is pending and enabled, one cycle after both hold.
-  assign irq_cause = {bist_end, bist_drop_seen, stream_error_seen, error};
+  assign irq_cause = {idle, bist_end, bist_drop_seen, stream_error_seen, error};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -335,7 +359,7 @@
 
   // Assemble the read words
   assign bist_word = {6'd0, bist_fail_mask_seen, 13'd0, bist_fail_seen, bist_done_seen, bist_running_seen};
-  assign status_word = {24'd0, bist_end, configured_seen, busy_seen, ~pix_ready, swap_pending_seen, bist_drop_seen, stream_error_seen, error};
+  assign status_word = {23'd0, idle, bist_end, configured_seen, busy_seen, ~pix_ready, swap_pending_seen, bist_drop_seen, stream_error_seen, error};
 
   always_comb begin
     case (cfg_addr)
@@ -345,7 +369,7 @@
       ADDR_LAST_LINE: local_rdata = {21'd0, last_line};
       ADDR_BIST: local_rdata = bist_word;
       ADDR_STATUS: local_rdata = status_word;
-      ADDR_IRQ_ENABLE: local_rdata = {24'd0, irq_enable[3], 4'd0, irq_enable[2:0]};
+      ADDR_IRQ_ENABLE: local_rdata = {23'd0, irq_enable[4:3], 4'd0, irq_enable[2:0]};
       default: local_rdata = 32'd0;
     endcase
   end
--- a/rtl/dms_revision.sv
+++ b/rtl/dms_revision.sv
@@ -1,8 +1,9 @@
 // Revision cells of ID's revision byte
 //
 // Each bit of ID[7:0] has a pair of tie cells, one high and one low, placed side by side in the layout.
-// The bit's net is taken from the cell of its pair that gives the present revision, 0x02, so that a later
+// The bit's net is taken from the cell of its pair that gives the present revision, 0x03, so that a later
 // change in metal alone can set another revision by moving a bit's net to the other cell of its pair.
+// Revision 0x03 moved bit 0's net from its tielo to its tiehi.
 // Synthesis keeps this module's cells (set_dont_touch), so the value is not folded into the read
 // multiplexer, and the unused cell of each pair stays in the layout with its output open.
 
@@ -10,8 +11,8 @@
   output logic [7:0] revision
 );
 
-  sg13g2_tielo u_bit0_lo (.L_LO(revision[0]));
-  sg13g2_tiehi u_bit0_hi (.L_HI());
+  sg13g2_tielo u_bit0_lo (.L_LO());
+  sg13g2_tiehi u_bit0_hi (.L_HI(revision[0]));
   sg13g2_tiehi u_bit1_hi (.L_HI(revision[1]));
   sg13g2_tielo u_bit1_lo (.L_LO());
   sg13g2_tielo u_bit2_lo (.L_LO(revision[2]));
