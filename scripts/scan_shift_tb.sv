`timescale 1ns / 1ps

module scan_shift_tb;

  import scan_setup_pkg::*;

  // the walking one enters this many cycles after the alternating fill
  localparam int MARK = 7;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_dut u_dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #5 clk = ~clk;

  function automatic logic stimulus(int chain, int cycle);
    if (cycle < LENGTH[chain]) begin
      return cycle % 2 == 0;
    end
    return cycle == LENGTH[chain] + MARK;
  endfunction

  int first_known [CHAINS];
  int early [CHAINS];
  int wrong [CHAINS];
  int compared [CHAINS];

  initial begin
    int cycles;
    int longest;

    longest = 0;
    foreach (LENGTH[chain]) begin
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
      first_known[chain] = -1;
    end
    cycles = 2 * longest + MARK + 8;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus(chain, cycle);
      end
      @(posedge clk);
      @(negedge clk);

      // the bit shifted in at cycle - length + 1 is on scan_out now
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        entered = cycle - LENGTH[chain] + 1;
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = cycle + 1;
        end
        if (entered < 0) begin
          if (!$isunknown(scan_out[chain])) begin
            early[chain]++;
          end
        end else begin
          compared[chain]++;
          if (scan_out[chain] !== (stimulus(chain, entered) ^ INVERTED[chain])) begin
            wrong[chain]++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d inverted %0d first_known %0d early %0d wrong %0d compared %0d",
               chain, LENGTH[chain], INVERTED[chain], first_known[chain], early[chain], wrong[chain],
               compared[chain]);
    end
    $display("cycles %0d", cycles);
    $finish;
  end

endmodule
