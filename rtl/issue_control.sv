module issue_control
  import spmv_pkg::*;
  import slot_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  slot_t       slot,
  input  logic        slot_valid,
  output logic        slot_done,
  input  logic        pointers_equal,
  output logic        write_turn,
  input  logic        write_done,
  input  logic        element_push,
  output logic        fifo_room,
  input  logic [40:0] rowblock,
  output logic        rowblock_pop,
  input  logic        drain_done,
  output logic        cmd_read,
  output logic        cmd_write,
  output logic        cmd_flush,
  output logic [8:0]  cmd_column,
  output logic        cmd_slice,
  output logic [3:0]  cmd_mask,
  output logic [8:0]  cmd_row,
  output logic        cmd_last,
  output logic [31:0] flush_base,
  output logic [8:0]  flush_count,
  output logic [3:0]  flush_errors
);

  localparam logic [4:0] FIFO_FULL = 5'(ELEMENT_FIFO_DEPTH);

  slot_t      head;
  logic       head_valid;
  logic       head_load;
  logic       head_go;
  logic       head_clk;
  logic       is_read;
  logic       is_flush;
  logic       is_rowblock;
  logic       is_passed;
  logic       repeat_close;
  logic       read_go;
  logic       flush_go;
  logic       passed_go;
  logic       field_load;
  logic       field_clk;
  logic [3:0] slot_errors;

  logic       drain_done_captured;
  logic       draining;
  logic [4:0] fifo_count;
  logic [3:0] errors;
  logic [1:0] recent_close;
  logic [8:0] recent_row [2];

  // the next slot in issue order waits in a register, so that the issue decision
  // starts from flip-flops and not from the slot queue's read port
  assign head_load  = slot_valid & (~head_valid | head_go);
  assign slot_done  = head_load | write_done;
  assign write_turn = pointers_equal & ~head_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_load | (head_valid & ~head_go);
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= slot;
  end

  assign is_read     = (head.kind == SLOT_GROUP) | (head.kind == SLOT_CLOSE);
  assign is_flush    = head.kind == SLOT_FLUSH;
  assign is_rowblock = head.kind == SLOT_ROWBLOCK;
  assign is_passed   = (head.kind == SLOT_DISCARD) | (head.kind == SLOT_ALIGN) | (head.kind == SLOT_ERROR);

  // a second close of a row waits until the reduce can forward the first one
  assign repeat_close = head.last & ((recent_close[0] & (head.row == recent_row[0])) | (recent_close[1] & (head.row == recent_row[1])));

  // issue decision
  assign read_go      = head_valid & is_read & ~draining & ~repeat_close;
  assign flush_go     = head_valid & is_flush & ~draining;
  assign rowblock_pop = head_valid & is_rowblock & ~draining;
  assign passed_go    = head_valid & is_passed;
  assign head_go      = read_go | flush_go | rowblock_pop | passed_go;

  // occupancy of every element FIFO
  assign fifo_room = fifo_count != FIFO_FULL;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fifo_count <= '0;
    end else if (element_push && !read_go) begin
      fifo_count <= fifo_count + 1'b1;
    end else if (read_go && !element_push) begin
      fifo_count <= fifo_count - 1'b1;
    end
  end

  // close history
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      recent_close <= '0;
    end else begin
      recent_close <= {recent_close[0], read_go & head.last};
    end
  end

  always_ff @(posedge clk) begin
    recent_row[0] <= head.row;
    recent_row[1] <= recent_row[0];
  end

  // error flags
  always_comb begin
    slot_errors = '0;
    if (head.kind == SLOT_CLOSE) begin
      slot_errors[ERROR_ROW_CHANGE] = 1'b1;
    end else if (head.kind == SLOT_DISCARD || head.kind == SLOT_ERROR) begin
      slot_errors = head.row[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      errors <= '0;
    end else if (flush_go) begin
      errors <= '0;
    end else if (read_go || passed_go) begin
      errors <= errors | slot_errors;
    end
  end

  // drain in flight
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_done_captured <= 1'b0;
      draining            <= 1'b0;
    end else begin
      drain_done_captured <= drain_done;
      if (flush_go) begin
        draining <= 1'b1;
      end else if (drain_done_captured) begin
        draining <= 1'b0;
      end
    end
  end

  // row-block registers, held for the reduce from the flush slot until drain_done
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flush_base   <= '0;
      flush_count  <= 9'd511;
      flush_errors <= '0;
    end else begin
      if (rowblock_pop) begin
        flush_base  <= rowblock[31:0];
        flush_count <= rowblock[40:32];
      end
      if (flush_go) begin
        flush_errors <= errors;
      end
    end
  end

  // issue register, command half
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_read  <= 1'b0;
      cmd_write <= 1'b0;
      cmd_flush <= 1'b0;
    end else begin
      cmd_read  <= read_go;
      cmd_write <= write_done;
      cmd_flush <= flush_go;
    end
  end

  // the fields are cleared at reset, so that the lanes never see them unknown. A
  // write slot bypasses the head register, which is empty at its turn.
  assign field_load = read_go | write_done | ~reset_n;

  clock_gate u_field_gate (
    .clk         (clk),
    .enable      (field_load),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    if (!reset_n) begin
      cmd_column <= '0;
      cmd_slice  <= 1'b0;
      cmd_mask   <= '0;
      cmd_row    <= '0;
      cmd_last   <= 1'b0;
    end else begin
      cmd_column <= head_valid ? head.column : slot.column;
      cmd_slice  <= head_valid ? head.slice : slot.slice;
      cmd_mask   <= head_valid ? head.mask : slot.mask;
      cmd_row    <= head_valid ? head.row : slot.row;
      cmd_last   <= head_valid ? head.last : slot.last;
    end
  end

endmodule
