--- a/tb/ffa_engine_tb.sv
+++ b/tb/ffa_engine_tb.sv
@@ -57,6 +57,8 @@
   int seed = 1;
   real period_ns = 0.943;
   longint cycle_limit = 100000;
+  int version = DEFAULT_VERSION;
+  int model_version;
 
   ffa_model model = new();
   ffa_rng rng = new(1);
@@ -88,6 +90,10 @@
   bit held = 0;
   logic [65:0] held_beat = '0;
 
+  // beats as taken, for checks that state their own expectations
+  logic [63:0] packet_log [int][$];
+  logic [63:0] reply_log [$];
+
   // counts
   longint beats_out = 0;
   longint packets_out = 0;
@@ -163,6 +169,7 @@
 
     if (got.user) begin
       replies_out++;
+      reply_log.push_back(got.data);
       if (in_packet)
         fail($sformatf("%s inside the packet of block %0d", describe(got.user, got.last, got.data), packet_block));
       if (model.reply_q.size() == 0) begin
@@ -176,6 +183,7 @@
       return;
     end
 
+    packet_log[int'(got.data[47:32])].push_back(got.data);
     if (!in_packet) begin
       packet_block = got.data[47:32];
       packet_candidates = 0;
@@ -952,11 +960,117 @@
     require_events('{EV_WRAP, EV_EMPTY_PACKET});
   endtask
 
+  // The packet of a block against rows and S/N values given here, not taken from the model, so that a fault
+  // of the model cannot hide one of the threshold rule. Entries are rows first_row onwards, all at width 1.
+  function automatic void expect_packet(string what, int block, int count, int first_row, int sn, int phase = -1);
+    logic [63:0] beats [$];
+    logic [63:0] summary;
+    if (!packet_log.exists(block)) begin
+      fail($sformatf("%s: no packet of block %0d", what, block));
+      return;
+    end
+    beats = packet_log[block];
+    summary = beats[beats.size()-1];
+    if (beats.size() != count + 1 || summary[63:56] != 8'h02 || summary[20:16] != count) begin
+      fail($sformatf("%s: block %0d gave %0d beats ending in %s, expected %0d candidates and the summary", what,
+                     block, beats.size(), describe(1'b0, 1'b1, summary), count));
+      return;
+    end
+    for (int i = 0; i < count; i++)
+      if (beats[i][63:56] != 8'h01 || beats[i][31:26] != 6'(first_row + i) || beats[i][18:16] != 3'd0 ||
+          $signed(beats[i][15:0]) != sn || (phase >= 0 && beats[i][25:19] != 7'(phase)))
+        fail($sformatf("%s: got %s, expected row %0d%s width 0 sn %0d", what, describe(1'b0, 1'b0, beats[i]),
+                       first_row + i, (phase >= 0) ? $sformatf(" phase %0d", phase) : "", sn));
+  endfunction
+
+  // the threshold rule of either version at the values where the two rules part, and at one above and below
+  task automatic test_threshold();
+    int row;
+    int phase;
+    int block;
+    int equal;
+    bit id_seen;
+    logic [31:0] id;
+    cycle_limit = 40000;
+    power_up();
+    equal = (version == 1) ? 16 : 0;
+    row = rng.range(1, 63);
+    phase = rng.range(0, 127);
+    push_config(OP_READ, ADDR_ID);
+
+    // uniform samples: every row scores 0
+    push_config(OP_WRITE, ADDR_THRESHOLD, 32'd0);
+    fill(-7);
+    push_block();
+
+    // One sample of 100 reaches every profile once, so every row scores floor((128 x 100 - 100) x 16 / 2048)
+    // = 99 at width 1 and at most 67 at the other widths.
+    fill(0);
+    block_x[63][3] = 100;
+    push_config(OP_WRITE, ADDR_THRESHOLD, 32'd99);
+    push_block();
+    push_config(OP_WRITE, ADDR_THRESHOLD, 32'd98);
+    push_block();
+
+    // A pulse of 2 on every row folds to 128 at one phase of one profile, S/N 127. Every other profile holds
+    // at most 32 of the pulse's samples at one phase, so it scores at most 63 at width 1 and 86 at width 2.
+    fill(0);
+    add_pulse(row, phase, 1, 2);
+    for (int threshold = 126; threshold <= 128; threshold++) begin
+      push_config(OP_WRITE, ADDR_THRESHOLD, 32'(threshold));
+      push_block();
+    end
+
+    // The same pulse at 40 with the width-1 gain alone at 0xFF clamps that row at 32,767 (40,481 before the
+    // clamp). The other rows reach at most 20,081.
+    fill(0);
+    add_pulse(row, phase, 1, 40);
+    push_wgains({8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'hFF});
+    push_config(OP_WRITE, ADDR_THRESHOLD, 32'h7FFF);
+    push_block();
+    push_config(OP_WRITE, ADDR_THRESHOLD, 32'h7FFE);
+    push_block();
+    wait_drain();
+
+    block = 0;
+    expect_packet("threshold 0, every row at S/N 0", block++, equal, 0, 0, 0);
+    expect_packet("threshold 99, every row at S/N 99", block++, equal, 0, 99);
+    expect_packet("threshold 98, every row at S/N 99", block++, 16, 0, 99);
+    expect_packet("threshold 126, one row at S/N 127", block++, 1, row, 127, phase);
+    expect_packet("threshold 127, one row at S/N 127", block++, (version == 1) ? 1 : 0, row, 127, phase);
+    expect_packet("threshold 128, one row at S/N 127", block++, 0, row, 127);
+    expect_packet("threshold 0x7FFF, one row at S/N 32767", block++, (version == 1) ? 1 : 0, row, 32767, phase);
+    expect_packet("threshold 0x7FFE, one row at S/N 32767", block++, 1, row, 32767, phase);
+
+    id = (version == 1) ? 32'h4646_4101 : 32'h4646_4102;
+    id_seen = 0;
+    foreach (reply_log[i])
+      if (reply_log[i][63:32] == {8'h03, 8'h00, OP_READ, ADDR_ID}) begin
+        id_seen = 1;
+        if (reply_log[i][31:0] != id)
+          fail($sformatf("ID reads %08h, expected %08h for version %0d", reply_log[i][31:0], id, version));
+      end
+    if (!id_seen)
+      fail("no reply to the ID read");
+  endtask
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("version=%d", version));
     rng = new(seed);
-    $display("test %s seed %0d", test_name, seed);
+    $display("test %s seed %0d version %0d", test_name, seed, version);
+    if (version != 1 && version != 2)
+      fail($sformatf("no version %0d", version));
+
+    // +model_version gives the model another rule than the bench's own expectations, to show that those
+    // expectations catch a rule fault that the model shares with the engine
+    model_version = version;
+    if ($value$plusargs("model_version=%d", model_version))
+      $display("model follows version %0d", model_version);
+    if (model_version != 1 && model_version != 2)
+      fail($sformatf("no model version %0d", model_version));
+    model.version = model_version;
     case (test_name)
       "workload": test_workload();
       "profiles": test_profiles();
@@ -965,6 +1079,7 @@
       "framing":  test_framing();
       "extremes": test_extremes();
       "review":   test_review();
+      "threshold": test_threshold();
       default:    fail($sformatf("no test named %s", test_name));
     endcase
     wait_cycles(20);
