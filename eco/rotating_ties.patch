# ============================================================================
# rotating_ties.patch : rotating tie priority of the merge tree
# ============================================================================
--- a/rtl/tms_merge_node.sv
+++ b/rtl/tms_merge_node.sv
@@ -17,14 +17,16 @@
   input  logic                right_after_valid,
   input  logic [KEY_BITS-1:0] right_after_key,
   input  logic                heads_equal,
+  input  logic                right_priority,
   output logic                take_right,
   output logic                rank_right
 );
 
-  // Equal keys go to a heap that can pop, then to the left head, the lower
-  // heap index
-  function automatic logic right_wins_tie(input logic left_ready, input logic right_ready);
-    return right_ready & ~left_ready;
+  // Equal keys go to a heap that can pop. Between two heaps that can pop the
+  // rotating priority decides, and between two that cannot the left head,
+  // because no pop follows from such a decision.
+  function automatic logic right_wins_tie(input logic left_ready, input logic right_ready, input logic right_ahead);
+    return right_ready & (~left_ready | right_ahead);
   endfunction
 
   // The tie enters the serial compare as the borrow into its lowest bit, so
@@ -34,9 +36,10 @@
                                        input logic                left_ready,
                                        input logic                right_valid,
                                        input logic [KEY_BITS-1:0] right_key,
-                                       input logic                right_ready);
+                                       input logic                right_ready,
+                                       input logic                right_ahead);
     logic [KEY_BITS:0] difference;
-    difference = {right_key, 1'b0} - {left_key, right_wins_tie(left_ready, right_ready)};
+    difference = {right_key, 1'b0} - {left_key, right_wins_tie(left_ready, right_ready, right_ahead)};
     return right_valid & (~left_valid | difference[KEY_BITS]);
   endfunction
 
@@ -46,9 +49,9 @@
   logic left_after;
   logic right_after;
 
-  assign both_root   = right_first(left_root_valid, left_root_key, ~left_insert_due, right_root_valid, right_root_key, ~right_insert_due);
-  assign left_after  = right_first(left_after_valid, left_after_key, 1'b0, right_root_valid, right_root_key, ~right_insert_due);
-  assign right_after = right_first(left_root_valid, left_root_key, ~left_insert_due, right_after_valid, right_after_key, 1'b0);
+  assign both_root   = right_first(left_root_valid, left_root_key, ~left_insert_due, right_root_valid, right_root_key, ~right_insert_due, right_priority);
+  assign left_after  = right_first(left_after_valid, left_after_key, 1'b0, right_root_valid, right_root_key, ~right_insert_due, right_priority);
+  assign right_after = right_first(left_root_valid, left_root_key, ~left_insert_due, right_after_valid, right_after_key, 1'b0, right_priority);
 
   // The registered pop flags arrive last and only pick a result. At most
   // one heap pops in a cycle, so the two after-operation heads never meet.
@@ -62,6 +65,6 @@
 
   // The insert hold ranks for the next decision, in which every heap but
   // the one just popped can pop, so equal heads rank by priority alone.
-  assign rank_right = heads_equal ? right_wins_tie(1'b1, 1'b1) : take_right;
+  assign rank_right = heads_equal ? right_priority : take_right;
 
 endmodule
--- a/rtl/tms_merge.sv
+++ b/rtl/tms_merge.sv
@@ -67,6 +67,20 @@
   end
 
   // =========================================================================
+  // Rotating tie priority
+  // =========================================================================
+  // Equal heads of heaps that can pop go to the first of them counted
+  // upward from first_heap, which steps by one with every issued decision.
+  logic [1:0] first_heap;
+
+  always_ff @(posedge clk) begin
+    if (rst)
+      first_heap <= '0;
+    else if (issue)
+      first_heap <= first_heap + 2'd1;
+  end
+
+  // =========================================================================
   // Compare-select nodes
   // =========================================================================
   logic take_1;
@@ -94,6 +108,7 @@
     .right_after_valid (after_valid[1]),
     .right_after_key   (after_entry[1].key),
     .heads_equal       (equal_1),
+    .right_priority    (first_heap == 2'd1),
     .take_right        (take_1),
     .rank_right        (rank_1)
   );
@@ -112,6 +127,7 @@
     .right_after_valid (after_valid[3]),
     .right_after_key   (after_entry[3].key),
     .heads_equal       (equal_3),
+    .right_priority    (first_heap == 2'd3),
     .take_right        (take_3),
     .rank_right        (rank_3)
   );
@@ -124,8 +140,10 @@
   for (genvar l = 0; l < 2; l++) begin : root_left
     for (genvar r = 0; r < 2; r++) begin : root_right
       logic equal;
+      logic right_ahead;
 
-      assign equal = head_valid[l] & head_valid[2+r] & (head[l].key == head[2+r].key);
+      assign equal       = head_valid[l] & head_valid[2+r] & (head[l].key == head[2+r].key);
+      assign right_ahead = (first_heap > 2'(l)) & (first_heap <= 2'(2 + r));
 
       tms_merge_node node_root (
         .left_stay         (stay[l]),
@@ -141,6 +159,7 @@
         .right_after_valid (after_valid[2+r]),
         .right_after_key   (after_entry[2+r].key),
         .heads_equal       (equal),
+        .right_priority    (right_ahead),
         .take_right        (root_take[l][r]),
         .rank_right        (root_rank[l][r])
       );
