--- a/tb/spmv_tb.sv
+++ b/tb/spmv_tb.sv
@@ -69,6 +69,7 @@
   int ready_percent;
   int ready_low_cycles;
   int hold_ready_cycles;
+  int hold_status_cycles;
   bit ready_bursts;
   bit ready_after_valid;
   int burst_left;
@@ -105,6 +106,7 @@
   int     result_wait;
   int     longest_result_wait;
   int     flushes_open;
+  int     status_holds;
   int     taken_in_drain[16];
 
   // The verdict is printed ahead of $error, because Verilator stops at the first one.
@@ -233,6 +235,8 @@
 
     if (!judging) begin
       m_res_tready = 0;
+    end else if (m_res_tvalid && m_res_tlast && result_wait < hold_status_cycles) begin
+      m_res_tready = 0;
     end else if (ready_after_valid) begin
       ready = random.chance(70);
       m_res_tready = m_res_tvalid && ready;
@@ -279,6 +283,8 @@
                        expected.beat, 4 * expected.beat, 4 * expected.beat + 3);
     if (m_res_tlast !== expected.last)
       text = {text, $sformatf(" tlast %b, expected %b", m_res_tlast, expected.last)};
+    if (expected.last && m_res_tdata[73:64] !== expected.data[73:64])
+      text = {text, $sformatf(" row_sums %0d, expected %0d", m_res_tdata[73:64], expected.data[73:64])};
     for (int k = 0; k < 4; k++)
       if (m_res_tdata[64*k +: 64] !== expected.data[64*k +: 64])
         text = {text, $sformatf(" [%0d] %h, expected %h", k, m_res_tdata[64*k +: 64], expected.data[64*k +: 64])};
@@ -352,6 +358,8 @@
       held_data = m_res_tdata;
       held_last = m_res_tlast;
 
+      if (m_res_tvalid && m_res_tlast && m_res_tready && hold_status_cycles > 0 && result_wait >= hold_status_cycles)
+        status_holds++;
       if (m_res_tvalid && !m_res_tready) begin
         waiting_results++;
         result_wait++;
@@ -758,6 +766,88 @@
     run_until_done();
   endtask
 
+  // row sums in the status beat
+  task automatic test_row_sums();
+    spmv_stimulus s;
+    spmv_stimulus after_reset;
+    int row;
+    int value_base;
+    int flushes;
+
+    // every status beat waits for the sink, with the next row-block queued
+    hold_status_cycles = 40;
+    s = new(random);
+    s.vload(0, 4);
+    s.vload(1, 4);
+
+    // up to the count's limit and past it, every tenth close of the second
+    // row-block made by the RUN of the next row
+    s.rowblock(7, 32'h000C_0000);
+    s.block(0);
+    for (int close = 0; close < 1023; close++)
+      s.run(close % 8, close % 16, 1, 1);
+    s.flush();
+    s.rowblock(3, 32'h000C_1000);
+    for (int close = 0; close < 1100; close++)
+      s.run(close % 4, close % 12, 1 + close % 4, close % 10 != 0);
+    s.flush();
+
+    // rows closed twice one and two cycles apart
+    s.rowblock(63, 32'h000C_2000);
+    s.block(1);
+    for (int period = 0; period < 16; period++) begin
+      row = 4 * period;
+      s.run(row, 0, 1, 1);
+      s.run(row, 1, 1, 1);
+      s.run(row + 1, 2, 2, 1);
+      s.run(row + 2, 3, 1, 1);
+      s.run(row + 1, 4, 3, 1);
+    end
+    s.flush();
+
+    // back-to-back FLUSH descriptors, a row-block without RUNs, and a row
+    // closed by the FLUSH itself
+    s.flush();
+    s.rowblock(15, 32'h000C_3000);
+    s.flush();
+    s.rowblock(15, 32'h000C_4000);
+    s.block(0);
+    s.run(3, 0, 4, 1);
+    s.run(5, 8, 4, 0);
+    s.flush();
+    s.flush();
+    flushes = 0;
+    foreach (s.descriptors[i])
+      if (s.descriptors[i][3:0] == KIND_FLUSH)
+        flushes++;
+    queue_traffic(s);
+    run_until_done();
+    if (status_holds < flushes)
+      fail($sformatf("case not reached: %0d of %0d status beats were held for %0d cycles", status_holds, flushes,
+                     hold_status_cycles));
+
+    // reset inside a row-block, after some of its rows have closed
+    s = new(random);
+    s.rowblock(63, 32'h000C_5000);
+    s.block(0);
+    for (int close = 0; close < 48; close++)
+      s.run(close, 4 * (close % 3), 8, 1);
+    s.flush();
+    after_reset = new(random);
+    after_reset.vload(0, 4);
+    after_reset.rowblock(15, 32'h000C_6000);
+    after_reset.block(0);
+    for (int close = 0; close < 6; close++)
+      after_reset.run(close, close, 5, 1);
+    after_reset.flush();
+    value_base = values_taken;
+    queue_traffic(s);
+    run_until_values(value_base + 48);
+    $display("reset at cycle %0d in a row-block, after %0d of its 96 value beats", cycle, values_taken - value_base);
+    reset_engine(0.25, 2, 0.25, after_reset);
+    run_until_done();
+  endtask
+
   // end of a run
 
   task automatic finish_run();
@@ -802,6 +892,7 @@
     ready_percent = 100;
     ready_low_cycles = 0;
     hold_ready_cycles = 0;
+    hold_status_cycles = 0;
     ready_bursts = 0;
     ready_after_valid = 0;
     burst_left = 0;
@@ -834,6 +925,7 @@
     result_wait = 0;
     longest_result_wait = 0;
     flushes_open = 0;
+    status_holds = 0;
     taken_in_drain = '{default: 0};
 
     period_ns = 1.25;
@@ -858,6 +950,7 @@
       "reset": test_reset();
       "backpressure": test_backpressure();
       "flush": test_flush();
+      "row_sums": test_row_sums();
       "packing", "vload_order", "reclose", "malformed", "fp_special": test_directed();
       default: fail($sformatf("unknown test %s", test));
     endcase
