--- a/rtl/reduce_drain.sv
+++ b/rtl/reduce_drain.sv
@@ -10,6 +10,7 @@
   input  logic [3:0]   status_errors,
   input  logic         sticky_invalid,
   input  logic         sticky_overflow,
+  input  logic [9:0]   row_sums,
   input  logic         room,
   input  logic         drain_done,
   input  logic [255:0] read_data,
@@ -120,7 +121,7 @@
   end
 
   // beat
-  assign status_word = {202'd0, status_errors, sticky_overflow, sticky_invalid, 7'd0, status_count, status_base};
+  assign status_word = {182'd0, row_sums, 10'd0, status_errors, sticky_overflow, sticky_invalid, 7'd0, status_count, status_base};
 
   always_comb begin
     if (data_status) begin
--- a/rtl/spmv_reduce.sv
+++ b/rtl/spmv_reduce.sv
@@ -71,6 +71,7 @@
   logic             busy;
   logic             sticky_invalid;
   logic             sticky_overflow;
+  logic [9:0]       row_sums;
   logic             product_invalid;
   logic             product_overflow;
   logic             room;
@@ -245,6 +246,15 @@
     end
   end
 
+  // row sums added since the last status beat, held at 1023
+  always_ff @(posedge clk) begin
+    if (reset || clear) begin
+      row_sums <= 10'd0;
+    end else if (sum_valid && row_sums != 10'd1023) begin
+      row_sums <= row_sums + 10'd1;
+    end
+  end
+
   // drain
   assign busy = input_valid | tree_busy | accumulator_busy | merge_busy | update_busy;
 
@@ -260,6 +270,7 @@
     .status_errors   (status_errors),
     .sticky_invalid  (sticky_invalid),
     .sticky_overflow (sticky_overflow),
+    .row_sums        (row_sums),
     .room            (room),
     .drain_done      (drain_done),
     .read_data       (read_data),
@@ -299,6 +310,10 @@
       checks_armed <= 1'b1;
   end
 
+  // the drain waits for the row merge and the result update to empty, and the top holds
+  // groups until drain_done, so no row sum can meet the clear of the status beat
+  row_sum_apart_from_clear: assert property (@(posedge clk) disable iff (reset !== 1'b0 || rst_n !== 1'b1 || !checks_armed) !(sum_valid && clear));
+
   group_apart_from_flush: assert property (@(posedge clk) disable iff (reset !== 1'b0 || rst_n !== 1'b1 || !checks_armed) !(input_valid && input_flush));
 
 endmodule
