`timescale 1ns / 1ps

module reset_tb;

  localparam int EDGES = 40;
  localparam int FIRST_CHECKED = 6;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [11:0]  scan_out;
  logic         s_val_tready;
  logic         s_desc_tready;
  logic [255:0] m_res_tdata;
  logic         m_res_tvalid;
  logic         m_res_tlast;

  // inputs idle, the result sink ready
  spmv_top u_top (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (12'd0),
    .scan_out      (scan_out),
    .s_val_tdata   (256'd0),
    .s_val_tvalid  (1'b0),
    .s_val_tready  (s_val_tready),
    .s_desc_tdata  (128'd0),
    .s_desc_tvalid (1'b0),
    .s_desc_tready (s_desc_tready),
    .m_res_tdata   (m_res_tdata),
    .m_res_tvalid  (m_res_tvalid),
    .m_res_tready  (1'b1),
    .m_res_tlast   (m_res_tlast)
  );

  always #0.625 clk = ~clk;

  int unknown [string];
  int known_from [string];

  function automatic void watch(string name, logic value, int edge_count);
    if (!unknown.exists(name)) begin
      unknown[name] = 0;
      known_from[name] = -1;
    end
    if ($isunknown(value)) begin
      known_from[name] = -1;
      if (edge_count >= FIRST_CHECKED) begin
        unknown[name]++;
      end
    end else if (known_from[name] < 0) begin
      known_from[name] = edge_count;
    end
  endfunction

  // a lane's cmd_out_last and prod_out_last are fields of a slot, undefined outside one, so they are left out
  task automatic watch_lane(string name, logic push, logic read, logic write, logic flush,
                            logic forward_valid, logic product_valid, logic product_flush, int edge_count);
    watch({name, ".cmd_out_push"}, push, edge_count);
    watch({name, ".cmd_out_read"}, read, edge_count);
    watch({name, ".cmd_out_write"}, write, edge_count);
    watch({name, ".cmd_out_flush"}, flush, edge_count);
    watch({name, ".prod_fwd_valid"}, forward_valid, edge_count);
    watch({name, ".prod_out_valid"}, product_valid, edge_count);
    watch({name, ".prod_out_flush"}, product_flush, edge_count);
  endtask

  task automatic sample(int edge_count);
    watch("s_val_tready", s_val_tready, edge_count);
    watch("s_desc_tready", s_desc_tready, edge_count);
    watch("m_res_tvalid", m_res_tvalid, edge_count);
    watch("m_res_tlast", m_res_tlast, edge_count);
    for (int chain = 0; chain < 12; chain++) begin
      watch($sformatf("scan_out[%0d]", chain), scan_out[chain], edge_count);
    end
    watch_lane("u_lane0", u_top.u_lane0.cmd_out_push, u_top.u_lane0.cmd_out_read, u_top.u_lane0.cmd_out_write,
               u_top.u_lane0.cmd_out_flush, u_top.u_lane0.prod_fwd_valid, u_top.u_lane0.prod_out_valid,
               u_top.u_lane0.prod_out_flush, edge_count);
    watch_lane("u_lane1", u_top.u_lane1.cmd_out_push, u_top.u_lane1.cmd_out_read, u_top.u_lane1.cmd_out_write,
               u_top.u_lane1.cmd_out_flush, u_top.u_lane1.prod_fwd_valid, u_top.u_lane1.prod_out_valid,
               u_top.u_lane1.prod_out_flush, edge_count);
    watch_lane("u_lane2", u_top.u_lane2.cmd_out_push, u_top.u_lane2.cmd_out_read, u_top.u_lane2.cmd_out_write,
               u_top.u_lane2.cmd_out_flush, u_top.u_lane2.prod_fwd_valid, u_top.u_lane2.prod_out_valid,
               u_top.u_lane2.prod_out_flush, edge_count);
    watch_lane("u_lane3", u_top.u_lane3.cmd_out_push, u_top.u_lane3.cmd_out_read, u_top.u_lane3.cmd_out_write,
               u_top.u_lane3.cmd_out_flush, u_top.u_lane3.prod_fwd_valid, u_top.u_lane3.prod_out_valid,
               u_top.u_lane3.prod_out_flush, edge_count);
    watch("u_reduce.drain_done", u_top.u_reduce.drain_done, edge_count);
    watch("u_reduce.m_res_tvalid", u_top.u_reduce.m_res_tvalid, edge_count);
    watch("u_reduce.m_res_tlast", u_top.u_reduce.m_res_tlast, edge_count);
  endtask

  initial begin
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // edges are counted from the release of rst_n, and each is sampled half a period after it
    for (int edge_count = 1; edge_count <= EDGES; edge_count++) begin
      @(posedge clk);
      @(negedge clk);
      sample(edge_count);
    end

    foreach (unknown[name]) begin
      $display("output %s known_from %0d unknown %0d", name, known_from[name], unknown[name]);
    end
    $display("edges %0d checked_from %0d", EDGES, FIRST_CHECKED);
    $finish;
  end

endmodule
