module slot_queue
  import slot_pkg::*;
(
  input  logic       clk,
  input  logic       reset_n,
  input  logic       scan_en,
  input  logic       write,
  input  slot_t      write_slot,
  output logic       not_full,
  input  logic       push_advance,
  output logic [2:0] push_kind,
  output logic [3:0] push_mask,
  output logic       push_valid,
  input  logic       issue_advance,
  output slot_t      issue_slot,
  output logic       issue_valid,
  output logic       pointers_equal
);

  localparam int DEPTH = 32;

  slot_t            entries [DEPTH];
  logic [5:0]       write_pointer;
  logic [5:0]       push_pointer;
  logic [5:0]       issue_pointer;
  logic [DEPTH-1:0] push_select;
  logic [DEPTH-1:0] issue_select;

  // the push side runs between the write and issue pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      push_pointer  <= '0;
      issue_pointer <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (push_advance) begin
        push_pointer <= push_pointer + 1'b1;
      end
      if (issue_advance) begin
        issue_pointer <= issue_pointer + 1'b1;
      end
    end
  end

  // one-hot copies of the read pointers select the entries, to keep the select fan-out low
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      push_select  <= DEPTH'(1);
      issue_select <= DEPTH'(1);
    end else begin
      if (push_advance) begin
        push_select <= {push_select[DEPTH-2:0], push_select[DEPTH-1]};
      end
      if (issue_advance) begin
        issue_select <= {issue_select[DEPTH-2:0], issue_select[DEPTH-1]};
      end
    end
  end

  assign not_full       = write_pointer != {~issue_pointer[5], issue_pointer[4:0]};
  assign pointers_equal = ~issue_valid;

  // the valid flags are registered, so that the push and issue decisions do not
  // start from a pointer comparison
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      push_valid  <= 1'b0;
      issue_valid <= 1'b0;
    end else begin
      push_valid <= write | (push_advance ? (push_pointer + 1'b1 != write_pointer) : push_valid);
      if (push_advance && !issue_advance) begin
        issue_valid <= 1'b1;
      end else if (issue_advance && !push_advance) begin
        issue_valid <= issue_pointer + 1'b1 != push_pointer;
      end
    end
  end

  // entries
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic  entry_clk;
    slot_t entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_pointer[4:0] == 5'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_slot;
    end

    assign entries[index] = entry;
  end

  // read ports, the push side needs only the kind and the element mask
  always_comb begin
    push_kind  = '0;
    push_mask  = '0;
    issue_slot = '0;
    for (int index = 0; index < DEPTH; index++) begin
      push_kind  = push_kind | (entries[index].kind & {3{push_select[index]}});
      push_mask  = push_mask | (entries[index].mask & {4{push_select[index]}});
      issue_slot = issue_slot | (entries[index] & {SLOT_BITS{issue_select[index]}});
    end
  end

endmodule
