--- a/rtl/deskew_write.sv
+++ b/rtl/deskew_write.sv
@@ -66,7 +66,6 @@
   logic        relation_due;
   logic        relation_own;
   logic [10:0] relation_gap;
-  (* keep *) logic [10:0] start_on_jump;
   (* keep *) logic [10:0] start_on_growth;
   (* keep *) logic [10:0] end_on_growth;
   logic [10:0] pointer_next;
@@ -74,11 +73,35 @@
   logic [10:0] range_start;
   logic [10:0] range_end;
   logic        range_active;
-  logic [10:0] merged_start;
-  logic [10:0] jump_size;
-  logic [10:0] read_offset;
-  logic [10:0] range_size;
-  logic        end_reached;
+  logic [10:0] range1_start;
+  logic [10:0] range1_end;
+  logic        range1_active;
+  logic        start_since_newest;
+  logic        start_between;
+  logic [10:0] hit_offset;
+  logic [10:0] hit_size;
+  logic [10:0] hit1_offset;
+  logic [10:0] hit1_size;
+  logic        newest_reached;
+  logic        older_reached;
+  logic        extend_newest;
+  logic [10:0] fresh_size;
+  logic [10:0] extended_size;
+  logic [10:0] merged_size;
+  (* keep *) logic [10:0] fresh_start;
+  (* keep *) logic [10:0] extended_start;
+  (* keep *) logic [10:0] merged_start;
+  logic  [1:0] newest_free;
+  logic  [1:0] older_free;
+  logic  [1:0] shift_newest;
+  logic  [1:0] merge;
+  logic  [1:0] merge_older;
+  logic  [1:0] newest_jump;
+  (* keep *) logic [10:0] jump_start [2];
+  logic [10:0] update_start [2];
+  logic [10:0] update_end [2];
+  logic  [1:0] update_active;
+  logic  [1:0] update_between;
   logic        mismatch;
   logic [10:0] queue [4];
   logic  [1:0] queue_head;
@@ -268,31 +291,86 @@
     end
   end
 
-  // missing range
-  // The reset value covers the half lap below pointer 0, so that a read pointer
-  // placed there by a negative offset never returns words from before the reset.
-  assign merged_start = (range_active & (range_end == write_pointer)) ? range_start : write_pointer;
-  assign jump_size = jump_pointer - merged_start;
-  assign range_size = range_end - range_start;
-  assign read_offset = read_pointer - range_start;
-  assign end_reached = (read_pointer - range_end) < 11'd1024;
-  assign range_hit = range_active & (read_offset < range_size);
+  // missing ranges
+  // Entry 0 holds the newest range and entry 1 the older one. Entry 0 resets to
+  // the half lap below pointer 0, so that a read pointer placed there by a
+  // negative offset never returns words from before the reset.
+  assign hit_offset = read_pointer - range_start;
+  assign hit_size = range_end - range_start;
+  assign hit1_offset = read_pointer - range1_start;
+  assign hit1_size = range1_end - range1_start;
+  assign range_hit = (range_active & (hit_offset < hit_size)) | (range1_active & (hit1_offset < hit1_size));
+
+  assign newest_reached = (read_pointer - range_end) < 11'd1024;
+  assign older_reached = (read_pointer - range1_end) < 11'd1024;
+
+  // start candidates from registers only, each within 512 words of its end
+  assign extend_newest = range_active & (range_end == write_pointer);
+  assign fresh_size = jump_pointer - write_pointer;
+  assign extended_size = jump_pointer - range_start;
+  assign merged_size = range_end - range1_start;
 
-  // candidates from registers only, so that the port valids just select them
   always_comb begin
