`timescale 1ns/1ps

// Self-checking top-level testbench of the stream engine.
module tb_alwar_ssq;
  import ssq_bench_pkg::*;

  // CLOCKS
  real  clk_period;
  logic clk = 0;
  logic hclk = 0;

  initial begin
    clk_period = 7.299;
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #10.0 hclk = ~hclk;
  end

  ssq_bench_if bus (
    .clk  (clk),
    .hclk (hclk)
  );

  // DEVICE UNDER TEST
  wire [7:0]   scan_out;
  wire [3:0]   m_axi_awid;
  wire [31:0]  m_axi_awaddr;
  wire [7:0]   m_axi_awlen;
  wire         m_axi_awvalid;
  wire         m_axi_awready;
  wire [127:0] m_axi_wdata;
  wire         m_axi_wlast;
  wire         m_axi_wvalid;
  wire         m_axi_wready;
  wire [3:0]   m_axi_bid;
  wire [1:0]   m_axi_bresp;
  wire         m_axi_bvalid;
  wire         m_axi_bready;
  wire [3:0]   m_axi_arid;
  wire [31:0]  m_axi_araddr;
  wire [7:0]   m_axi_arlen;
  wire         m_axi_arvalid;
  wire         m_axi_arready;
  wire [3:0]   m_axi_rid;
  wire [127:0] m_axi_rdata;
  wire [1:0]   m_axi_rresp;
  wire         m_axi_rlast;
  wire         m_axi_rvalid;
  wire         m_axi_rready;
  wire [31:0]  s_ahb_hrdata;
  wire         s_ahb_hreadyout;
  wire         s_ahb_hresp;
  wire         irq;

  // AHB INPUTS
  // The tests write the bus from a class. The simulator did not re-evaluate the design's
  // decode of inputs written only that way, so the design sees copies refreshed every 0.5 ns.
  // The tests change the bus at least 0.5 ns before the edge that samples it.
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = 16'd0;
  logic [1:0]  ahb_htrans = 2'd0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 32'd0;
  logic        ahb_hold = 1'b0;

  always #0.5 begin
    ahb_hsel <= bus.hsel;
    ahb_haddr <= bus.haddr;
    ahb_htrans <= bus.htrans;
    ahb_hwrite <= bus.hwrite;
    ahb_hsize <= bus.hsize;
    ahb_hwdata <= bus.hwdata;
    ahb_hold <= bus.hold;
  end

  alwar_ssq dut (
    .clk             (clk),
    .rst_n           (bus.rst_n),
    .hclk            (hclk),
    .hresetn         (bus.hresetn),
    .scan_en         (1'b0),
    .test_mode       (bus.test_mode),
    .scan_in         (8'h00),
    .scan_out        (scan_out),
    .m_axi_awid      (m_axi_awid),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awlen     (m_axi_awlen),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_bid       (m_axi_bid),
    .m_axi_bresp     (m_axi_bresp),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (m_axi_bready),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .s_ahb_hsel      (ahb_hsel),
    .s_ahb_haddr     (ahb_haddr),
    .s_ahb_htrans    (ahb_htrans),
    .s_ahb_hwrite    (ahb_hwrite),
    .s_ahb_hsize     (ahb_hsize),
    .s_ahb_hwdata    (ahb_hwdata),
    .s_ahb_hready    (bus.hreadyout & ~ahb_hold),
    .s_ahb_hrdata    (s_ahb_hrdata),
    .s_ahb_hreadyout (s_ahb_hreadyout),
    .s_ahb_hresp     (s_ahb_hresp),
    .irq             (irq)
  );

  // MEMORY
  ssq_axi_mem mem (
    .clk     (clk),
    .rst_n   (bus.rst_n),
    .awid    (m_axi_awid),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .wdata   (m_axi_wdata),
    .wlast   (m_axi_wlast),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .bid     (m_axi_bid),
    .bresp   (m_axi_bresp),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready)
  );

  assign bus.hrdata = s_ahb_hrdata;
  assign bus.hreadyout = s_ahb_hreadyout;
  assign bus.hresp = s_ahb_hresp;
  assign bus.irq = irq;
  assign bus.axi_active = m_axi_arvalid | m_axi_awvalid | m_axi_wvalid | m_axi_rready | m_axi_bready;

  // CHECKS ON EVERY CYCLE
  ssq_bench bench;
  bit rst_n_seen = 0;
  int fabric_reset_edges = 0;

  function void fail(string reason);
    if (bench != null) bench.fail(reason);
    else begin
      $display("BENCH FAIL %s (at %0d ns)", reason, $time);
      $finish;
    end
  endfunction

  always @(posedge clk) if (mem.state.errors > 0) fail({"AXI protocol: ", mem.state.first_error});

  always @(posedge bus.rst_n) rst_n_seen <= 1;

  // In fabric reset the port is ready, answers OKAY and holds irq low.
  always @(posedge hclk) begin
    if (bus.hresetn) fabric_reset_edges <= 0;
    else if (fabric_reset_edges < 1000) fabric_reset_edges <= fabric_reset_edges + 1;
    if (!bus.hresetn && fabric_reset_edges >= 1 && (s_ahb_hreadyout !== 1'b1 || s_ahb_hresp !== 1'b0 || irq !== 1'b0))
      fail($sformatf("fabric reset: hreadyout %b hresp %b irq %b", s_ahb_hreadyout, s_ahb_hresp, irq));
    if (bus.hresetn && rst_n_seen && $isunknown({s_ahb_hreadyout, s_ahb_hresp, irq}))
      fail("unknown AHB output or irq out of reset");
  end

  initial begin
    real limit_us;
    limit_us = 4000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail("watchdog");
  end

  // MAIN
  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    bench = new(bus, mem.state, test, seed);
    bench.run();
  end

endmodule
