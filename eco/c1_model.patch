--- a/tb/ffa_model_pkg.sv
+++ b/tb/ffa_model_pkg.sv
@@ -6,7 +6,9 @@
   localparam int BEATS = 512;
   localparam int LIST_SIZE = 16;
 
-  localparam logic [31:0] ID_VALUE = 32'h4646_4101;
+  // ID bits 31:8 name the engine and bits 7:0 give the version, which sets the threshold rule
+  localparam logic [23:0] ID_ENGINE = 24'h46_4641;
+  localparam int DEFAULT_VERSION = 2;
   localparam logic [63:0] RESET_MARKER = {8'h04, 56'd0};
 
   localparam logic [7:0] OP_READ = 8'h01;
@@ -225,6 +227,17 @@
     return result;
   endfunction
 
+  function automatic logic [31:0] id_value(int version);
+    return {ID_ENGINE, 8'(version)};
+  endfunction
+
+  // version 1 offers a row whose S/N equals the threshold, version 2 only a row above it
+  function automatic bit passes_threshold(int version, int sn, logic [15:0] threshold);
+    if (version == 1)
+      return sn >= int'($signed(threshold));
+    return sn > int'($signed(threshold));
+  endfunction
+
   function automatic logic [63:0] candidate_beat(logic [15:0] block, candidate_t entry);
     return {8'h01, 8'h00, block, 6'(entry.row), 7'(entry.phase), 3'(entry.width), 16'(entry.sn)};
   endfunction
@@ -255,6 +268,9 @@
 
   class ffa_model;
 
+    // Version is kept through resets, because it belongs to the engine and not to its registers.
+    int version = DEFAULT_VERSION;
+
     // registers and counters
     settings_t settings;
     logic [15:0] blocks_started;
@@ -311,7 +327,7 @@
     function logic [31:0] register_value(logic [7:0] addr, output bit known);
       known = 1;
       case (addr)
-        ADDR_ID:        return ID_VALUE;
+        ADDR_ID:        return id_value(version);
         ADDR_STATUS:    return {blocks_dropped, blocks_started};
         ADDR_OFFSET:    return {24'd0, settings.offset};
         ADDR_GAIN:      return {24'd0, settings.gain};
@@ -448,7 +464,7 @@
         s = score_row(last_profiles[d], block_sum, block_settings.wgain);
         last_scores[d] = s;
         note_score(last_profiles[d], s);
-        if (s.sn >= int'($signed(block_settings.threshold)))
+        if (passes_threshold(version, s.sn, block_settings.threshold))
           offer(list, '{row: d, phase: s.phase, width: s.width, sn: s.sn});
         else
           note(EV_BELOW_THRESHOLD);
--- a/tb/ffa_model_check.sv
+++ b/tb/ffa_model_check.sv
@@ -181,7 +181,7 @@
     // registers and replies
     model = new();
     model.config_beat({64'd0, 32'h1234_5678, 16'd0, ADDR_ID, OP_READ});
-    check(model.reply_q[0].data == {8'h03, 8'd0, 8'h01, 8'h00, 32'h4646_4101}, "read ID");
+    check(model.reply_q[0].data == {8'h03, 8'd0, 8'h01, 8'h00, 32'h4646_4102}, "read ID, version 2 unless set");
     model.config_beat({64'd0, 32'hFFFF_FF85, 16'd0, ADDR_OFFSET, OP_WRITE});
     check(model.reply_q[1].data == {8'h03, 8'd0, 8'h02, 8'h02, 32'h0000_0085}, "write OFFSET");
     model.config_beat({64'd0, 32'h0, 16'd0, ADDR_STATUS, OP_WRITE});
@@ -195,6 +195,37 @@
     model.config_beat({64'd0, 32'h0, 16'd0, 8'h0D, OP_READ});
     check(model.reply_q[6].data[31:0] == 32'h3, "WGAIN5 reset value");
 
+    model = new();
+    model.version = 1;
+    model.config_beat({64'd0, 32'h0, 16'd0, ADDR_ID, OP_READ});
+    check(model.reply_q[0].data == {8'h03, 8'd0, 8'h01, 8'h00, 32'h4646_4101}, "read ID, version 1");
+
+    // threshold rule by hand
+    check(passes_threshold(1, 5, 16'd5) && !passes_threshold(2, 5, 16'd5), "S/N equal to the threshold");
+    check(passes_threshold(1, 6, 16'd5) && passes_threshold(2, 6, 16'd5), "S/N one above the threshold");
+    check(!passes_threshold(1, 4, 16'd5) && !passes_threshold(2, 4, 16'd5), "S/N one below the threshold");
+    check(passes_threshold(1, 0, 16'd0) && !passes_threshold(2, 0, 16'd0), "S/N 0 at threshold 0");
+    check(passes_threshold(1, 32767, 16'h7FFF) && !passes_threshold(2, 32767, 16'h7FFF), "saturated S/N at 0x7FFF");
+    check(passes_threshold(1, 0, 16'hFFFF) && passes_threshold(2, 0, 16'hFFFF), "threshold -1");
+    check(passes_threshold(1, 0, 16'h8000) && passes_threshold(2, 0, 16'h8000), "threshold -32768");
+
+    // a block of zeros at threshold 0: every row scores 0, so version 1 fills the list with rows 0 to 15
+    // and version 2 gives the summary alone
+    for (int version = 1; version <= 2; version++) begin
+      int count;
+      count = (version == 1) ? 16 : 0;
+      model = new();
+      model.version = version;
+      model.config_beat({64'd0, 32'h0, 16'd0, ADDR_THRESHOLD, OP_WRITE});
+      for (int b = 0; b < 512; b++)
+        model.sample_beat('0, b == 511);
+      check(model.packet_q.size() == count + 1 && model.packet_q[count].data[20:16] == count,
+            $sformatf("version %0d: zeros at threshold 0 give %0d candidates", version, count));
+      for (int i = 0; i < count && i < model.packet_q.size(); i++)
+        check(model.packet_q[i].data == {8'h01, 8'h00, 16'd0, 6'(i), 7'd0, 3'd0, 16'd0},
+              $sformatf("version %0d: candidate %0d of the zero block", version, i));
+    end
+
     // framing
     model = new();
     for (int b = 0; b < 300; b++)
