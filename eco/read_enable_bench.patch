diff -ru a/tb/fdeq_tb.sv b/tb/fdeq_tb.sv
--- a/tb/fdeq_tb.sv
+++ b/tb/fdeq_tb.sv
@@ -2443,7 +2443,7 @@
     int index;
     held_bin = -1;
     case (random_below(5))
-      0: return make_transfer(1'b1, ADDR_DEPTH, 32'(17 + random_below(112)));
+      0: return make_transfer(1'b1, ADDR_DEPTH, 32'(16 + random_below(113)));
       1: return make_transfer(1'b1, ADDR_BIN_BASE, 32'(1 + random_below(143)));
       2: return make_transfer(1'b1, ADDR_INV_FT, {16'd0, 16'(random_word()) | 16'h0100});
       3: return make_transfer(1'b1, ADDR_CTRL, 32'(random_below(3)));
@@ -2458,7 +2458,7 @@
 
   function automatic transfer_t first_transfer();
     case (random_below(8))
-      0: return make_transfer(1'b1, ADDR_DEPTH, 32'(17 + random_below(112)));
+      0: return make_transfer(1'b1, ADDR_DEPTH, 32'(16 + random_below(113)));
       1: return make_transfer(1'b1, ADDR_INV_FT, {16'd0, 16'(random_word()) | 16'h0100});
       2: return make_transfer(1'b1, ADDR_SWAP, 32'd1);
       3: return make_transfer(1'b1, coef_addr(1, random_below(24)), {16'd0, random_coef(48)});
@@ -2473,7 +2473,7 @@
   function automatic transfer_t served_transfer();
     transfer_t transfer;
     case (random_below(7))
-      0: transfer = make_transfer(1'b1, ADDR_DEPTH, 32'(17 + random_below(112)));
+      0: transfer = make_transfer(1'b1, ADDR_DEPTH, 32'(16 + random_below(113)));
       1: transfer = make_transfer(1'b1, ADDR_BIN_BASE, 32'(1 + random_below(143)));
       2: transfer = make_transfer(1'b1, ADDR_INV_FT, {16'd0, 16'(random_word()) | 16'h0100});
       3: transfer = make_transfer(1'b1, coef_addr(1, random_below(24)), {16'd0, random_coef(48)});
@@ -2759,7 +2759,7 @@
     // Next case from other values, and from set 0 after every second one
     if (step % 2 == 1)
       swap_sets();
-    configure(16 + random_below(33), random_below(144), 16'(random_word()), random_below(8), 24'(random_below(4096)), 2'b11);
+    configure(16 + random_below(113), random_below(144), 16'(random_word()), random_below(8), 24'(random_below(4096)), 2'b11);
   endtask
 
   task automatic test_fabric_pulse();
