diff -ru a/rtl/top/fdeq_reg_slave.sv b/rtl/top/fdeq_reg_slave.sv
--- a/rtl/top/fdeq_reg_slave.sv
+++ b/rtl/top/fdeq_reg_slave.sv
@@ -266,23 +266,33 @@
   end
 
   // SWAP STATE
-  // A snapshot counts only when it has seen every write sent so far, so an
-  // older snapshot can never clear PENDING for an arm still in the channel.
-  logic arm;
-  logic report_current;
+  // A snapshot counts once it has seen the arm, which holds when it trails
+  // the sent writes by no more than the writes sent since the arm. A write
+  // is sent only after the one before it was acknowledged, so a snapshot
+  // trails by two writes at most and the 2-bit difference cannot wrap.
+  logic       arm;
+  logic       report_current;
+  logic [1:0] snap_lag;
+  logic [1:0] arm_writes;                // writes sent since the arm, saturating
 
   assign arm = write_load && sel_swap;
-  assign report_current = snap_updated && snap_sequence == sequence_count;
+  assign snap_lag = sequence_count - snap_sequence;
+  assign report_current = snap_updated && snap_lag <= arm_writes;
 
   always_ff @(posedge hclk) begin
     if (!rst_n) begin
       pending <= 1'b0;
       active <= 1'b0;
       sequence_count <= 2'd0;
+      arm_writes <= 2'd0;
     end else begin
       if (write_load)
         sequence_count <= sequence_count + 2'd1;
       if (arm)
+        arm_writes <= 2'd0;
+      else if (write_load && arm_writes != 2'd3)
+        arm_writes <= arm_writes + 2'd1;
+      if (arm)
         pending <= 1'b1;
       else if (report_current && !snap_armed)
         pending <= 1'b0;
