--- a/model/dms_model_pkg.sv
+++ b/model/dms_model_pkg.sv
@@ -29,13 +29,14 @@
   localparam bit [11:0] ADDR_IRQ_ENABLE = 12'h007;
   localparam bit [11:0] ADDR_MAP = 12'h100;
 
-  localparam bit [31:0] ID_VALUE = 32'h444D_5302;
+  // Revision 0x03 (release 1.5) adds the idle interrupt, bit 8 of STATUS and IRQ_ENABLE
+  localparam bit [31:0] ID_VALUE = 32'h444D_5303;
   localparam bit [31:0] MODE_MASK = 32'h0000_0003;
   localparam bit [31:0] WIDTH_MASK = 32'h0000_0FFF;
   localparam bit [31:0] LAST_LINE_MASK = 32'h0000_07FF;
   localparam bit [31:0] BIST_MASK = 32'h03FF_0007;
-  localparam bit [31:0] STATUS_MASK = 32'h0000_00FF;
-  localparam bit [31:0] IRQ_ENABLE_MASK = 32'h0000_0087;
+  localparam bit [31:0] STATUS_MASK = 32'h0000_01FF;
+  localparam bit [31:0] IRQ_ENABLE_MASK = 32'h0000_0187;
   localparam int WIDTH_RESET = 2048;
   localparam int LAST_LINE_RESET = 1535;
 
@@ -47,14 +48,17 @@
   localparam int STATUS_BUSY = 5;
   localparam int STATUS_CONFIGURED = 6;
   localparam int STATUS_BIST_END = 7;
+  localparam int STATUS_IDLE = 8;
 
   // Interrupt causes, each in its STATUS and IRQ_ENABLE position
-  localparam int CAUSES = 4;
-  localparam int CAUSE_BIT [CAUSES] = '{STATUS_ERROR, STATUS_STREAM_ERROR, STATUS_BIST_DROP, STATUS_BIST_END};
+  localparam int CAUSES = 5;
+  localparam int CAUSE_BIT [CAUSES] = '{STATUS_ERROR, STATUS_STREAM_ERROR, STATUS_BIST_DROP, STATUS_BIST_END,
+                                        STATUS_IDLE};
   localparam int CAUSE_ERROR = 0;
   localparam int CAUSE_STREAM_ERROR = 1;
   localparam int CAUSE_BIST_DROP = 2;
   localparam int CAUSE_BIST_END = 3;
+  localparam int CAUSE_IDLE = 4;
 
   localparam int BIST_RUNNING = 0;
   localparam int BIST_DONE = 1;
@@ -66,6 +70,28 @@
   localparam int FLUSH_LINES = 4;
   localparam int LATENCY_BOUND = 18;
 
+  // Idle report
+  // Every beat, padding and flush beats included, keeps the pixel domain busy for ten more clocks while the
+  // pipeline behind the frame timer drains. STATUS.idle sees an idle spell of three clk_pix clocks for certain.
+  localparam int DRAIN_CLOCKS = 10;
+  localparam int IDLE_SPELL_SEEN = 3;
+
+  // Clocks from the edge that takes the last beat of a frame to the edge at which busy falls
+  function automatic int idle_after_last_beat(int width);
+    return PADDING_BEATS + FLUSH_LINES * (width / 2 + PADDING_BEATS) + DRAIN_CLOCKS + 1;
+  endfunction
+
+  // Longest vertical blanking that leaves busy high from one frame into the next
+  // A start of frame taken B clocks after the last beat makes busy rise again at the edge after it.
+  function automatic int idle_quiet_blanking(int width);
+    return idle_after_last_beat(width) - 1;
+  endfunction
+
+  // Shortest vertical blanking at which every frame end is reported
+  function automatic int idle_report_blanking(int width);
+    return idle_after_last_beat(width) - 1 + IDLE_SPELL_SEEN;
+  endfunction
+
   // Pair tables as {dy, dx}, dy positive below, dx positive right
   localparam int BAYER_TAPS [8][4][2] = '{
     '{'{0, 1}, '{0, 2}, '{1, 1}, '{1, -1}},
@@ -561,6 +587,17 @@
           changes.delete(index);
     endfunction
 
+    // End every change that is still open after step m at m, as a reset that clears the level does
+    function void close_at(longint m);
+      foreach (changes[index]) begin
+        if (changes[index].hi > m) begin
+          changes[index].hi = (changes[index].lo > m) ? changes[index].lo : m;
+          if (step_keys)
+            changes[index].order_hi = changes[index].hi;
+        end
+      end
+    endfunction
+
     // Fold the changes that are complete by step m into the base
     function void fold(longint m);
       while (changes.size() > 0 && changes[0].hi <= m) begin
