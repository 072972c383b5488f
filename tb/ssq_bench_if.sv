`timescale 1ns/1ps

// Bench side of the AHB-Lite port, the resets and the interrupt.
interface ssq_bench_if (
  input logic clk,
  input logic hclk
);
  logic        rst_n = 0;
  logic        hresetn = 0;
  logic        test_mode = 0;
  logic        hsel = 0;
  logic [15:0] haddr = 0;
  logic [1:0]  htrans = 0;
  logic        hwrite = 0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = 0;
  logic        hold = 0;        // another subordinate stretching its data phase
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic        axi_active;      // any AXI valid or ready of the manager

  // Counts kept by the probes of a build with SSQ_PROBES, which look inside the design
  bit          probes = 0;
  int          token_races = 0;     // in_ready pushed in the cycle the steer is pushed
  int          steers_tile_queued = 0;
  int          steers_tile_draining = 0;
  int          refills = 0;         // restarts that filled slot 0 and then slot 1
  int          drain_open_holds = 0; // in-place restart held back by the open drain alone
  int          takes = 0;           // register requests taken by the core
  int          fabric_reset_takes = 0; // of those, taken with hresetn already low
endinterface
