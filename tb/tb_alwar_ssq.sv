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

  // The block is alwar_ssq; a derivative's bench names its own top through SSQ_DUT (design_x16.json).
`ifndef SSQ_DUT
`define SSQ_DUT alwar_ssq
`endif
  `SSQ_DUT dut (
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

  // AHB RESPONSE TIMING
  // Every response of the port, from its ports alone, against the rules of the interface notes
  ssq_ref_pkg::ssq_ahb_timing ahb_timing = new();

  always @(negedge bus.rst_n) ahb_timing.core_reset();
  always @(negedge bus.hresetn) ahb_timing.fabric_reset();
  always @(posedge clk) ahb_timing.core_edge(bus.rst_n, bus.test_mode);

  always @(posedge hclk) begin : ahb_response_check
    string problem;
    problem = ahb_timing.fabric_edge(bus.hresetn, ahb_hsel, ahb_htrans, ahb_haddr, ahb_hsize, ahb_hwrite,
                                     bus.hreadyout & ~ahb_hold, s_ahb_hreadyout, s_ahb_hresp, s_ahb_hrdata);
    if (problem != "") begin
      fail({"AHB response timing: ", problem});
      $error("AHB response timing: %s", problem);
    end
  end

`ifdef SSQ_PROBES
  // PROBES
  // Built only with SSQ_PROBES, because they name signals inside the design, which a netlist
  // does not keep. They sample at the falling clock edge, between the design's updates.
  initial bus.probes = 1;

  // Token races around a steer, and the order in which the restarted fetch fills the slots
  int refill_step = 0;

  always @(negedge clk) begin
    if (dut.core_rst_n) begin
      if (dut.in_ready_push && dut.steer_push) bus.token_races++;
      if (dut.steer_pop && !dut.steer_head[4]) begin
        if (!dut.out_ready_empty) bus.steers_tile_queued++;
        if (dut.u_access.drain_open || dut.writes_pending) bus.steers_tile_draining++;
      end
      if ((dut.u_access.fetch_wait || (dut.steer_pop && dut.steer_head[4])) && dut.out_ready_empty &&
          dut.arb_empty && !dut.writes_pending && dut.u_access.drain_open)
        bus.drain_open_holds++;

      if (dut.start) refill_step = 0;
      if (dut.in_ready_push && refill_step > 0) begin
        if (dut.in_ready_data[0] != refill_step - 1)
          fail($sformatf("restarted fetch filled slot %0d as its fill %0d", dut.in_ready_data[0], refill_step));
        if (refill_step == 2) bus.refills++;
        refill_step = refill_step == 2 ? 0 : refill_step + 1;
      end
      if (dut.steer_pop) refill_step = 1;
    end else begin
      refill_step = 0;
    end
  end

  // Register requests. The fabric side records the transfer whose address phase it accepts and
  // its data one edge later; the core must copy exactly that when it takes the request.
  bit [13:0] sent_addr;
  bit        sent_write;
  bit [31:0] sent_wdata;
  bit        sent_data_due = 0;
  bit        take_seen = 0;

  function string direction(bit write);
    return write ? "write" : "read";
  endfunction

  always @(posedge hclk) begin
    if (sent_data_due) sent_wdata <= ahb_hwdata;
    sent_data_due <= 0;
    if (bus.hresetn && ahb_hsel && ahb_htrans[1] && bus.hreadyout && !ahb_hold && s_ahb_hreadyout &&
        ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'd0 && ahb_haddr[15:2] != 14'h0008) begin
      sent_addr <= ahb_haddr[15:2];
      sent_write <= ahb_hwrite;
      sent_data_due <= 1;
    end
  end

  always @(negedge clk) begin
    if (!dut.u_regs.rst_n) begin
      take_seen = 0;
    end else begin
      if (take_seen && (dut.u_regs.req_addr != sent_addr || dut.u_regs.req_write != sent_write ||
                        (sent_write && dut.u_regs.req_wdata != sent_wdata)))
        fail($sformatf("core took %s %04h data %08h, the fabric sent %s %04h data %08h",
                       direction(dut.u_regs.req_write), {dut.u_regs.req_addr, 2'b00}, dut.u_regs.req_wdata,
                       direction(sent_write), {sent_addr, 2'b00}, sent_wdata));
      take_seen = dut.u_regs.take;
      if (take_seen) begin
        bus.takes++;
        if (!bus.hresetn) bus.fabric_reset_takes++;
      end
    end
  end

  // Core answers. The fabric takes the read data and error flag with no synchronizer at the edge
  // where it acts on the acknowledge, so both must hold from the acknowledge's rise to that edge,
  // also when rst_n falls in between. The check reads the design at hclk's rising edge, and the
  // sweep that drops rst_n near that edge keeps it at least 0.1 ns away from it.
  bit [31:0] answer_data;
  bit        answer_error;
  bit        answer_reset = 0;

  always @(posedge dut.u_regs.hs_ack) begin
    answer_data = dut.u_regs.hs_rdata;
    answer_error = dut.u_regs.hs_err;
    answer_reset = 0;
  end

  always @(negedge bus.rst_n) answer_reset = 1;

  always @(posedge hclk) begin
    if (bus.hresetn && dut.u_ahb.answered) begin
      if (dut.u_regs.hs_rdata !== answer_data || dut.u_regs.hs_err !== answer_error)
        fail($sformatf("core answer changed between its acknowledge and the fabric's sample%s: data %08h error %b, then %08h %b",
                       answer_reset ? " with rst_n fallen" : "", answer_data, answer_error, dut.u_regs.hs_rdata,
                       dut.u_regs.hs_err));
      if (answer_reset && bench != null) bench.answers_after_reset++;
    end
  end
`endif

  // ECO REVISIONS
  // Checks of each revision's rule, built only into that revision's bench
`ifdef SSQ_ECO1
  `include "ssq_eco1_checks.svh"
`endif
`ifdef SSQ_ECO1_REGISTERED
  `include "ssq_eco1_registered_checks.svh"
`endif
`ifdef SSQ_ECO2
  `include "ssq_eco2_checks.svh"
`endif

  // Outputs for a comparison of two revisions' traffic
`ifdef SSQ_PORT_TRACE
  `include "ssq_port_trace.svh"
`endif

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
    bench.timing = ahb_timing;
    bench.run();
  end

endmodule
