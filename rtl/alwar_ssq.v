// Alwar-SSQ, a decoupled access-execute stream engine with a pixel SIMD lane array.
module alwar_ssq #(
  parameter LANES = 13
) (
  // CLOCKS AND RESETS
  input  wire         clk,
  input  wire         rst_n,
  input  wire         hclk,
  input  wire         hresetn,

  // TEST
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out,

  // AXI4 MANAGER, WRITE ADDRESS
  output wire [3:0]   m_axi_awid,
  output wire [31:0]  m_axi_awaddr,
  output wire [7:0]   m_axi_awlen,
  output wire         m_axi_awvalid,
  input  wire         m_axi_awready,

  // AXI4 MANAGER, WRITE DATA
  output wire [127:0] m_axi_wdata,
  output wire         m_axi_wlast,
  output wire         m_axi_wvalid,
  input  wire         m_axi_wready,

  // AXI4 MANAGER, WRITE RESPONSE
  input  wire [3:0]   m_axi_bid,
  input  wire [1:0]   m_axi_bresp,
  input  wire         m_axi_bvalid,
  output wire         m_axi_bready,

  // AXI4 MANAGER, READ ADDRESS
  output wire [3:0]   m_axi_arid,
  output wire [31:0]  m_axi_araddr,
  output wire [7:0]   m_axi_arlen,
  output wire         m_axi_arvalid,
  input  wire         m_axi_arready,

  // AXI4 MANAGER, READ DATA
  input  wire [3:0]   m_axi_rid,
  input  wire [127:0] m_axi_rdata,
  input  wire [1:0]   m_axi_rresp,
  input  wire         m_axi_rlast,
  input  wire         m_axi_rvalid,
  output wire         m_axi_rready,

  // AHB-LITE SUBORDINATE
  input  wire         s_ahb_hsel,
  input  wire [15:0]  s_ahb_haddr,
  input  wire [1:0]   s_ahb_htrans,
  input  wire         s_ahb_hwrite,
  input  wire [2:0]   s_ahb_hsize,
  input  wire [31:0]  s_ahb_hwdata,
  input  wire         s_ahb_hready,
  output wire [31:0]  s_ahb_hrdata,
  output wire         s_ahb_hreadyout,
  output wire         s_ahb_hresp,

  // INTERRUPT
  output wire         irq
);

  // RESET AND ROOT CLOCK GATES
  wire core_rst_n;
  wire en_lane;
  wire en_exec;
  wire en_access;
  wire clk_lane;
  wire clk_exec;
  wire clk_access;

  ssq_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // The lane gate's later revision closes it with a registered issue stall. The register
  // stands here on the running clock, holding 0, so that the revision only drives its input.
  wire lane_hold;

  ssq_hook_reg u_lane_hold (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (1'b0),
    .q     (lane_hold)
  );

  ssq_clock_gate u_cg_lane (
    .clk         (clk),
    .enable      (en_lane),
    .test_enable (test_mode),
    .gated_clk   (clk_lane)
  );

  ssq_clock_gate u_cg_exec (
    .clk         (clk),
    .enable      (en_exec),
    .test_enable (test_mode),
    .gated_clk   (clk_exec)
  );

  ssq_clock_gate u_cg_access (
    .clk         (clk),
    .enable      (en_access),
    .test_enable (test_mode),
    .gated_clk   (clk_access)
  );

  // Chains are stitched in the layout flow
  assign scan_out = 8'd0;

  // AHB SIDE AND REGISTERS
  wire        hs_req;
  wire [13:0] hs_addr;
  wire        hs_write;
  wire [31:0] hs_wdata;
  wire        hs_ack;
  wire [31:0] hs_rdata;
  wire        hs_err;
  wire        core_ready;
  wire        irq_level;

  ssq_ahb_if u_ahb (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .s_ahb_hsel      (s_ahb_hsel),
    .s_ahb_haddr     (s_ahb_haddr),
    .s_ahb_htrans    (s_ahb_htrans),
    .s_ahb_hwrite    (s_ahb_hwrite),
    .s_ahb_hsize     (s_ahb_hsize),
    .s_ahb_hwdata    (s_ahb_hwdata),
    .s_ahb_hready    (s_ahb_hready),
    .s_ahb_hrdata    (s_ahb_hrdata),
    .s_ahb_hreadyout (s_ahb_hreadyout),
    .s_ahb_hresp     (s_ahb_hresp),
    .irq             (irq),
    .hs_req          (hs_req),
    .hs_addr         (hs_addr),
    .hs_write        (hs_write),
    .hs_wdata        (hs_wdata),
    .hs_ack          (hs_ack),
    .hs_rdata        (hs_rdata),
    .hs_err          (hs_err),
    .core_ready      (core_ready),
    .irq_level       (irq_level)
  );

  wire         start;
  wire [1:0]   acc_first;
  wire [1:0]   exe_first;
  wire         exec_done;
  wire         access_done;
  wire         exec_active;
  wire         access_active;
  wire         bundle_issued;
  wire         steer_posted;
  wire         ar_restart;
  wire         axi_error;
  wire         cfg_we_exec;
  wire         cfg_we_acc;
  wire [5:0]   cfg_addr;
  wire [31:0]  cfg_wdata;
  wire [31:0]  cfg_rdata_exec;
  wire [31:0]  cfg_rdata_acc;
  wire         coef_req;
  wire         coef_we;
  wire [7:0]   coef_addr;
  wire [1:0]   coef_word;
  wire [31:0]  coef_wdata;
  wire         coef_grant;
  wire [127:0] coef_rdata;

  ssq_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .hresetn        (hresetn),
    .hs_req         (hs_req),
    .hs_addr        (hs_addr),
    .hs_write       (hs_write),
    .hs_wdata       (hs_wdata),
    .hs_ack         (hs_ack),
    .hs_rdata       (hs_rdata),
    .hs_err         (hs_err),
    .core_ready     (core_ready),
    .irq_level      (irq_level),
    .en_lane        (en_lane),
    .en_exec        (en_exec),
    .en_access      (en_access),
    .start          (start),
    .acc_first      (acc_first),
    .exe_first      (exe_first),
    .exec_done      (exec_done),
    .access_done    (access_done),
    .exec_active    (exec_active),
    .access_active  (access_active),
    .bundle_issued  (bundle_issued),
    .steer_posted   (steer_posted),
    .ar_restart     (ar_restart),
    .axi_error      (axi_error),
    .cfg_we_exec    (cfg_we_exec),
    .cfg_we_acc     (cfg_we_acc),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata_exec (cfg_rdata_exec),
    .cfg_rdata_acc  (cfg_rdata_acc),
    .coef_req       (coef_req),
    .coef_we        (coef_we),
    .coef_addr      (coef_addr),
    .coef_word      (coef_word),
    .coef_wdata     (coef_wdata),
    .coef_grant     (coef_grant),
    .coef_rdata     (coef_rdata)
  );

  // TOKEN QUEUES
  wire       in_ready_push;
  wire [1:0] in_ready_data;
  wire       in_ready_pop;
  wire       in_ready_flush;
  wire [1:0] in_ready_head;
  wire       in_ready_empty;
  wire       in_ready_full;
  wire       in_free_push;
  wire [1:0] in_free_data;
  wire       in_free_pop;
  wire [1:0] in_free_head;
  wire       in_free_empty;
  wire       in_free_full;
  wire       out_ready_push;
  wire [1:0] out_ready_data;
  wire       out_ready_pop;
  wire [1:0] out_ready_head;
  wire       out_ready_empty;
  wire       out_ready_full;
  wire       out_free_push;
  wire       out_free_data;
  wire       out_free_pop;
  wire       out_free_head;
  wire       out_free_empty;
  wire       out_free_full;
  wire       steer_push;
  wire [4:0] steer_data;
  wire       steer_pop;
  wire [4:0] steer_head;
  wire       steer_empty;
  wire       steer_full;

  ssq_token_queue #(
    .WIDTH (2),
    .DEPTH (2)
  ) u_q_in_ready (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .flush     (in_ready_flush),
    .push      (in_ready_push),
    .push_data (in_ready_data),
    .pop       (in_ready_pop),
    .head      (in_ready_head),
    .empty     (in_ready_empty),
    .full      (in_ready_full)
  );

  ssq_token_queue #(
    .WIDTH (2),
    .DEPTH (2)
  ) u_q_in_free (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .flush     (steer_pop),
    .push      (in_free_push),
    .push_data (in_free_data),
    .pop       (in_free_pop),
    .head      (in_free_head),
    .empty     (in_free_empty),
    .full      (in_free_full)
  );

  ssq_token_queue #(
    .WIDTH (2),
    .DEPTH (2)
  ) u_q_out_ready (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .flush     (1'b0),
    .push      (out_ready_push),
    .push_data (out_ready_data),
    .pop       (out_ready_pop),
    .head      (out_ready_head),
    .empty     (out_ready_empty),
    .full      (out_ready_full)
  );

  ssq_token_queue #(
    .WIDTH (1),
    .DEPTH (2)
  ) u_q_out_free (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .flush     (1'b0),
    .push      (out_free_push),
    .push_data (out_free_data),
    .pop       (out_free_pop),
    .head      (out_free_head),
    .empty     (out_free_empty),
    .full      (out_free_full)
  );

  ssq_token_queue #(
    .WIDTH (5),
    .DEPTH (1)
  ) u_q_steer (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .flush     (1'b0),
    .push      (steer_push),
    .push_data (steer_data),
    .pop       (steer_pop),
    .head      (steer_head),
    .empty     (steer_empty),
    .full      (steer_full)
  );

  // EXECUTE SIDE
  wire               ib_b_en;
  wire [8*8-1:0]     ib_b_addr;
  wire [8*32-1:0]    ib_b_dout;
  wire [1:0]         cb_en;
  wire [1:0]         cb_we;
  wire [1:0]         cb_half;
  wire [7:0]         cb_addr;
  wire [63:0]        cb_din;
  wire [2*64-1:0]    cb_dout;
  wire               e2_rd_h0;
  wire               e2_rd_h1;
  wire               e2_rd_coef;
  wire               e3_valid;
  wire               e3_first;
  wire [4:0]         e3_sel_base;
  wire [3:0]         e3_w_off;
  wire               e3_broadcast;
  wire               e4_valid;
  wire               e5_valid;
  wire               e5_load;
  wire               e6_close;
  wire [3:0]         e6_shift;
  wire               flag_clear;
  wire               wb_start;
  wire               wb_slot;
  wire [6:0]         wb_word;
  wire               wb_busy;
  wire [LANES*12-1:0] lane_operand;
  wire [LANES*8-1:0]  lane_coefficient;
  wire [LANES*12-1:0] lane_result;
  wire [LANES-1:0]    lane_sat;
  wire [LANES-1:0]    lane_negative;

  ssq_exec_seq #(
    .LANES (LANES)
  ) u_exec (
    .clk            (clk_exec),
    .rst_n          (core_rst_n),
    .cfg_we         (cfg_we_exec),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata_exec),
    .start          (start),
    .exe_first      (exe_first),
    .exec_done      (exec_done),
    .exec_active    (exec_active),
    .bundle_issued  (bundle_issued),
    .steer_posted   (steer_posted),
    .in_ready_empty (in_ready_empty),
    .in_ready_head  (in_ready_head),
    .in_ready_pop   (in_ready_pop),
    .in_ready_flush (in_ready_flush),
    .out_free_empty (out_free_empty),
    .out_free_head  (out_free_head),
    .out_free_pop   (out_free_pop),
    .in_free_full   (in_free_full),
    .in_free_push   (in_free_push),
    .in_free_data   (in_free_data),
    .out_ready_full (out_ready_full),
    .out_ready_push (out_ready_push),
    .out_ready_data (out_ready_data),
    .steer_full     (steer_full),
    .steer_push     (steer_push),
    .steer_data     (steer_data),
    .coef_req       (coef_req),
    .issue_hold     (lane_hold),
    .coef_we        (coef_we),
    .coef_addr      (coef_addr),
    .coef_word      (coef_word),
    .coef_wdata     (coef_wdata),
    .coef_grant     (coef_grant),
    .ib_b_en        (ib_b_en),
    .ib_b_addr      (ib_b_addr),
    .cb_en          (cb_en),
    .cb_we          (cb_we),
    .cb_half        (cb_half),
    .cb_addr        (cb_addr),
    .cb_din         (cb_din),
    .e2_rd_h0       (e2_rd_h0),
    .e2_rd_h1       (e2_rd_h1),
    .e2_rd_coef     (e2_rd_coef),
    .e3_valid       (e3_valid),
    .e3_first       (e3_first),
    .e3_sel_base    (e3_sel_base),
    .e3_w_off       (e3_w_off),
    .e3_broadcast   (e3_broadcast),
    .e4_valid       (e4_valid),
    .e5_valid       (e5_valid),
    .e5_load        (e5_load),
    .e6_close       (e6_close),
    .e6_shift       (e6_shift),
    .flag_clear     (flag_clear),
    .any_sat        (|lane_sat),
    .lane0_negative (lane_negative[0]),
    .wb_start       (wb_start),
    .wb_slot        (wb_slot),
    .wb_word        (wb_word),
    .wb_busy        (wb_busy)
  );

  ssq_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk              (clk_lane),
    .rst_n            (core_rst_n),
    .ib_dout          (ib_b_dout),
    .cb_dout          (cb_dout),
    .e2_rd_h0         (e2_rd_h0),
    .e2_rd_h1         (e2_rd_h1),
    .e2_rd_coef       (e2_rd_coef),
    .e3_valid         (e3_valid),
    .e3_first         (e3_first),
    .e3_sel_base      (e3_sel_base),
    .e3_w_off         (e3_w_off),
    .e3_broadcast     (e3_broadcast),
    .lane_operand     (lane_operand),
    .lane_coefficient (lane_coefficient),
    .coef_rdata       (coef_rdata)
  );

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane
      ssq_lane u_lane (
        .clk          (clk_lane),
        .rst_n        (core_rst_n),
        .e3_valid     (e3_valid),
        .operand      (lane_operand[lane*12 +: 12]),
        .coefficient  (lane_coefficient[lane*8 +: 8]),
        .e4_valid     (e4_valid),
        .e5_valid     (e5_valid),
        .e5_load      (e5_load),
        .e6_close     (e6_close),
        .e6_shift     (e6_shift),
        .flag_clear   (flag_clear),
        .result       (lane_result[lane*12 +: 12]),
        .sat_flag     (lane_sat[lane]),
        .acc_negative (lane_negative[lane])
      );
    end
  endgenerate

  wire             rb_a_en;
  wire [7:0]       rb_a_addr;
  wire [4*32-1:0]  rb_a_din;

  ssq_writeback #(
    .LANES (LANES)
  ) u_wb (
    .clk         (clk_access),
    .rst_n       (core_rst_n),
    .wb_start    (wb_start),
    .wb_slot     (wb_slot),
    .wb_word     (wb_word),
    .lane_result (lane_result),
    .rb_a_en     (rb_a_en),
    .rb_a_addr   (rb_a_addr),
    .rb_a_din    (rb_a_din),
    .wb_busy     (wb_busy)
  );

  // ACCESS SIDE
  wire        rd_req_valid;
  wire [25:0] rd_req_addr;
  wire [7:0]  rd_req_word;
  wire        rd_req_last;
  wire        rd_req_ready;
  wire        wr_req_valid;
  wire [26:0] wr_req_addr;
  wire [7:0]  wr_req_word;
  wire        wr_req_last;
  wire        wr_req_ready;
  wire        flush_reads;
  wire        arb_empty;
  wire        fill_done;
  wire        fill_slot;
  wire        drain_done;
  wire        drain_slot;
  wire        reads_pending;
  wire        writes_pending;
  wire        write_response;
  wire [2:0]  write_bursts;
  wire        restart_wait_empty;
  wire        issue_valid;
  wire        issue_write;
  wire [26:0] issue_addr;
  wire [7:0]  issue_word;
  wire        issue_last;
  wire        issue_ready;

  ssq_access_seq u_access (
    .clk                (clk_access),
    .rst_n              (core_rst_n),
    .cfg_we             (cfg_we_acc),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_rdata          (cfg_rdata_acc),
    .start              (start),
    .acc_first          (acc_first),
    .access_done        (access_done),
    .access_active      (access_active),
    .in_ready_full      (in_ready_full),
    .in_ready_push      (in_ready_push),
    .in_ready_data      (in_ready_data),
    .in_free_empty      (in_free_empty),
    .in_free_head       (in_free_head),
    .in_free_pop        (in_free_pop),
    .out_ready_empty    (out_ready_empty),
    .out_ready_head     (out_ready_head),
    .out_ready_pop      (out_ready_pop),
    .out_free_full      (out_free_full),
    .out_free_push      (out_free_push),
    .out_free_data      (out_free_data),
    .steer_empty        (steer_empty),
    .steer_head         (steer_head),
    .steer_pop          (steer_pop),
    .rd_req_valid       (rd_req_valid),
    .rd_req_addr        (rd_req_addr),
    .rd_req_word        (rd_req_word),
    .rd_req_last        (rd_req_last),
    .rd_req_ready       (rd_req_ready),
    .wr_req_valid       (wr_req_valid),
    .wr_req_addr        (wr_req_addr),
    .wr_req_word        (wr_req_word),
    .wr_req_last        (wr_req_last),
    .wr_req_ready       (wr_req_ready),
    .flush_reads        (flush_reads),
    .arb_empty          (arb_empty),
    .fill_done          (fill_done),
    .fill_slot          (fill_slot),
    .drain_done         (drain_done),
    .drain_slot         (drain_slot),
    .reads_pending      (reads_pending),
    .writes_pending     (writes_pending),
    .restart_wait_empty (restart_wait_empty)
  );

  ssq_mem_arb u_arb (
    .clk            (clk_access),
    .rst_n          (core_rst_n),
    .rd_req_valid   (rd_req_valid),
    .rd_req_addr    (rd_req_addr),
    .rd_req_word    (rd_req_word),
    .rd_req_last    (rd_req_last),
    .rd_req_ready   (rd_req_ready),
    .wr_req_valid   (wr_req_valid),
    .wr_req_addr    (wr_req_addr),
    .wr_req_word    (wr_req_word),
    .wr_req_last    (wr_req_last),
    .wr_req_ready   (wr_req_ready),
    .flush_reads    (flush_reads),
    .issue_valid    (issue_valid),
    .issue_write    (issue_write),
    .issue_addr     (issue_addr),
    .issue_word     (issue_word),
    .issue_last     (issue_last),
    .issue_ready    (issue_ready),
    .write_response (write_response),
    .write_bursts   (write_bursts),
    .arb_empty      (arb_empty)
  );

  wire [7:0]      ib_a_en;
  wire [7:0]      ib_a_addr;
  wire [4*32-1:0] ib_a_din;
  wire            rb_b_en;
  wire [7:0]      rb_b_addr;
  wire [4*32-1:0] rb_b_dout;

  ssq_axi_mgr u_axi (
    .clk            (clk_access),
    .rst_n          (core_rst_n),
    .issue_valid    (issue_valid),
    .issue_write    (issue_write),
    .issue_addr     (issue_addr),
    .issue_word     (issue_word),
    .issue_last     (issue_last),
    .issue_ready    (issue_ready),
    .flush_reads    (flush_reads),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .ib_a_en        (ib_a_en),
    .ib_a_addr      (ib_a_addr),
    .ib_a_din       (ib_a_din),
    .rb_b_en        (rb_b_en),
    .rb_b_addr      (rb_b_addr),
    .rb_b_dout      (rb_b_dout),
    .fill_done      (fill_done),
    .fill_slot      (fill_slot),
    .drain_done     (drain_done),
    .drain_slot     (drain_slot),
    .reads_pending  (reads_pending),
    .writes_pending (writes_pending),
    .write_response (write_response),
    .write_bursts   (write_bursts),
    .ar_restart     (ar_restart),
    .axi_error      (axi_error)
  );

  // INPUT BANKS
  ssq_sram_2p256x32 u_ib0 (
    .a_clk  (clk_access),
    .a_en   (ib_a_en[0]),
    .a_we   (1'b1),
    .a_addr (ib_a_addr),
    .a_din  (ib_a_din[0 +: 32]),
    .a_dout (),
    .b_clk  (clk_lane),
    .b_en   (ib_b_en),
    .b_we   (1'b0),
    .b_addr (ib_b_addr[0 +: 8]),
    .b_din  (32'd0),
    .b_dout (ib_b_dout[0 +: 32])
  );

  ssq_sram_2p256x32 u_ib1 (
    .a_clk  (clk_access),
    .a_en   (ib_a_en[1]),
    .a_we   (1'b1),
    .a_addr (ib_a_addr),
    .a_din  (ib_a_din[32 +: 32]),
    .a_dout (),
    .b_clk  (clk_lane),
    .b_en   (ib_b_en),
    .b_we   (1'b0),
    .b_addr (ib_b_addr[8 +: 8]),
    .b_din  (32'd0),
    .b_dout (ib_b_dout[32 +: 32])
  );

  ssq_sram_2p256x32 u_ib2 (
    .a_clk  (clk_access),
    .a_en   (ib_a_en[2]),
    .a_we   (1'b1),
    .a_addr (ib_a_addr),
    .a_din  (ib_a_din[64 +: 32]),
    .a_dout (),
    .b_clk  (clk_lane),
    .b_en   (ib_b_en),
    .b_we   (1'b0),
    .b_addr (ib_b_addr[16 +: 8]),
    .b_din  (32'd0),
    .b_dout (ib_b_dout[64 +: 32])
  );

  ssq_sram_2p256x32 u_ib3 (
    .a_clk  (clk_access),
    .a_en   (ib_a_en[3]),
    .a_we   (1'b1),
    .a_addr (ib_a_addr),
    .a_din  (ib_a_din[96 +: 32]),
    .a_dout (),
    .b_clk  (clk_lane),
    .b_en   (ib_b_en),
    .b_we   (1'b0),
    .b_addr (ib_b_addr[24 +: 8]),
    .b_din  (32'd0),
    .b_dout (ib_b_dout[96 +: 32])
  );

  ssq_sram_2p256x32 u_ib4 (
    .a_clk  (clk_access),
    .a_en   (ib_a_en[4]),
    .a_we   (1'b1),
    .a_addr (ib_a_addr),
    .a_din  (ib_a_din[0 +: 32]),
    .a_dout (),
    .b_clk  (clk_lane),
    .b_en   (ib_b_en),
    .b_we   (1'b0),
    .b_addr (ib_b_addr[32 +: 8]),
    .b_din  (32'd0),
    .b_dout (ib_b_dout[128 +: 32])
  );

  ssq_sram_2p256x32 u_ib5 (
    .a_clk  (clk_access),
    .a_en   (ib_a_en[5]),
    .a_we   (1'b1),
    .a_addr (ib_a_addr),
    .a_din  (ib_a_din[32 +: 32]),
    .a_dout (),
    .b_clk  (clk_lane),
    .b_en   (ib_b_en),
    .b_we   (1'b0),
    .b_addr (ib_b_addr[40 +: 8]),
    .b_din  (32'd0),
    .b_dout (ib_b_dout[160 +: 32])
  );

  ssq_sram_2p256x32 u_ib6 (
    .a_clk  (clk_access),
    .a_en   (ib_a_en[6]),
    .a_we   (1'b1),
    .a_addr (ib_a_addr),
    .a_din  (ib_a_din[64 +: 32]),
    .a_dout (),
    .b_clk  (clk_lane),
    .b_en   (ib_b_en),
    .b_we   (1'b0),
    .b_addr (ib_b_addr[48 +: 8]),
    .b_din  (32'd0),
    .b_dout (ib_b_dout[192 +: 32])
  );

  ssq_sram_2p256x32 u_ib7 (
    .a_clk  (clk_access),
    .a_en   (ib_a_en[7]),
    .a_we   (1'b1),
    .a_addr (ib_a_addr),
    .a_din  (ib_a_din[96 +: 32]),
    .a_dout (),
    .b_clk  (clk_lane),
    .b_en   (ib_b_en),
    .b_we   (1'b0),
    .b_addr (ib_b_addr[56 +: 8]),
    .b_din  (32'd0),
    .b_dout (ib_b_dout[224 +: 32])
  );

  // RESULT BANKS
  ssq_sram_2p256x32 u_rb0 (
    .a_clk  (clk_access),
    .a_en   (rb_a_en),
    .a_we   (1'b1),
    .a_addr (rb_a_addr),
    .a_din  (rb_a_din[0 +: 32]),
    .a_dout (),
    .b_clk  (clk_access),
    .b_en   (rb_b_en),
    .b_we   (1'b0),
    .b_addr (rb_b_addr),
    .b_din  (32'd0),
    .b_dout (rb_b_dout[0 +: 32])
  );

  ssq_sram_2p256x32 u_rb1 (
    .a_clk  (clk_access),
    .a_en   (rb_a_en),
    .a_we   (1'b1),
    .a_addr (rb_a_addr),
    .a_din  (rb_a_din[32 +: 32]),
    .a_dout (),
    .b_clk  (clk_access),
    .b_en   (rb_b_en),
    .b_we   (1'b0),
    .b_addr (rb_b_addr),
    .b_din  (32'd0),
    .b_dout (rb_b_dout[32 +: 32])
  );

  ssq_sram_2p256x32 u_rb2 (
    .a_clk  (clk_access),
    .a_en   (rb_a_en),
    .a_we   (1'b1),
    .a_addr (rb_a_addr),
    .a_din  (rb_a_din[64 +: 32]),
    .a_dout (),
    .b_clk  (clk_access),
    .b_en   (rb_b_en),
    .b_we   (1'b0),
    .b_addr (rb_b_addr),
    .b_din  (32'd0),
    .b_dout (rb_b_dout[64 +: 32])
  );

  ssq_sram_2p256x32 u_rb3 (
    .a_clk  (clk_access),
    .a_en   (rb_a_en),
    .a_we   (1'b1),
    .a_addr (rb_a_addr),
    .a_din  (rb_a_din[96 +: 32]),
    .a_dout (),
    .b_clk  (clk_access),
    .b_en   (rb_b_en),
    .b_we   (1'b0),
    .b_addr (rb_b_addr),
    .b_din  (32'd0),
    .b_dout (rb_b_dout[96 +: 32])
  );

  // COEFFICIENT BANKS
  ssq_sram_1p256x64 u_cb0 (
    .clk  (clk_lane),
    .en   (cb_en[0]),
    .we   (cb_we[0]),
    .half (cb_half),
    .addr (cb_addr),
    .din  (cb_din),
    .dout (cb_dout[0 +: 64])
  );

  ssq_sram_1p256x64 u_cb1 (
    .clk  (clk_lane),
    .en   (cb_en[1]),
    .we   (cb_we[1]),
    .half (cb_half),
    .addr (cb_addr),
    .din  (cb_din),
    .dout (cb_dout[64 +: 64])
  );

  // SLOT OWNERSHIP
  // Tokens keep the two ports of a bank on different slots; address bit 7 is the slot
  integer bank;

  always @(posedge clk) begin
    if (core_rst_n) begin
      for (bank = 0; bank < 8; bank = bank + 1) begin
        assert (!(ib_a_en[bank] && ib_b_en && (ib_a_addr[7] == ib_b_addr[bank*8+7])))
          else $error("input bank %0d: both ports on slot %0d", bank, ib_a_addr[7]);
      end
      assert (!(rb_a_en && rb_b_en && (rb_a_addr[7] == rb_b_addr[7])))
        else $error("result banks: both ports on slot %0d", rb_a_addr[7]);
    end
  end

endmodule
