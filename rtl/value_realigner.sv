module value_realigner
  import slot_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic [255:0] beat,
  input  logic         beat_valid,
  output logic         beat_pop,
  input  logic [2:0]   slot_kind,
  input  logic [3:0]   slot_mask,
  input  logic         slot_valid,
  input  logic         write_turn,
  input  logic         fifo_room,
  output logic         slot_done,
  output logic         element_push,
  output logic         write_done,
  output logic         cmd_push,
  output logic [255:0] cmd_data
);

  logic [255:0] head;
  logic [255:0] next;
  logic         head_valid;
  logic         next_valid;
  logic [1:0]   offset;
  logic [3:0]   offset_select;

  logic         head_used;
  logic         needs_next;
  logic [1:0]   count_low;
  logic         elements_ready;
  logic         aligned;
  logic         is_group;
  logic         is_discard;
  logic         is_align;
  logic         is_write;
  logic         is_other;
  logic         take;
  logic         drop;
  logic         shift;
  logic         head_load;
  logic         next_load;
  logic         data_load;
  logic [255:0] head_input;
  logic [63:0]  window [7];
  logic [255:0] aligned_elements;
  logic         head_clk;
  logic         next_clk;
  logic         data_clk;

  // the mask is a thermometer code of the element count, so the window
  // steps come from a bit of the mask picked by the offset
  always_comb begin
    case (offset)
      2'd0: begin
        head_used  = slot_mask[3];
        needs_next = 1'b0;
      end
      2'd1: begin
        head_used  = slot_mask[2];
        needs_next = slot_mask[3];
      end
      2'd2: begin
        head_used  = slot_mask[1];
        needs_next = slot_mask[2];
      end
      default: begin
        head_used  = slot_mask[0];
        needs_next = slot_mask[1];
      end
    endcase
  end

  assign count_low      = {slot_mask[1] ^ slot_mask[3], slot_mask[0] ^ slot_mask[1] ^ slot_mask[2] ^ slot_mask[3]};
  assign elements_ready = ~slot_mask[0] | (head_valid & (~needs_next | next_valid));
  assign aligned        = offset == '0;

  assign is_group   = (slot_kind == SLOT_GROUP) | (slot_kind == SLOT_CLOSE);
  assign is_discard = slot_kind == SLOT_DISCARD;
  assign is_align   = slot_kind == SLOT_ALIGN;
  assign is_write   = slot_kind == SLOT_WRITE;
  assign is_other   = (slot_kind == SLOT_FLUSH) | (slot_kind == SLOT_ROWBLOCK) | (slot_kind == SLOT_ERROR);

  // push side decision
  assign take         = slot_valid & elements_ready & ((is_group & fifo_room) | is_discard);
  assign element_push = take & is_group;
  assign write_done   = slot_valid & is_write & aligned & write_turn & head_valid;
  assign drop         = slot_valid & (is_align | is_write) & ~aligned;
  assign slot_done    = take | write_done | (slot_valid & (is_align | is_other));
  assign shift        = (take & head_used) | write_done | drop;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      offset <= '0;
    end else if (take) begin
      offset <= offset + count_low;
    end else if (write_done || drop) begin
      offset <= '0;
    end
  end

  // a one-hot copy of the offset steers the element multiplexers, to keep their
  // fan-out off the push decision
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      offset_select <= 4'b0001;
    end else if (take) begin
      offset_select <= 4'b0001 << (offset + count_low);
    end else if (write_done || drop) begin
      offset_select <= 4'b0001;
    end
  end

  // two-beat window
  assign beat_pop   = beat_valid & (shift | ~next_valid);
  assign head_load  = (shift & next_valid) | ((shift | ~head_valid) & beat_valid);
  assign next_load  = beat_valid & (shift ? next_valid : (head_valid & ~next_valid));
  assign head_input = next_valid ? next : beat;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (shift) begin
      head_valid <= next_valid | beat_valid;
      next_valid <= next_valid & beat_valid;
    end else begin
      head_valid <= head_valid | beat_valid;
      next_valid <= next_valid | (head_valid & beat_valid);
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_load),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= head_input;
  end

  always_ff @(posedge next_clk) begin
    next <= beat;
  end

  // lane j takes element offset + j of the window
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      window[k] = head[64*k +: 64];
    end
    for (int k = 0; k < 3; k++) begin
      window[k + 4] = next[64*k +: 64];
    end
  end

  always_comb begin
    aligned_elements = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int step = 0; step < 4; step++) begin
        aligned_elements[64*lane +: 64] = aligned_elements[64*lane +: 64] | (window[lane + step] & {64{offset_select[step]}});
      end
    end
  end

  // issue register, data half
  // an empty group leaves the data as it is, because every lane is masked
  assign data_load = (element_push & slot_mask[0]) | write_done;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    cmd_data <= aligned_elements;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_push <= 1'b0;
    end else begin
      cmd_push <= element_push;
    end
  end

endmodule
