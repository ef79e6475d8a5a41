diff -ru a/rtl/top/fdeq_cfg_dsp.sv b/rtl/top/fdeq_cfg_dsp.sv
--- a/rtl/top/fdeq_cfg_dsp.sv
+++ b/rtl/top/fdeq_cfg_dsp.sv
@@ -31,8 +31,14 @@
 );
 
   // WRITE CHANNEL
-  logic request;
-  logic apply;
+  // After a fabric reset the request synchronizer can still show the toggle
+  // of a write from before it, while write_ack restarts at 0. The request is
+  // ignored for eight cycles, until the reset value of write_req has passed
+  // the synchronizer, so that no held write is applied twice.
+  logic       request;
+  logic       apply;
+  logic [2:0] settle_count;
+  logic       settled;
 
   fdeq_sync2 u_req_sync (
     .clk(clk),
@@ -42,12 +48,21 @@
 
   always_ff @(posedge clk) begin
     if (!fab_rst_n)
+      settle_count <= 3'd0;
+    else if (!settled)
+      settle_count <= settle_count + 3'd1;
+  end
+
+  assign settled = settle_count == 3'd7;
+
+  always_ff @(posedge clk) begin
+    if (!fab_rst_n)
       write_ack <= 1'b0;
-    else
+    else if (settled)
       write_ack <= request;
   end
 
-  assign apply = request != write_ack;
+  assign apply = settled && request != write_ack;
 
   // COMMAND DECODE
   logic       to_ctrl;
diff -ru a/rtl/top/fdeq_reg_slave.sv b/rtl/top/fdeq_reg_slave.sv
--- a/rtl/top/fdeq_reg_slave.sv
+++ b/rtl/top/fdeq_reg_slave.sv
@@ -1,7 +1,7 @@
 // AHB-Lite register slave on hclk, holding the fabric copy of every register.
 module fdeq_reg_slave (
   input  logic         hclk,
-  input  logic         hresetn,
+  input  logic         rst_n,            // fabric reset after its synchronizer
   input  logic         scan_en,
   input  logic         dsp_ready,        // DSP domain out of reset with a snapshot since
 
@@ -104,9 +104,8 @@
   logic       sel_coef;
 
   always_ff @(posedge hclk) begin
-    if (!hresetn) begin
+    if (!rst_n) begin
       is_write <= 1'b0;
-      early_error <= 1'b0;
       data_word <= '0;
       sel_id <= 1'b0;
       sel_ctrl <= 1'b0;
@@ -123,7 +122,6 @@
       sel_coef <= 1'b0;
     end else if (ahb_hready) begin
       is_write <= ahb_hwrite;
-      early_error <= address_error;
       data_word <= word;
       sel_id <= hit_id;
       sel_ctrl <= hit_ctrl;
@@ -141,6 +139,14 @@
     end
   end
 
+  // VERDICT
+  // The verdict of the address phase has no reset, so that no input of its
+  // register changes between hclk edges. It is read only in a data phase.
+  always_ff @(posedge hclk) begin
+    if (ahb_hready)
+      early_error <= address_error;
+  end
+
   // DECISION
   logic       active;
   logic       pending;
@@ -179,12 +185,15 @@
   // Every response output is a register. A transfer is decided in the first
   // cycle of its data phase and answered from the next, which costs one wait
   // state on each transfer but keeps the ahb inputs off the response outputs.
+  // A transfer whose address phase ends while the port is in reset, as in
+  // the two hclk cycles after hresetn rises, is refused with ERROR. Dropping
+  // it with OKAY would lose a write without a trace.
   always_ff @(posedge hclk) begin
-    if (!hresetn) begin
+    if (!rst_n) begin
       deciding <= 1'b0;
-      error_first <= 1'b0;
-      ahb_hreadyout <= 1'b1;
-      ahb_hresp <= 1'b0;
+      error_first <= take;
+      ahb_hreadyout <= !take;
+      ahb_hresp <= take || error_first;
     end else begin
       deciding <= take || stall;
       error_first <= refuse;
@@ -202,7 +211,7 @@
   logic [23:0] thresh;
 
   always_ff @(posedge hclk) begin
-    if (!hresetn) begin
+    if (!rst_n) begin
       ctrl <= 2'b11;
       depth <= 8'd16;
       bin_base <= 8'd0;
@@ -236,7 +245,7 @@
       logic        gclk;
       logic [15:0] value;
 
-      assign enable = !hresetn || (accept && sel_coef && !pending && data_word[5] == set && set != active && data_word[4:0] == bin);
+      assign enable = !rst_n || (accept && sel_coef && !pending && data_word[5] == set && set != active && data_word[4:0] == bin);
 
       fdeq_clock_gate u_gate (
         .clk(hclk),
@@ -246,7 +255,7 @@
       );
 
       always_ff @(posedge gclk) begin
-        if (!hresetn)
+        if (!rst_n)
           value <= 16'h4000;
         else
           value <= ahb_hwdata[15:0];
@@ -266,7 +275,7 @@
   assign report_current = snap_updated && snap_sequence == sequence_count;
 
   always_ff @(posedge hclk) begin
-    if (!hresetn) begin
+    if (!rst_n) begin
       pending <= 1'b0;
       active <= 1'b0;
       sequence_count <= 2'd0;
@@ -283,18 +292,17 @@
   end
 
   // WRITE CHANNEL
-  // The held data may load on any write while the channel is idle, refused
-  // ones included, because the clk end reads it only after a toggle. This
-  // keeps hwdata off the wide load enable.
+  // The held data loads only with a sent write, so whatever the clk end
+  // applies is a write that the port accepted.
   always_ff @(posedge hclk) begin
-    if (!hresetn)
+    if (!rst_n)
       write_req <= 1'b0;
     else if (write_load)
       write_req <= !write_req;
   end
 
   always_ff @(posedge hclk) begin
-    if (accept) begin
+    if (write_load) begin
       write_addr <= data_word;
       write_data <= ahb_hwdata[23:0];
     end
diff -ru a/rtl/top/fdeq_top.sv b/rtl/top/fdeq_top.sv
--- a/rtl/top/fdeq_top.sv
+++ b/rtl/top/fdeq_top.sv
@@ -66,6 +66,16 @@
     .rst_n_out(dsp_rst_hclk_n)
   );
 
+  // hresetn may fall at any time, so the register port takes it through its
+  // own synchronizer and never sees the port directly.
+  logic hclk_rst_n;
+
+  fdeq_reset_sync u_fabric_hclk_reset_sync (
+    .clk(hclk),
+    .rst_n_in(hresetn),
+    .rst_n_out(hclk_rst_n)
+  );
+
   always_ff @(posedge clk) begin
     part_rst_n <= dsp_rst_sync_n;
     blk_rst_n <= part_rst_n;
@@ -86,13 +96,24 @@
   logic                 snap_updated;
   logic                 hclk_status_rst_n;
   logic                 dsp_ready;
+  logic                 dsp_up_hclk;
+  logic                 dsp_up_verdict;
+
+  // DSP reset flag for the verdict
+  // The synchronizer's output asserts without an hclk edge. The read verdict
+  // and the snapshot side take it two registers later, so that it only
+  // changes on hclk edges there.
+  always_ff @(posedge hclk) begin
+    dsp_up_hclk <= dsp_rst_hclk_n;
+    dsp_up_verdict <= dsp_up_hclk;
+  end
 
-  assign hclk_status_rst_n = hresetn && dsp_rst_hclk_n;
-  assign dsp_ready = dsp_rst_hclk_n && snap_seen;
+  assign hclk_status_rst_n = hclk_rst_n && dsp_up_verdict;
+  assign dsp_ready = dsp_up_verdict && snap_seen;
 
   fdeq_reg_slave u_reg_slave (
     .hclk(hclk),
-    .hresetn(hresetn),
+    .rst_n(hclk_rst_n),
     .scan_en(scan_en),
     .dsp_ready(dsp_ready),
     .ahb_hsel(ahb_hsel),
