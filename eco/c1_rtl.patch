--- a/rtl/ffa_config.sv
+++ b/rtl/ffa_config.sv
@@ -31,7 +31,7 @@
   localparam logic [7:0]  ADDR_THRESHOLD = 8'h04;
   localparam logic [7:0]  ADDR_WGAIN0    = 8'h08;
 
-  localparam logic [31:0] ENGINE_ID = 32'h4646_4101;
+  localparam logic [31:0] ENGINE_ID = 32'h4646_4102;
 
   localparam logic [1:0]  ST_DONE      = 2'd0;
   localparam logic [1:0]  ST_OPCODE    = 2'd1;
--- a/rtl/ffa_scorer.sv
+++ b/rtl/ffa_scorer.sv
@@ -340,7 +340,7 @@
       off_width <= '0;
       off_sn <= '0;
     end else begin
-      off_valid <= choice_done && $signed(choice_score) >= $signed(record_threshold);
+      off_valid <= choice_done && $signed(choice_score) > $signed(record_threshold);
       if (choice_done) begin
         off_row <= choice_row;
         off_phase <= choice_phase;
