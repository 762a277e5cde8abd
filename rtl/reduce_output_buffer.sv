module reduce_output_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         request,
  input  logic         beat_valid,
  input  logic         beat_last,
  input  logic [255:0] beat_data,
  output logic         room,
  output logic [255:0] m_res_tdata,
  output logic         m_res_tvalid,
  input  logic         m_res_tready,
  output logic         m_res_tlast,
  output logic         drain_done
);

  // a beat is counted from its request until it leaves the buffer. the count
  // misses the pop of the current cycle, which keeps m_res_tready off the
  // request path. four entries cover that cycle and the three of the read, so
  // a drain still runs at one beat a cycle.
  localparam int ENTRIES = 4;

  logic [ENTRIES-1:0][255:0] entry_data;
  logic [ENTRIES-1:0]        entry_last;
  logic [ENTRIES-1:0]        entry_valid;
  logic [ENTRIES-1:0]        entry_clk;
  logic [1:0]                write_pointer;
  logic [1:0]                read_pointer;
  logic [2:0]                reserved;
  logic                      head_valid;
  logic                      load;
  logic                      pop;
  logic                      output_clk;

  assign room = reserved != 3'(ENTRIES);

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= 3'd0;
    end else if (pop) begin
      reserved <= reserved + {2'd0, request} - 3'd1;
    end else begin
      reserved <= reserved + {2'd0, request};
    end
  end

  // entries
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (beat_valid && write_pointer == 2'(index)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[index])
    );

    logic [255:0] data;
    logic         last;

    always_ff @(posedge entry_clk[index]) begin
      data <= beat_data;
      last <= beat_last;
    end

    assign entry_data[index] = data;
    assign entry_last[index] = last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
    end else begin
      for (int index = 0; index < ENTRIES; index++) begin
        if (beat_valid && write_pointer == 2'(index)) begin
          entry_valid[index] <= 1'b1;
        end else if (pop && read_pointer == 2'(index)) begin
          entry_valid[index] <= 1'b0;
        end
      end
      write_pointer <= write_pointer + {1'b0, beat_valid};
      read_pointer <= read_pointer + {1'b0, pop};
    end
  end

  // output register
  // m_res_tready comes from the top's port buffer without a register and has
  // about half the period left, so it reaches only load, pop and drain_done.
  assign head_valid = entry_valid[read_pointer];
  assign load = !m_res_tvalid | m_res_tready;
  assign pop = head_valid & load;

  always_ff @(posedge clk) begin
    if (reset) begin
      m_res_tvalid <= 1'b0;
      m_res_tlast <= 1'b0;
      drain_done <= 1'b0;
    end else begin
      if (load) begin
        m_res_tvalid <= head_valid;
      end
      if (pop) begin
        m_res_tlast <= entry_last[read_pointer];
      end
      drain_done <= m_res_tvalid & m_res_tlast & m_res_tready;
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    m_res_tdata <= entry_data[read_pointer];
  end

  // the checks start after the first reset, because the power-up state is
  // random and the reset reaches a partition only some edges after rst_n
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  no_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0 || rst_n !== 1'b1 || !checks_armed) !(beat_valid && entry_valid[write_pointer]));
  reserved_in_range: assert property (@(posedge clk) disable iff (reset !== 1'b0 || rst_n !== 1'b1 || !checks_armed) reserved <= 3'(ENTRIES));

endmodule
