module descriptor_decoder
  import spmv_pkg::*;
  import slot_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic [63:0] descriptor,
  input  logic        descriptor_valid,
  output logic        descriptor_pop,
  output logic        decoded_push,
  output decoded_t    decoded,
  input  logic        decoded_not_full,
  output logic        rowblock_push,
  output logic [40:0] rowblock_data,
  input  logic        rowblock_not_full
);

  logic [3:0] kind;
  logic       is_run;
  logic       is_block;
  logic       is_rowblock;
  logic       is_vload;
  logic       is_flush;
  logic [8:0] run_row;
  logic [8:0] run_start;
  logic [8:0] run_length;
  logic       run_row_end;
  logic [8:0] rowblock_count;
  logic       range_error;
  logic       row_error;
  logic       malformed;
  logic       row_change;
  logic       room;
  logic       step;
  logic [3:0] errors;

  logic       row_open;
  logic [8:0] open_row;
  logic [8:0] row_count;
  logic       slice;

  // fields
  assign kind           = descriptor[3:0];
  assign is_run         = kind == KIND_RUN;
  assign is_block       = kind == KIND_BLOCK;
  assign is_rowblock    = kind == KIND_ROWBLOCK;
  assign is_vload       = kind == KIND_VLOAD;
  assign is_flush       = kind == KIND_FLUSH;
  assign run_row        = descriptor[12:4];
  assign run_start      = descriptor[21:13];
  assign run_length     = descriptor[30:22];
  assign run_row_end    = descriptor[31];
  assign rowblock_count = descriptor[12:4];

  // checks
  assign range_error = ({1'b0, run_start} + {1'b0, run_length}) > 10'd511;
  assign row_error   = run_row > row_count;
  assign malformed   = range_error | row_error;

  always_comb begin
    errors                  = '0;
    errors[ERROR_RUN_RANGE] = is_run & range_error;
    errors[ERROR_RUN_ROW]   = is_run & row_error;
    errors[ERROR_BAD_KIND]  = ~is_run & ~is_block & ~is_rowblock & ~is_vload & ~is_flush;
  end

  // a descriptor that must close the open row takes two steps, the close first
  assign row_change = row_open & ((is_run & ~malformed & (run_row != open_row)) | is_rowblock | is_flush);

  assign room           = decoded_not_full & (~is_rowblock | rowblock_not_full);
  assign step           = descriptor_valid & room;
  assign descriptor_pop = step & ~row_change;
  assign decoded_push   = step;
  assign rowblock_push  = descriptor_pop & is_rowblock;
  assign rowblock_data  = {rowblock_count, descriptor[63:32]};

  // decoded entry
  always_comb begin
    decoded       = '0;
    decoded.row   = {5'd0, errors};
    decoded.slice = slice;
    if (row_change) begin
      decoded.kind    = SLOT_CLOSE;
      decoded.row     = open_row;
      decoded.row_end = 1'b1;
    end else if (is_run && malformed) begin
      decoded.kind      = SLOT_DISCARD;
      decoded.remaining = run_length;
    end else if (is_run) begin
      decoded.kind      = SLOT_GROUP;
      decoded.column    = run_start;
      decoded.remaining = run_length;
      decoded.row       = run_row;
      decoded.row_end   = run_row_end;
    end else if (is_block) begin
      decoded.kind = SLOT_ALIGN;
    end else if (is_rowblock) begin
      decoded.kind = SLOT_ROWBLOCK;
    end else if (is_vload) begin
      // one slot a beat, counted down in steps of four like a run
      decoded.kind      = SLOT_WRITE;
      decoded.remaining = {descriptor[11:5], 2'b11};
      decoded.slice     = descriptor[4];
    end else if (is_flush) begin
      decoded.kind = SLOT_FLUSH;
    end else begin
      decoded.kind = SLOT_ERROR;
    end
  end

  // state in descriptor order
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_open  <= 1'b0;
      open_row  <= '0;
      row_count <= 9'd511;
      slice     <= 1'b0;
    end else if (step) begin
      if (row_change) begin
        row_open <= 1'b0;
      end else if (is_run && !malformed) begin
        row_open <= ~run_row_end;
        open_row <= run_row;
      end
      if (descriptor_pop && is_rowblock) begin
        row_count <= rowblock_count;
      end
      if (descriptor_pop && is_block) begin
        slice <= descriptor[4];
      end
    end
  end

endmodule
