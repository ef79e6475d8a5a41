diff -ru a/rtl/part/fdeq_part.sv b/rtl/part/fdeq_part.sv
--- a/rtl/part/fdeq_part.sv
+++ b/rtl/part/fdeq_part.sv
@@ -84,7 +84,7 @@
   logic [SELECT_STAGES-1:0] select_pipe;
 
   always_ff @(posedge clk) begin
-    if (!dsp_rst_n || !cfg_rst_n) begin
+    if (!dsp_rst_n) begin
       valid_pipe <= '0;
     end else begin
       valid_pipe <= {valid_pipe[VALID_STAGES-2:0], read_valid};
