diff -ru a/rtl/lib/fdeq_sync2.sv b/rtl/lib/fdeq_sync2.sv
--- a/rtl/lib/fdeq_sync2.sv
+++ b/rtl/lib/fdeq_sync2.sv
@@ -1,6 +1,7 @@
 // Two-flop synchroniser for a single level signal.
 module fdeq_sync2 (
   input  logic clk,
+  input  logic clear,         // synchronous, clk domain
   input  logic d,
   output logic q
 );
@@ -8,8 +9,13 @@
   logic meta;
 
   always_ff @(posedge clk) begin
-    meta <= d;
-    q <= meta;
+    if (clear) begin
+      meta <= 1'b0;
+      q <= 1'b0;
+    end else begin
+      meta <= d;
+      q <= meta;
+    end
   end
 
 endmodule
diff -ru a/rtl/top/fdeq_cfg_dsp.sv b/rtl/top/fdeq_cfg_dsp.sv
--- a/rtl/top/fdeq_cfg_dsp.sv
+++ b/rtl/top/fdeq_cfg_dsp.sv
@@ -42,6 +42,7 @@
 
   fdeq_sync2 u_req_sync (
     .clk(clk),
+    .clear(1'b0),
     .d(write_req),
     .q(request)
   );
diff -ru a/rtl/top/fdeq_reg_slave.sv b/rtl/top/fdeq_reg_slave.sv
--- a/rtl/top/fdeq_reg_slave.sv
+++ b/rtl/top/fdeq_reg_slave.sv
@@ -164,6 +164,7 @@
 
   fdeq_sync2 u_ack_sync (
     .clk(hclk),
+    .clear(1'b0),
     .d(write_ack),
     .q(write_ack_sync)
   );
diff -ru a/rtl/top/fdeq_snapshot_receive.sv b/rtl/top/fdeq_snapshot_receive.sv
--- a/rtl/top/fdeq_snapshot_receive.sv
+++ b/rtl/top/fdeq_snapshot_receive.sv
@@ -4,10 +4,12 @@
 ) (
   input  logic             hclk,
   input  logic             rst_n,
+  input  logic             flush_n,      // low from one edge before rst_n on the DSP side
   input  logic             scan_en,
   input  logic             request,      // clk domain
   input  logic [WIDTH-1:0] snapshot,     // held by the clk end
   output logic             acknowledge,
+  output logic             flushing,
   output logic             seen,
   output logic             updated,
   output logic [WIDTH-1:0] status
@@ -17,12 +19,20 @@
   logic take;
   logic gclk;
 
+  // The request synchronizer is cleared with the reset, so that a toggle
+  // from before it is never taken. flushing tells the clk end that the
+  // clear has happened.
   fdeq_sync2 u_req_sync (
     .clk(hclk),
+    .clear(!flush_n),
     .d(request),
     .q(request_sync)
   );
 
+  always_ff @(posedge hclk) begin
+    flushing <= !flush_n;
+  end
+
   assign take = rst_n && request_sync != acknowledge;
 
   always_ff @(posedge hclk) begin
diff -ru a/rtl/top/fdeq_snapshot_send.sv b/rtl/top/fdeq_snapshot_send.sv
--- a/rtl/top/fdeq_snapshot_send.sv
+++ b/rtl/top/fdeq_snapshot_send.sv
@@ -7,21 +7,49 @@
   input  logic             scan_en,
   input  logic [WIDTH-1:0] status,
   input  logic             acknowledge,  // hclk domain
+  input  logic             flushing,     // hclk domain
   output logic             request,
   output logic [WIDTH-1:0] snapshot
 );
 
   logic acknowledge_sync;
+  logic flushing_sync;
+  logic waiting;
+  logic running;
   logic take;
   logic gclk;
 
+  // RESTART
+  // The two ends leave reset at different times, and toggles from before a
+  // reset can still be in either synchronizer. After its own reset this end
+  // waits until it sees the hclk end flushing its request synchronizer, and
+  // only then sends the first snapshot and lets the acknowledge in, so that
+  // the ring restarts with no toggle in flight.
+  fdeq_sync2 u_flush_sync (
+    .clk(clk),
+    .clear(1'b0),
+    .d(flushing),
+    .q(flushing_sync)
+  );
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      waiting <= 1'b1;
+    else if (flushing_sync)
+      waiting <= 1'b0;
+  end
+
+  assign running = rst_n && (!waiting || flushing_sync);
+
+  // HANDSHAKE
   fdeq_sync2 u_ack_sync (
     .clk(clk),
+    .clear(!rst_n || waiting),
     .d(acknowledge),
     .q(acknowledge_sync)
   );
 
-  assign take = rst_n && request == acknowledge_sync;
+  assign take = running && request == acknowledge_sync;
 
   always_ff @(posedge clk) begin
     if (!rst_n)
diff -ru a/rtl/top/fdeq_top.sv b/rtl/top/fdeq_top.sv
--- a/rtl/top/fdeq_top.sv
+++ b/rtl/top/fdeq_top.sv
@@ -94,7 +94,9 @@
   logic [SNAP_BITS-1:0] snap_hclk;
   logic                 snap_seen;
   logic                 snap_updated;
+  logic                 snap_flushing;
   logic                 hclk_status_rst_n;
+  logic                 hclk_flush_n;
   logic                 dsp_ready;
   logic                 dsp_up_hclk;
   logic                 dsp_up_verdict;
@@ -102,13 +104,16 @@
   // DSP reset flag for the verdict
   // The synchronizer's output asserts without an hclk edge. The read verdict
   // and the snapshot side take it two registers later, so that it only
-  // changes on hclk edges there.
+  // changes on hclk edges there. The snapshot side's request synchronizer is
+  // flushed from one register later, so that its first sample after a DSP
+  // reset falls on the last edge of that reset.
   always_ff @(posedge hclk) begin
     dsp_up_hclk <= dsp_rst_hclk_n;
     dsp_up_verdict <= dsp_up_hclk;
   end
 
   assign hclk_status_rst_n = hclk_rst_n && dsp_up_verdict;
+  assign hclk_flush_n = hclk_rst_n && dsp_up_hclk;
   assign dsp_ready = dsp_up_verdict && snap_seen;
 
   fdeq_reg_slave u_reg_slave (
@@ -145,10 +150,12 @@
   ) u_snapshot_receive (
     .hclk(hclk),
     .rst_n(hclk_status_rst_n),
+    .flush_n(hclk_flush_n),
     .scan_en(scan_en),
     .request(snap_request),
     .snapshot(snap_clk),
     .acknowledge(snap_acknowledge),
+    .flushing(snap_flushing),
     .seen(snap_seen),
     .updated(snap_updated),
     .status(snap_hclk)
@@ -298,6 +305,7 @@
     .scan_en(scan_en),
     .status({sequence_count, active, armed, tap_lo, tap_up, par_count, stat_filled}),
     .acknowledge(snap_acknowledge),
+    .flushing(snap_flushing),
     .request(snap_request),
     .snapshot(snap_clk)
   );
