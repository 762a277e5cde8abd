module result_block (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         update_read_valid,
  input  logic [8:0]   update_read_row,
  input  logic         drain_read_valid,
  input  logic [6:0]   drain_read_address,
  input  logic [3:0]   write_enable,
  input  logic [6:0]   write_address,
  input  logic [63:0]  write_data,
  input  logic         clear,
  output logic [255:0] read_data,
  output logic [3:0]   read_written,
  output logic         read_collision
);

  logic [3:0]   read_enable;
  logic         address_enable;
  logic         address_clk;
  logic [6:0]   read_address;
  logic [511:0] written;

  // read registers
  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable <= 4'd0;
    end else if (drain_read_valid) begin
      read_enable <= 4'b1111;
    end else if (update_read_valid) begin
      read_enable <= 4'd1 << update_read_row[1:0];
    end else begin
      read_enable <= 4'd0;
    end
  end

  assign address_enable = drain_read_valid | update_read_valid;

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_enable),
    .test_enable (test_enable),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    read_address <= drain_read_valid ? drain_read_address : update_read_row[8:2];
  end

  // rows written since the last drain
  // a bit is set at the edge that writes the memory and is looked up in the
  // cycle that samples the read, so it agrees with the word that comes back.
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      written <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (write_enable[bank]) begin
          written[{write_address, 2'(bank)}] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    read_written <= written[{read_address, 2'd0} +: 4];
  end

  assign read_collision = (|(read_enable & write_enable)) && (read_address == write_address);

  // banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    result_ram u_ram (
      .clk           (clk),
      .read_enable   (read_enable[bank]),
      .read_address  (read_address),
      .read_data     (read_data[64 * bank +: 64]),
      .write_enable  (write_enable[bank]),
      .write_address (write_address),
      .write_data    (write_data)
    );
  end

  // the checks start after the first reset, because the power-up state is
  // random and the reset reaches a partition only some edges after rst_n
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  drain_apart_from_update: assert property (@(posedge clk) disable iff (reset !== 1'b0 || rst_n !== 1'b1 || !checks_armed) !(drain_read_valid && update_read_valid));

  // a drain starts only after the last write
  drain_after_writes: assert property (@(posedge clk) disable iff (reset !== 1'b0 || rst_n !== 1'b1 || !checks_armed) !((&read_enable) && (|write_enable)));

endmodule
