`timescale 1ns/1ps

// The block's top unless a derivative's is defined
`ifndef SSQ_DUT
`define SSQ_DUT alwar_ssq
`endif

// Shifts a pattern through every scan chain of the netlist and checks the scan outputs.
module tb_scan_shift;
  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;

  logic       clk = 0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  // Both clocks shift together, with resets released and every clock gate open.
  `SSQ_DUT dut (
    .clk       (clk),
    .hclk      (clk),
    .rst_n     (1'b1),
    .hresetn   (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CHAIN STREAM
  // Each chain takes the Thue-Morse pattern (0110 1001 ...) for its length plus eight bits, then
  // zeros. The pattern repeats at no shift, so a chain one flop short or long shows.
  int length [CHAINS];

  function automatic bit stream(int chain, int cycle);
    if (cycle < 0 || cycle >= length[chain] + 8) return 1'b0;
    return 1'($countones(cycle) % 2);
  endfunction

  // SHIFT AND COMPARE
  initial begin
    string lengths;
    int cycles;
    int checked [CHAINS];
    int wrong [CHAINS];
    int first_wrong [CHAINS];
    if (!$value$plusargs("lengths=%s", lengths)) $fatal(1, "no +lengths given");
    if ($sscanf(lengths, "%d,%d,%d,%d,%d,%d,%d,%d", length[0], length[1], length[2], length[3],
                length[4], length[5], length[6], length[7]) != CHAINS) begin
      $fatal(1, "+lengths needs %0d lengths", CHAINS);
    end
    cycles = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (2 * length[k] + 8 > cycles) cycles = 2 * length[k] + 8;
      checked[k] = 0;
      wrong[k] = 0;
      first_wrong[k] = -1;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 2);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k] && cycle < 2 * length[k] + 8) begin
          checked[k]++;
          if (scan_out[k] !== stream(k, cycle - length[k])) begin
            wrong[k]++;
            if (first_wrong[k] < 0) first_wrong[k] = cycle;
          end
        end
        scan_in[k] = stream(k, cycle);
      end
      clk = 1;
      #(PERIOD / 2);
      clk = 0;
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("%s chain %0d: length %0d, %0d bits checked at scan_out[%0d], %0d wrong%s",
               (wrong[k] == 0 && checked[k] == length[k] + 8) ? "PASS" : "FAIL", k, length[k],
               checked[k], k, wrong[k],
               first_wrong[k] < 0 ? "" : $sformatf(", first in cycle %0d", first_wrong[k]));
    end
    $display("scan shift: %0d cycles", cycles);
    $finish;
  end
endmodule
