  // PORT TRACE
  // +port_trace=FILE writes the design's outputs each time they change, with the cycle of the
  // clock they belong to, so that two revisions' traffic can be compared line by line. Outputs
  // are sampled at the falling edge, between the design's updates.
  string  port_trace_file;
  int     port_trace = 0;
  longint port_trace_cycle = 0;
  longint port_trace_fabric_cycle = 0;
  logic [221:0] port_trace_axi = 'x;
  logic [34:0]  port_trace_ahb = 'x;

  initial begin
    if ($value$plusargs("port_trace=%s", port_trace_file)) begin
      port_trace = $fopen(port_trace_file, "w");
      if (port_trace == 0) fail({"port trace: cannot write ", port_trace_file});
    end
  end

  always @(negedge clk) begin
    logic [221:0] axi;
    port_trace_cycle++;
    axi = {m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awvalid, m_axi_wdata, m_axi_wlast, m_axi_wvalid,
           m_axi_bready, m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arvalid, m_axi_rready};
    if (port_trace != 0 && axi !== port_trace_axi)
      $fdisplay(port_trace, "%0d axi %h", port_trace_cycle, axi);
    port_trace_axi = axi;
  end

  always @(negedge hclk) begin
    logic [34:0] ahb;
    port_trace_fabric_cycle++;
    ahb = {s_ahb_hrdata, s_ahb_hreadyout, s_ahb_hresp, irq};
    if (port_trace != 0 && ahb !== port_trace_ahb)
      $fdisplay(port_trace, "%0d ahb %h", port_trace_fabric_cycle, ahb);
    port_trace_ahb = ahb;
  end

  final if (port_trace != 0) $fclose(port_trace);
