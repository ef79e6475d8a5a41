diff -ru a/rtl/part/fdeq_part_buffer.sv b/rtl/part/fdeq_part_buffer.sv
--- a/rtl/part/fdeq_part_buffer.sv
+++ b/rtl/part/fdeq_part_buffer.sv
@@ -92,6 +92,11 @@
   end
 
   // MACROS
+  // Only the bank that holds the addressed entry is read. At D = 65 the
+  // oldest entry lies at the row that the other bank writes on the same
+  // edge, and a macro must never read and write one row at one edge.
+  logic        bank0_read;
+  logic        bank1_read;
   logic        bank0_write;
   logic        bank1_write;
   logic [63:0] bank0_lo_data;
@@ -99,13 +104,15 @@
   logic [63:0] bank1_lo_data;
   logic [63:0] bank1_hi_data;
 
+  assign bank0_read = !read_addr[6];
+  assign bank1_read = read_addr[6];
   assign bank0_write = write_valid && !write_addr[6];
   assign bank1_write = write_valid && write_addr[6];
 
   fdeq_rf64x64 u_b0_lo (
     .rclk(clk),
     .wclk(clk),
-    .ren_in(1'b1),
+    .ren_in(bank0_read),
     .raddr_in(read_addr[5:0]),
     .rdata_out(bank0_lo_data),
     .wen_in(bank0_write),
@@ -117,7 +124,7 @@
   fdeq_rf64x64 u_b0_hi (
     .rclk(clk),
     .wclk(clk),
-    .ren_in(1'b1),
+    .ren_in(bank0_read),
     .raddr_in(read_addr[5:0]),
     .rdata_out(bank0_hi_data),
     .wen_in(bank0_write),
@@ -129,7 +136,7 @@
   fdeq_rf64x64 u_b1_lo (
     .rclk(clk),
     .wclk(clk),
-    .ren_in(1'b1),
+    .ren_in(bank1_read),
     .raddr_in(read_addr[5:0]),
     .rdata_out(bank1_lo_data),
     .wen_in(bank1_write),
@@ -141,7 +148,7 @@
   fdeq_rf64x64 u_b1_hi (
     .rclk(clk),
     .wclk(clk),
-    .ren_in(1'b1),
+    .ren_in(bank1_read),
     .raddr_in(read_addr[5:0]),
     .rdata_out(bank1_hi_data),
     .wen_in(bank1_write),
