module run_expander
  import slot_pkg::*;
(
  input  logic     clk,
  input  logic     reset_n,
  input  decoded_t decoded,
  input  logic     decoded_valid,
  output logic     decoded_pop,
  output logic     slot_write,
  output slot_t    slot,
  input  logic     slot_not_full
);

  logic       busy;
  logic [2:0] kind;
  logic [8:0] column;
  logic [8:0] remaining;
  logic [8:0] row;
  logic       row_end;
  logic       slice;
  logic       final_slot;
  logic       finish;
  logic       load;

  // a new entry is taken in the cycle that the last slot of the current one leaves
  assign final_slot  = remaining[8:2] == '0;
  assign slot_write  = busy & slot_not_full;
  assign finish      = slot_write & final_slot;
  assign load        = decoded_valid & (~busy | finish);
  assign decoded_pop = load;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
    end else if (load) begin
      busy <= 1'b1;
    end else if (finish) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      kind      <= decoded.kind;
      column    <= decoded.column;
      remaining <= decoded.remaining;
      row       <= decoded.row;
      row_end   <= decoded.row_end;
      slice     <= decoded.slice;
    end else if (slot_write) begin
      column[8:2]    <= column[8:2] + 1'b1;
      remaining[8:2] <= remaining[8:2] - 1'b1;
    end
  end

  // slot
  always_comb begin
    slot        = '0;
    slot.kind   = kind;
    slot.column = column;
    slot.row    = row;
    slot.last   = row_end & final_slot;
    slot.slice  = slice;
    if (kind == SLOT_GROUP || kind == SLOT_DISCARD) begin
      if (!final_slot) begin
        slot.mask = 4'b1111;
      end else begin
        case (remaining[1:0])
          2'd0:    slot.mask = 4'b0001;
          2'd1:    slot.mask = 4'b0011;
          2'd2:    slot.mask = 4'b0111;
          default: slot.mask = 4'b1111;
        endcase
      end
    end
  end

endmodule
