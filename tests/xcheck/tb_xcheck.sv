`timescale 1ns/1ps

// The block's top unless a derivative's is defined
`ifndef SSQ_DUT
`define SSQ_DUT alwar_ssq
`endif

module tb_xcheck;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n;
  logic hresetn;

  always #3.65 clk = ~clk;
  initial begin
    #3.3;
    forever #10.0 hclk = ~hclk;
  end

  // DEVICE UNDER TEST
  wire [7:0]   scan_out;
  wire [3:0]   m_axi_awid;
  wire [31:0]  m_axi_awaddr;
  wire [7:0]   m_axi_awlen;
  wire         m_axi_awvalid;
  wire [127:0] m_axi_wdata;
  wire         m_axi_wlast;
  wire         m_axi_wvalid;
  wire         m_axi_bready;
  wire [3:0]   m_axi_arid;
  wire [31:0]  m_axi_araddr;
  wire [7:0]   m_axi_arlen;
  wire         m_axi_arvalid;
  wire         m_axi_rready;
  wire [31:0]  s_ahb_hrdata;
  wire         s_ahb_hreadyout;
  wire         s_ahb_hresp;
  wire         irq;

  logic         bvalid = 1'b0;
  logic         rvalid = 1'b0;
  logic         rlast = 1'b0;
  logic [127:0] rdata = '0;

  logic        ahb_sel = 1'b0;
  logic [15:0] ahb_address = '0;
  logic [1:0]  ahb_trans = 2'b00;
  logic        ahb_write = 1'b0;
  logic [31:0] ahb_wdata = '0;

  `SSQ_DUT dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out),
    .m_axi_awid      (m_axi_awid),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awlen     (m_axi_awlen),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (1'b1),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (1'b1),
    .m_axi_bid       (4'd0),
    .m_axi_bresp     (2'b00),
    .m_axi_bvalid    (bvalid),
    .m_axi_bready    (m_axi_bready),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (1'b1),
    .m_axi_rid       (4'd0),
    .m_axi_rdata     (rdata),
    .m_axi_rresp     (2'b00),
    .m_axi_rlast     (rlast),
    .m_axi_rvalid    (rvalid),
    .m_axi_rready    (m_axi_rready),
    .s_ahb_hsel      (ahb_sel),
    .s_ahb_haddr     (ahb_address),
    .s_ahb_htrans    (ahb_trans),
    .s_ahb_hwrite    (ahb_write),
    .s_ahb_hsize     (3'b010),
    .s_ahb_hwdata    (ahb_wdata),
    .s_ahb_hready    (s_ahb_hreadyout),
    .s_ahb_hrdata    (s_ahb_hrdata),
    .s_ahb_hreadyout (s_ahb_hreadyout),
    .s_ahb_hresp     (s_ahb_hresp),
    .irq             (irq)
  );

  // UNKNOWN VALUE CHECKS
  // Outputs are sampled on the falling edge of their own clock, where every path has settled.
  bit checking = 1'b0;

  task automatic expect_known(input string name, input logic [127:0] value);
    if ($isunknown(value)) begin
      $fatal(1, "xcheck: unknown %s at %0t ps", name, $time);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      expect_known("m_axi_awvalid", m_axi_awvalid);
      expect_known("m_axi_wvalid", m_axi_wvalid);
      expect_known("m_axi_wlast", m_axi_wlast);
      expect_known("m_axi_bready", m_axi_bready);
      expect_known("m_axi_arvalid", m_axi_arvalid);
      expect_known("m_axi_rready", m_axi_rready);
      expect_known("scan_out", scan_out);
      if (m_axi_arvalid) begin
        expect_known("m_axi_araddr", m_axi_araddr);
        expect_known("m_axi_arlen", m_axi_arlen);
        expect_known("m_axi_arid", m_axi_arid);
      end
      if (m_axi_awvalid) begin
        expect_known("m_axi_awaddr", m_axi_awaddr);
        expect_known("m_axi_awlen", m_axi_awlen);
        expect_known("m_axi_awid", m_axi_awid);
      end
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      expect_known("s_ahb_hreadyout", s_ahb_hreadyout);
      expect_known("s_ahb_hresp", s_ahb_hresp);
      expect_known("irq", irq);
    end
  end

  // AXI4 SUBORDINATE
  // Inputs change on the falling edge, so each handshake below is the one that the next rising
  // edge completes. Every address and data beat is taken at once.
  int read_bursts = 0;
  int write_bursts = 0;
  int write_lasts = 0;
  int responses = 0;
  int beats_left = 0;
  int reads_waiting = 0;
  bit read_taken = 1'b0;
  bit beat_taken = 1'b0;
  bit response_taken = 1'b0;

  always @(negedge clk) begin
    if (beat_taken) begin
      beats_left = beats_left - 1;
      if (beats_left == 0 && reads_waiting > 0) begin
        reads_waiting = reads_waiting - 1;
        beats_left = 4;
      end
    end
    if (response_taken) begin
      responses = responses + 1;
    end
    if (read_taken) begin
      read_bursts = read_bursts + 1;
      if (beats_left == 0) begin
        beats_left = 4;
      end else begin
        reads_waiting = reads_waiting + 1;
      end
    end

    rvalid <= (beats_left > 0);
    rlast <= (beats_left == 1);
    rdata <= {8{4'h0, 12'(read_bursts * 16 + beats_left)}};
    bvalid <= (write_bursts > responses) && (write_lasts > responses);

    read_taken = m_axi_arvalid === 1'b1;
    beat_taken = (beats_left > 0) && (m_axi_rready === 1'b1);
    response_taken = (write_bursts > responses) && (write_lasts > responses) && (m_axi_bready === 1'b1);
    if (m_axi_awvalid === 1'b1) begin
      write_bursts = write_bursts + 1;
    end
    if (m_axi_wvalid === 1'b1 && m_axi_wlast === 1'b1) begin
      write_lasts = write_lasts + 1;
    end
  end

  // AHB-LITE MANAGER
  // One transfer at a time, driven and sampled on the falling edge of hclk.
  task automatic ahb_transfer(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata_out, output logic error);
    int waits;
    @(negedge hclk);
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_write = write;
    ahb_address = address;

    @(negedge hclk);
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_wdata = wdata;
    waits = 0;
    while (s_ahb_hreadyout !== 1'b1) begin
      waits = waits + 1;
      if (waits > 200) begin
        $fatal(1, "xcheck: AHB transfer to 0x%04h never ended", address);
      end
      @(negedge hclk);
    end
    rdata_out = s_ahb_hrdata;
    error = s_ahb_hresp;
    if (!write) begin
      expect_known("s_ahb_hrdata", s_ahb_hrdata);
    end
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    ahb_transfer(1'b1, address, data, unused, error);
    if (error) begin
      $fatal(1, "xcheck: ERROR response to the write of 0x%04h", address);
    end
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic error;
    ahb_transfer(1'b0, address, 32'd0, data, error);
    if (error) begin
      $fatal(1, "xcheck: ERROR response to the read of 0x%04h", address);
    end
  endtask

  // REGISTER MAP
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CTRL = 16'h0004;
  localparam logic [15:0] START = 16'h0008;
  localparam logic [15:0] STATUS = 16'h000C;
  localparam logic [15:0] CYCLES = 16'h0010;
  localparam logic [15:0] HSTATUS = 16'h0020;
  localparam logic [15:0] ACC0 = 16'h0100;
  localparam logic [15:0] EXE0 = 16'h0200;
  localparam logic [15:0] COEF0 = 16'h1000;

  // SEQUENCE
  logic [31:0] value;

  initial begin
    #500000;
    $fatal(1, "xcheck: the run did not end within 500 us");
  end

  initial begin
    // Both resets fall from unknown at power-up, and every output must be known from the third
    // fabric cycle of reset on.
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    checking = 1'b1;
    repeat (5) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    #7;
    rst_n = 1'b1;

    // First transfers after reset
    value = 32'd0;
    for (int tries = 0; value[0] !== 1'b1; tries++) begin
      if (tries == 50) begin
        $fatal(1, "xcheck: HSTATUS.CORE_READY never rose");
      end
      reg_read(HSTATUS, value);
    end
    reg_read(ID, value);
    if (value[31:8] !== 24'h5351_01) begin
      $fatal(1, "xcheck: ID reads 0x%08h", value);
    end
    reg_read(STATUS, value);
    if (value !== 32'd0) begin
      $fatal(1, "xcheck: STATUS reads 0x%08h after reset", value);
    end

    // One tile of one burst, one bundle and one result burst
    for (int word = 0; word < 4; word++) begin
      reg_write(COEF0 + 16'(4 * word), 32'h0101_0101);
    end
    reg_write(ACC0 + 16'h00, 32'h0000_1000);
    reg_write(ACC0 + 16'h18, 32'h0000_8000);
    reg_write(ACC0 + 16'h30, 32'h0000_0010);
    reg_write(EXE0 + 16'h28, 32'h0004_0000);
    reg_write(CTRL, 32'h0000_0100);
    reg_write(START, 32'h0000_0001);

    for (int cycles = 0; irq !== 1'b1; cycles++) begin
      if (cycles == 2000) begin
        $fatal(1, "xcheck: the stream did not end (%0d reads, %0d writes, %0d responses)",
               read_bursts, write_bursts, responses);
      end
      @(negedge hclk);
    end
    reg_read(STATUS, value);
    if (value[1:0] !== 2'b10) begin
      $fatal(1, "xcheck: STATUS reads 0x%08h after the stream", value);
    end
    reg_read(CYCLES, value);
    if (read_bursts != 1 || write_bursts != 1 || responses != 1) begin
      $fatal(1, "xcheck: %0d reads, %0d writes and %0d responses, one of each expected",
             read_bursts, write_bursts, responses);
    end

    repeat (4) @(negedge hclk);
    $display("xcheck: passed, every control output known from reset through one stream (%0d core cycles)",
             value);
    $finish;
  end

endmodule
