module vector_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic access_clk;
  logic data_clk;
  logic chip_enable;
  logic write_enable;
  logic [7:0] macro_address;
  logic [63:0] macro_write_data;

  // macro input registers
  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (read | write),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      chip_enable <= 1'b0;
    end else begin
      chip_enable <= read | write;
    end
  end

  always_ff @(posedge access_clk) begin
    write_enable <= write;
    macro_address <= address;
  end

  always_ff @(posedge data_clk) begin
    macro_write_data <= write_data;
  end

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (macro_address),
    .wd_in   (macro_write_data),
    .rd_out  (read_data)
  );

  // the checks start after the first reset, because the power-up state is
  // random and the reset reaches a partition only some edges after rst_n
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  // single port
  read_write_apart: assert property (@(posedge clk) disable iff (reset !== 1'b0 || rst_n !== 1'b1 || !checks_armed) !(read && write));

endmodule