@@ -629,7 +666,8 @@
   // Interrupt of the configuration domain
   // Each cause is its STATUS bit as clk_cfg sees it, and each enable its IRQ_ENABLE bit. cfg_irq after edge k
   // is the OR of bit AND enable after edge k - 1. The pixel-domain flags behind bits 1 and 2, and BIST.done, are
-  // kept as levels over time in picoseconds.
+  // kept as levels over time in picoseconds. The idle bit of revision 0x03 is the fifth cause. It is set where
+  // its sets are posted, and cleared like bit 7.
   class dms_irq_model;
     dms_level status [CAUSES];
     dms_level enable [CAUSES];
@@ -637,7 +675,7 @@
 
     function new();
       for (int cause = 0; cause < CAUSES; cause++) begin
-        status[cause] = new(LEVEL_OPEN, cause == CAUSE_ERROR || cause == CAUSE_BIST_END);
+        status[cause] = new(LEVEL_OPEN, cause == CAUSE_ERROR || cause == CAUSE_BIST_END || cause == CAUSE_IDLE);
         enable[cause] = new(LEVEL_OPEN, 1'b1);
         pixel_flag[cause] = new(LEVEL_OPEN);
       end
@@ -679,8 +717,15 @@
       end
     endfunction
 
+    // Idle bit set between two edges, or possibly set where the value is open
+    function void idle_set(longint lo, longint hi, int value = LEVEL_HIGH);
+      status[CAUSE_IDLE].add_ordered(lo, hi, value, lo, hi);
+    endfunction
+
     // Configuration reset after edge m: bits, enables and the interrupt clear at once
+    // The idle bit's sets that were still open end at the reset, since it clears the bit and its last busy value.
     function void reset_config(longint m, longint time_ps);
+      status[CAUSE_IDLE].close_at(m);
       for (int cause = 0; cause < CAUSES; cause++) begin
         status[cause].cut_after(m);
         status[cause].set_at(m, LEVEL_LOW, (cause == CAUSE_STREAM_ERROR || cause == CAUSE_BIST_DROP) ? time_ps : m);
@@ -690,7 +735,7 @@
     endfunction
 
     // Effect of an access acknowledged at edge a
-    // A refused access sets the error bit and does nothing else. Bits 0 and 7 clear at the acknowledge, and
+    // A refused access sets the error bit and does nothing else. Bits 0, 7 and 8 clear at the acknowledge, and
     // bits 1 and 2 read 0 after edge a - 1 at the latest and not before edge a - 2.
     function void access_done(longint a, bit write, bit [11:0] address, bit [31:0] data, int refused,
                               longint request_ps, longint ack_ps);
@@ -704,6 +749,8 @@
         if (write && address == ADDR_STATUS) begin
           if (data[STATUS_BIST_END] && status[CAUSE_BIST_END].at(a) != LEVEL_LOW)
             status[CAUSE_BIST_END].add_ordered(a, a, LEVEL_OPEN, a, a);
+          if (data[STATUS_IDLE] && status[CAUSE_IDLE].at(a) != LEVEL_LOW)
+            status[CAUSE_IDLE].add_ordered(a, a, LEVEL_OPEN, a, a);
           for (int cause = CAUSE_STREAM_ERROR; cause <= CAUSE_BIST_DROP; cause++) begin
             if (data[CAUSE_BIT[cause]] && status[cause].at(a) != LEVEL_LOW) begin
               status[cause].add_ordered(a - 2, a - 1, LEVEL_OPEN, request_ps, ack_ps);
@@ -724,6 +771,8 @@
           status[CAUSE_ERROR].set_at(a, LEVEL_LOW, a);
         if (data[STATUS_BIST_END])
           status[CAUSE_BIST_END].add_ordered(a, a, LEVEL_LOW, a, a);
+        if (data[STATUS_IDLE])
+          status[CAUSE_IDLE].add_ordered(a, a, LEVEL_LOW, a, a);
         for (int cause = CAUSE_STREAM_ERROR; cause <= CAUSE_BIST_DROP; cause++) begin
           if (data[CAUSE_BIT[cause]]) begin
             status[cause].add_ordered(a - 2, a - 1, LEVEL_LOW, request_ps, ack_ps);