-    if (jump_size[10]) begin
-      start_on_jump = jump_pointer;
-    end else if (jump_size > 11'd512) begin
-      start_on_jump = jump_pointer - 11'd512;
+    if (fresh_size[10]) begin
+      fresh_start = jump_pointer;
+    end else if (fresh_size > 11'd512) begin
+      fresh_start = jump_pointer - 11'd512;
     end else begin
-      start_on_jump = merged_start;
+      fresh_start = write_pointer;
+    end
+    if (extended_size[10]) begin
+      extended_start = jump_pointer;
+    end else if (extended_size > 11'd512) begin
+      extended_start = jump_pointer - 11'd512;
+    end else begin
+      extended_start = range_start;
+    end
+    if (merged_size > 11'd512) begin
+      merged_start = range_end - 11'd512;
+    end else begin
+      merged_start = range1_start;
     end
   end
 
-  assign start_on_growth = (range_size == 11'd512) ? range_start + 11'd1 : range_start;
+  assign start_on_growth = (hit_size == 11'd512) ? range_start + 11'd1 : range_start;
   assign end_on_growth = range_end + 11'd1;
 
-  assign range_enable = (other_valid & (absent | at_limit)) | (read_step & range_active) | !rst_n;
+  // A third range merges two. An entry released by the read in the same cycle
+  // counts as free, so that no range is merged needlessly. Both outcomes of a
+  // trigger, with and without a read in its cycle, are formed from registers, so
+  // that the port valids and the read decision only select one.
+  for (genvar read = 0; read < 2; read++) begin : g_outcome
+    assign newest_free[read] = !range_active | ((read != 0) & newest_reached);
+    assign older_free[read] = !range1_active | ((read != 0) & older_reached);
+    assign shift_newest[read] = !extend_newest & !newest_free[read] & older_free[read];
+    assign merge[read] = !extend_newest & !newest_free[read] & !older_free[read];
+    assign merge_older[read] = merge[read] & start_since_newest & !start_between;
+    assign newest_jump[read] = extend_newest | (merge[read] & !merge_older[read]);
+    assign jump_start[read] = newest_jump[read] ? extended_start : fresh_start;
+
+    always_comb begin
+      update_start[read] = range1_start;
+      update_end[read] = range1_end;
+      update_active[read] = range1_active & !((read != 0) & older_reached);
+      update_between[read] = start_between;
+      if (shift_newest[read]) begin
+        update_start[read] = range_start;
+        update_end[read] = range_end;
+        update_active[read] = 1'b1;
+        update_between[read] = start_since_newest;
+      end else if (merge_older[read]) begin
+        update_start[read] = merged_start;
+        update_end[read] = range_end;
+        update_active[read] = 1'b1;
+        update_between[read] = 1'b1;
+      end else if (newest_free[read]) begin
+        update_between[read] = start_between | start_since_newest;
+      end
+    end
+  end
+
+  assign range_enable = (other_valid & (absent | at_limit)) | (read_step & (range_active | range1_active))
+                      | (rx_valid & rx_word[60]) | !rst_n;
 
   clock_gate u_range_gate (
     .clk         (clk),
@@ -306,17 +384,35 @@
       range_start <= 11'h600;
       range_end <= '0;
       range_active <= 1'b1;
+      range1_start <= '0;
+      range1_end <= '0;
+      range1_active <= 1'b0;
+      start_since_newest <= 1'b0;
+      start_between <= 1'b0;
     end else begin
       if (trigger) begin
         range_end <= jump_pointer;
         range_active <= 1'b1;
-        range_start <= start_on_jump;
+        range_start <= jump_start[read_done];
+        start_since_newest <= 1'b0;
       end else if (absent & !rx_valid & other_valid) begin
         range_end <= end_on_growth;
         range_start <= start_on_growth;
-      end else if (read_done & !absent & end_reached) begin
+      end else if (read_done & !absent & newest_reached) begin
         range_active <= 1'b0;
       end
+      if (rx_valid & rx_word[60]) begin
+        start_since_newest <= 1'b1;
+      end
+
+      if (trigger) begin
+        range1_start <= update_start[read_done];
+        range1_end <= update_end[read_done];
+        range1_active <= update_active[read_done];
+        start_between <= update_between[read_done];
+      end else if (read_done & older_reached) begin
+        range1_active <= 1'b0;
+      end
     end
   end
 
