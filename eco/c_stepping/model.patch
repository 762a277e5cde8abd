--- a/model/spmv_model_pkg.sv
+++ b/model/spmv_model_pkg.sv
@@ -198,6 +198,7 @@
     bit error_run_row;
     bit error_row_change;
     bit error_bad_kind;
+    int row_sums;
 
     bit [255:0] value_beats[$];
     bit [255:0] current_beat;
@@ -231,6 +232,7 @@
       group_index = 0;
       partial = '{default: FP64_ZERO};
       clear_flags();
+      row_sums = 0;
       value_beats.delete();
       element_offset = 4;
       expected.delete();
@@ -314,6 +316,8 @@
       stored = written[open_row] ? result[open_row] : FP64_ZERO;
       result[open_row] = add(stored, row_sum);
       written[open_row] = 1;
+      if (row_sums < 1023)
+        row_sums++;
       row_open = 0;
     endfunction
 
@@ -415,6 +419,7 @@
       beat.data[51] = error_run_row;
       beat.data[52] = error_row_change;
       beat.data[53] = error_bad_kind;
+      beat.data[73:64] = 10'(row_sums);
       beat.last = 1;
       beat.rowblock = rowblocks;
       beat.beat = int'(row_count_m1) / 4 + 1;
@@ -423,6 +428,7 @@
       foreach (written[r])
         written[r] = 0;
       clear_flags();
+      row_sums = 0;
       rowblocks++;
     endfunction
 
