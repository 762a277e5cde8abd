module spmv_top
  import slot_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,
  input  logic [255:0] s_val_tdata,
  input  logic         s_val_tvalid,
  output logic         s_val_tready,
  input  logic [127:0] s_desc_tdata,
  input  logic         s_desc_tvalid,
  output logic         s_desc_tready,
  output logic [255:0] m_res_tdata,
  output logic         m_res_tvalid,
  input  logic         m_res_tready,
  output logic         m_res_tlast
);

  logic         partition_reset_n;
  logic         reset_n;

  logic         descriptor_ready;
  logic [63:0]  descriptor;
  logic         descriptor_valid;
  logic         descriptor_pop;
  logic         value_ready;
  logic [255:0] beat;
  logic         beat_valid;
  logic         beat_pop;

  decoded_t     decoded_in;
  logic         decoded_push;
  logic         decoded_not_full;
  decoded_t     decoded_out;
  logic         decoded_valid;
  logic         decoded_pop;
  logic         rowblock_push;
  logic [40:0]  rowblock_in;
  logic         rowblock_not_full;
  logic [40:0]  rowblock_out;
  logic         rowblock_pop;

  slot_t        expanded_slot;
  logic         slot_write;
  logic         slot_not_full;
  logic [2:0]   push_kind;
  logic [3:0]   push_mask;
  logic         push_valid;
  logic         push_done;
  slot_t        issue_slot;
  logic         issue_valid;
  logic         issue_done;
  logic         pointers_equal;
  logic         write_turn;
  logic         element_push;
  logic         write_done;
  logic         fifo_room;

  logic         cmd_push;
  logic [255:0] cmd_data;
  logic         cmd_read;
  logic         cmd_write;
  logic         cmd_flush;
  logic [8:0]   cmd_column;
  logic         cmd_slice;
  logic [3:0]   cmd_mask;
  logic [8:0]   cmd_row;
  logic         cmd_last;
  logic [31:0]  flush_base;
  logic [8:0]   flush_count;
  logic [3:0]   flush_errors;
  logic         drain_done;
  logic         result_valid;

  logic         north_push;
  logic [255:0] north_data;
  logic         north_read;
  logic         north_write;
  logic         north_flush;
  logic [8:0]   north_column;
  logic         north_slice;
  logic [3:0]   north_mask;
  logic [8:0]   north_row;
  logic         north_last;
  logic         south_push;
  logic [255:0] south_data;
  logic         south_read;
  logic         south_write;
  logic         south_flush;
  logic [8:0]   south_column;
  logic         south_slice;
  logic [3:0]   south_mask;
  logic [8:0]   south_row;
  logic         south_last;

  logic         lane0_valid;
  logic [63:0]  lane0_data;
  logic [1:0]   lane0_flags;
  logic         lane2_valid;
  logic [63:0]  lane2_data;
  logic [1:0]   lane2_flags;
  logic [63:0]  lane1_forward_data;
  logic [1:0]   lane1_forward_flags;
  logic         lane1_valid;
  logic [63:0]  lane1_data;
  logic [1:0]   lane1_flags;
  logic         lane1_flush;
  logic [8:0]   lane1_row;
  logic         lane1_last;
  logic [63:0]  lane3_forward_data;
  logic [1:0]   lane3_forward_flags;
  logic [63:0]  lane3_data;
  logic [1:0]   lane3_flags;

  // reset
  reset_synchronizer u_reset_synchronizer (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (partition_reset_n)
  );

  always_ff @(posedge clk) begin
    reset_n <= partition_reset_n;
  end

  // The handshakes are gated by the register that resets the logic behind them,
  // here and in the reduce, so that they fall one edge before the first edge at
  // which that logic is cleared and rise only once it runs.
  assign s_desc_tready = descriptor_ready & reset_n;
  assign s_val_tready  = value_ready & reset_n;
  assign m_res_tvalid  = result_valid & reset_n;

  // the top's own chains are stitched by the flow
  assign scan_out[1:0] = 2'b00;

  // ingress
  axis_skid_buffer #(
    .WIDTH (64)
  ) u_descriptor_skid (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .in_data   (s_desc_tdata[63:0]),
    .in_valid  (s_desc_tvalid),
    .in_ready  (descriptor_ready),
    .out_data  (descriptor),
    .out_valid (descriptor_valid),
    .out_pop   (descriptor_pop)
  );

  axis_skid_buffer #(
    .WIDTH (256)
  ) u_value_skid (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .in_data   (s_val_tdata),
    .in_valid  (s_val_tvalid),
    .in_ready  (value_ready),
    .out_data  (beat),
    .out_valid (beat_valid),
    .out_pop   (beat_pop)
  );

  // descriptor side
  descriptor_decoder u_descriptor_decoder (
    .clk               (clk),
    .reset_n           (reset_n),
    .descriptor        (descriptor),
    .descriptor_valid  (descriptor_valid),
    .descriptor_pop    (descriptor_pop),
    .decoded_push      (decoded_push),
    .decoded           (decoded_in),
    .decoded_not_full  (decoded_not_full),
    .rowblock_push     (rowblock_push),
    .rowblock_data     (rowblock_in),
    .rowblock_not_full (rowblock_not_full)
  );

  register_queue #(
    .WIDTH        (DECODED_BITS),
    .ADDRESS_BITS (2)
  ) u_descriptor_queue (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (decoded_push),
    .push_data (decoded_in),
    .not_full  (decoded_not_full),
    .pop       (decoded_pop),
    .head      (decoded_out),
    .not_empty (decoded_valid)
  );

  register_queue #(
    .WIDTH        (41),
    .ADDRESS_BITS (1)
  ) u_rowblock_queue (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (rowblock_push),
    .push_data (rowblock_in),
    .not_full  (rowblock_not_full),
    .pop       (rowblock_pop),
    .head      (rowblock_out),
    .not_empty ()
  );

  run_expander u_run_expander (
    .clk           (clk),
    .reset_n       (reset_n),
    .decoded       (decoded_out),
    .decoded_valid (decoded_valid),
    .decoded_pop   (decoded_pop),
    .slot_write    (slot_write),
    .slot          (expanded_slot),
    .slot_not_full (slot_not_full)
  );

  slot_queue u_slot_queue (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .write          (slot_write),
    .write_slot     (expanded_slot),
    .not_full       (slot_not_full),
    .push_advance   (push_done),
    .push_kind      (push_kind),
    .push_mask      (push_mask),
    .push_valid     (push_valid),
    .issue_advance  (issue_done),
    .issue_slot     (issue_slot),
    .issue_valid    (issue_valid),
    .pointers_equal (pointers_equal)
  );

  // value side
  value_realigner u_value_realigner (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .beat         (beat),
    .beat_valid   (beat_valid),
    .beat_pop     (beat_pop),
    .slot_kind    (push_kind),
    .slot_mask    (push_mask),
    .slot_valid   (push_valid),
    .write_turn   (write_turn),
    .fifo_room    (fifo_room),
    .slot_done    (push_done),
    .element_push (element_push),
    .write_done   (write_done),
    .cmd_push     (cmd_push),
    .cmd_data     (cmd_data)
  );

  // issue side
  issue_control u_issue_control (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .slot           (issue_slot),
    .slot_valid     (issue_valid),
    .slot_done      (issue_done),
    .pointers_equal (pointers_equal),
    .write_turn     (write_turn),
    .write_done     (write_done),
    .element_push   (element_push),
    .fifo_room      (fifo_room),
    .rowblock       (rowblock_out),
    .rowblock_pop   (rowblock_pop),
    .drain_done     (drain_done),
    .cmd_read       (cmd_read),
    .cmd_write      (cmd_write),
    .cmd_flush      (cmd_flush),
    .cmd_column     (cmd_column),
    .cmd_slice      (cmd_slice),
    .cmd_mask       (cmd_mask),
    .cmd_row        (cmd_row),
    .cmd_last       (cmd_last),
    .flush_base     (flush_base),
    .flush_count    (flush_count),
    .flush_errors   (flush_errors)
  );

  // north chain
  spmv_lane u_lane0 (
    .clk            (clk),
    .rst_n          (partition_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2]),
    .lane_id        (2'd0),
    .cmd_in_push    (cmd_push),
    .cmd_in_data    (cmd_data),
    .cmd_in_read    (cmd_read),
    .cmd_in_write   (cmd_write),
    .cmd_in_flush   (cmd_flush),
    .cmd_in_column  (cmd_column),
    .cmd_in_slice   (cmd_slice),
    .cmd_in_mask    (cmd_mask),
    .cmd_in_row     (cmd_row),
    .cmd_in_last    (cmd_last),
    .cmd_out_push   (north_push),
    .cmd_out_data   (north_data),
    .cmd_out_read   (north_read),
    .cmd_out_write  (north_write),
    .cmd_out_flush  (north_flush),
    .cmd_out_column (north_column),
    .cmd_out_slice  (north_slice),
    .cmd_out_mask   (north_mask),
    .cmd_out_row    (north_row),
    .cmd_out_last   (north_last),
    .prod_in_valid  (1'b0),
    .prod_in_data   (64'd0),
    .prod_in_flags  (2'd0),
    .prod_fwd_valid (),
    .prod_fwd_data  (),
    .prod_fwd_flags (),
    .prod_out_valid (lane0_valid),
    .prod_out_data  (lane0_data),
    .prod_out_flags (lane0_flags),
    .prod_out_flush (),
    .prod_out_row   (),
    .prod_out_last  ()
  );

  spmv_lane u_lane1 (
    .clk            (clk),
    .rst_n          (partition_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4]),
    .lane_id        (2'd1),
    .cmd_in_push    (north_push),
    .cmd_in_data    (north_data),
    .cmd_in_read    (north_read),
    .cmd_in_write   (north_write),
    .cmd_in_flush   (north_flush),
    .cmd_in_column  (north_column),
    .cmd_in_slice   (north_slice),
    .cmd_in_mask    (north_mask),
    .cmd_in_row     (north_row),
    .cmd_in_last    (north_last),
    .cmd_out_push   (),
    .cmd_out_data   (),
    .cmd_out_read   (),
    .cmd_out_write  (),
    .cmd_out_flush  (),
    .cmd_out_column (),
    .cmd_out_slice  (),
    .cmd_out_mask   (),
    .cmd_out_row    (),
    .cmd_out_last   (),
    .prod_in_valid  (lane0_valid),
    .prod_in_data   (lane0_data),
    .prod_in_flags  (lane0_flags),
    .prod_fwd_valid (),
    .prod_fwd_data  (lane1_forward_data),
    .prod_fwd_flags (lane1_forward_flags),
    .prod_out_valid (lane1_valid),
    .prod_out_data  (lane1_data),
    .prod_out_flags (lane1_flags),
    .prod_out_flush (lane1_flush),
    .prod_out_row   (lane1_row),
    .prod_out_last  (lane1_last)
  );

  // south chain
  spmv_lane u_lane2 (
    .clk            (clk),
    .rst_n          (partition_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6]),
    .lane_id        (2'd2),
    .cmd_in_push    (cmd_push),
    .cmd_in_data    (cmd_data),
    .cmd_in_read    (cmd_read),
    .cmd_in_write   (cmd_write),
    .cmd_in_flush   (cmd_flush),
    .cmd_in_column  (cmd_column),
    .cmd_in_slice   (cmd_slice),
    .cmd_in_mask    (cmd_mask),
    .cmd_in_row     (cmd_row),
    .cmd_in_last    (cmd_last),
    .cmd_out_push   (south_push),
    .cmd_out_data   (south_data),
    .cmd_out_read   (south_read),
    .cmd_out_write  (south_write),
    .cmd_out_flush  (south_flush),
    .cmd_out_column (south_column),
    .cmd_out_slice  (south_slice),
    .cmd_out_mask   (south_mask),
    .cmd_out_row    (south_row),
    .cmd_out_last   (south_last),
    .prod_in_valid  (1'b0),
    .prod_in_data   (64'd0),
    .prod_in_flags  (2'd0),
    .prod_fwd_valid (),
    .prod_fwd_data  (),
    .prod_fwd_flags (),
    .prod_out_valid (lane2_valid),
    .prod_out_data  (lane2_data),
    .prod_out_flags (lane2_flags),
    .prod_out_flush (),
    .prod_out_row   (),
    .prod_out_last  ()
  );

  spmv_lane u_lane3 (
    .clk            (clk),
    .rst_n          (partition_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:8]),
    .scan_out       (scan_out[9:8]),
    .lane_id        (2'd3),
    .cmd_in_push    (south_push),
    .cmd_in_data    (south_data),
    .cmd_in_read    (south_read),
    .cmd_in_write   (south_write),
    .cmd_in_flush   (south_flush),
    .cmd_in_column  (south_column),
    .cmd_in_slice   (south_slice),
    .cmd_in_mask    (south_mask),
    .cmd_in_row     (south_row),
    .cmd_in_last    (south_last),
    .cmd_out_push   (),
    .cmd_out_data   (),
    .cmd_out_read   (),
    .cmd_out_write  (),
    .cmd_out_flush  (),
    .cmd_out_column (),
    .cmd_out_slice  (),
    .cmd_out_mask   (),
    .cmd_out_row    (),
    .cmd_out_last   (),
    .prod_in_valid  (lane2_valid),
    .prod_in_data   (lane2_data),
    .prod_in_flags  (lane2_flags),
    .prod_fwd_valid (),
    .prod_fwd_data  (lane3_forward_data),
    .prod_fwd_flags (lane3_forward_flags),
    .prod_out_valid (),
    .prod_out_data  (lane3_data),
    .prod_out_flags (lane3_flags),
    .prod_out_flush (),
    .prod_out_row   (),
    .prod_out_last  ()
  );

  // reduce
  spmv_reduce u_reduce (
    .clk           (clk),
    .rst_n         (partition_reset_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:10]),
    .scan_out      (scan_out[11:10]),
    .prod_in_valid (lane1_valid),
    .prod_in_data  ({lane3_data, lane3_forward_data, lane1_data, lane1_forward_data}),
    .prod_in_flags ({lane3_flags, lane3_forward_flags, lane1_flags, lane1_forward_flags}),
    .prod_in_flush (lane1_flush),
    .prod_in_row   (lane1_row),
    .prod_in_last  (lane1_last),
    .flush_base    (flush_base),
    .flush_count   (flush_count),
    .flush_errors  (flush_errors),
    .drain_done    (drain_done),
    .m_res_tdata   (m_res_tdata),
    .m_res_tvalid  (result_valid),
    .m_res_tready  (m_res_tready),
    .m_res_tlast   (m_res_tlast)
  );

endmodule
