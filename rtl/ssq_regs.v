// Core registers, stream control and counters behind the AHB handshake.
module ssq_regs #(
  parameter LANES = 16
) (
  input  wire         clk,             // ungated
  input  wire         rst_n,           // synchronized core reset
  input  wire         hresetn,         // fabric reset, synchronized inside
  // handshake from the AHB side (hclk domain levels)
  input  wire         hs_req,
  input  wire [13:0]  hs_addr,         // byte address bits 15:2
  input  wire         hs_write,
  input  wire [31:0]  hs_wdata,
  output wire         hs_ack,          // register
  output wire [31:0]  hs_rdata,        // register, no reset, stable while hs_ack is high
  output wire         hs_err,          // register, no reset, stable while hs_ack is high
  output wire         core_ready,      // register, 1 once the request has been seen low after reset
  output wire         irq_level,       // register
  // gate enables (registers)
  output wire         en_lane,
  output wire         en_exec,
  output wire         en_access,
  // stream control
  output wire         start,           // one-cycle pulse
  output wire [1:0]   acc_first,
  output wire [1:0]   exe_first,
  input  wire         exec_done,
  input  wire         access_done,
  input  wire         exec_active,
  input  wire         access_active,
  input  wire         bundle_issued,
  input  wire         steer_posted,
  input  wire         ar_restart,
  input  wire         axi_error,
  // descriptor tables
  output wire         cfg_we_exec,
  output wire         cfg_we_acc,
  output wire [5:0]   cfg_addr,
  output wire [31:0]  cfg_wdata,
  input  wire [31:0]  cfg_rdata_exec,
  input  wire [31:0]  cfg_rdata_acc,
  // coefficient access
  output wire         coef_req,
  output wire         coef_we,
  output wire [7:0]   coef_addr,
  output wire [1:0]   coef_word,
  output wire [31:0]  coef_wdata,
  input  wire         coef_grant,
  input  wire [127:0] coef_rdata
);

  // HANDSHAKE STATES
  localparam [1:0] HS_IDLE = 2'd0;
  localparam [1:0] HS_EXEC = 2'd1;     // decode and perform a register access
  localparam [1:0] HS_COEF = 2'd2;     // coefficient access in flight
  localparam [1:0] HS_ACK  = 2'd3;

  // REGISTER WORDS
  localparam [2:0] WORD_ID       = 3'd0;
  localparam [2:0] WORD_CTRL     = 3'd1;
  localparam [2:0] WORD_START    = 3'd2;
  localparam [2:0] WORD_STATUS   = 3'd3;
  localparam [2:0] WORD_CYCLES   = 3'd4;
  localparam [2:0] WORD_BUNDLES  = 3'd5;
  localparam [2:0] WORD_STEERS   = 3'd6;
  localparam [2:0] WORD_RECOVERY = 3'd7;

  localparam [7:0] LANE_COUNT = LANES;
  localparam [31:0] ID_VALUE = {16'h5351, 8'h01, LANE_COUNT};

  // handshake
  reg  [1:0]   hs_state;
  reg  [1:0]   hs_state_next;
  reg  [1:0]   settle;              // synchronizer outputs are true samples once settle[1] is set
  reg          armed;
  reg          withdrawn;
  reg          ready_q;
  reg          ack_q;
  reg  [31:0]  rdata_q;
  reg          err_q;

  // request held for the access
  reg  [13:0]  req_addr;
  reg          req_write;
  reg  [31:0]  req_wdata;

  // control and status
  reg  [1:0]   acc_first_q;
  reg  [1:0]   exe_first_q;
  reg          irq_done_en;
  reg          irq_err_en;
  reg          busy;
  reg          done;
  reg          axi_err;
  reg          start_q;
  reg          irq_q;

  // counters
  reg  [31:0]  cycles;
  reg  [31:0]  bundles;
  reg  [31:0]  steers;
  reg  [31:0]  recovery;
  reg          recovering;

  // descriptor and coefficient accesses
  reg          cfg_we_exec_q;
  reg          cfg_we_acc_q;
  reg          coef_req_q;
  reg          coef_busy;
  reg  [2:0]   coef_pipe;

  // gates
  reg          waking;

  wire req_seen;
  wire fabric_live;

  // SYNCHRONIZERS
  ssq_sync #(
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hs_req),
    .q     (req_seen)
  );

  ssq_sync #(
    .RESET_VALUE (1'b0)
  ) u_fabric_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hresetn),
    .q     (fabric_live)
  );

  // DECODE
  wire         basic = (req_addr[13:3] == 11'd0);
  wire [2:0]   word = req_addr[2:0];
  wire         acc_desc = (req_addr[13:6] == 8'h01) & (req_addr[3:0] <= 4'd12);
  wire         exe_desc = (req_addr[13:6] == 8'h02) & (req_addr[3:0] <= 4'd10);
  wire         coef_sel = (req_addr[13:10] == 4'b0001);
  wire         to_ctrl = basic & (word == WORD_CTRL);
  wire         to_start = basic & (word == WORD_START);
  wire         to_status = basic & (word == WORD_STATUS);

  // REFUSED ACCESSES
  wire         unmapped = ~(basic | acc_desc | exe_desc | coef_sel);
  wire         locked = req_write & busy & (to_ctrl | to_start | acc_desc | exe_desc);
  wire         access_error = unmapped | locked;

  wire         executing = (hs_state == HS_EXEC);
  wire         do_write = executing & req_write & ~access_error;
  wire         ctrl_write = do_write & to_ctrl;
  wire         start_write = do_write & to_start & req_wdata[0];
  wire         status_write = do_write & to_status;
  wire         coef_access = executing & coef_sel & ~access_error;
  wire         coef_back = coef_pipe[2];

  // READ DATA
  reg  [31:0]  basic_value;

  always @* begin
    case (word)
      WORD_ID: begin
        basic_value = ID_VALUE;
      end
      WORD_CTRL: begin
        basic_value = {22'd0, irq_err_en, irq_done_en, 2'd0, exe_first_q, 2'd0, acc_first_q};
      end
      WORD_STATUS: begin
        basic_value = {29'd0, axi_err, done, busy};
      end
      WORD_CYCLES: begin
        basic_value = cycles;
      end
      WORD_BUNDLES: begin
        basic_value = bundles;
      end
      WORD_STEERS: begin
        basic_value = steers;
      end
      WORD_RECOVERY: begin
        basic_value = recovery;
      end
      default: begin
        basic_value = 32'd0;
      end
    endcase
  end

  reg  [31:0]  read_value;

  always @* begin
    if (basic) begin
      read_value = basic_value;
    end else if (acc_desc) begin
      read_value = cfg_rdata_acc;
    end else if (exe_desc) begin
      read_value = cfg_rdata_exec;
    end else begin
      read_value = 32'd0;
    end
  end

  wire [31:0]  coef_value = coef_rdata[32 * req_addr[1:0] +: 32];

  // HANDSHAKE
  // A level left from before a core reset is never taken as new: the core must first see
  // the request low, and only once the synchronizers hold true samples.
  wire req_low = settle[1] & ~req_seen;
  wire take = (hs_state == HS_IDLE) & armed & fabric_live & req_seen;

  // An access whose request fell while it was served (a fabric reset) still completes, but
  // gets no acknowledge, because a later request may already be waiting for one.
  wire wanted = fabric_live & req_seen & ~withdrawn;
  wire finish = (executing & ~coef_access) | ((hs_state == HS_COEF) & coef_back);

  always @* begin
    hs_state_next = hs_state;
    case (hs_state)
      HS_IDLE: begin
        if (take) begin
          hs_state_next = HS_EXEC;
        end
      end
      HS_EXEC: begin
        if (coef_access) begin
          hs_state_next = HS_COEF;
        end else if (wanted) begin
          hs_state_next = HS_ACK;
        end else begin
          hs_state_next = HS_IDLE;
        end
      end
      HS_COEF: begin
        if (coef_back) begin
          if (wanted) begin
            hs_state_next = HS_ACK;
          end else begin
            hs_state_next = HS_IDLE;
          end
        end
      end
      default: begin
        if (!req_seen) begin
          hs_state_next = HS_IDLE;
        end
      end
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hs_state <= HS_IDLE;
      settle <= 2'd0;
      armed <= 1'b0;
      withdrawn <= 1'b0;
      ready_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      hs_state <= hs_state_next;
      settle <= {settle[0], 1'b1};
      ack_q <= (hs_state_next == HS_ACK);

      if (!fabric_live) begin
        armed <= 1'b0;
      end else if (req_low) begin
        armed <= 1'b1;
      end

      if (take) begin
        withdrawn <= 1'b0;
      end else if ((executing | (hs_state == HS_COEF)) & ~wanted) begin
        withdrawn <= 1'b1;
      end

      // Ready rises only once the request is seen low, so the fabric always sees a core reset.
      if (req_low) begin
        ready_q <= 1'b1;
      end
    end
  end

  // ANSWER
  // No reset here: the fabric samples these with no synchronizer once it sees the acknowledge,
  // which rises on the edge that loads them. Cleared by a core reset that falls near that
  // sampling edge, they would hand the fabric a mix of old and cleared bits. A transfer that
  // the core had not answered gets ERROR from the synchronized ready level instead.
  always @(posedge clk) begin
    if (finish) begin
      if (executing) begin
        rdata_q <= read_value;
        err_q <= access_error;
      end else begin
        rdata_q <= coef_value;
        err_q <= 1'b0;
      end
    end
  end

  // REQUEST CAPTURE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_addr <= 14'd0;
      req_write <= 1'b0;
      req_wdata <= 32'd0;
    end else if (take) begin
      req_addr <= hs_addr;
      req_write <= hs_write;
      req_wdata <= hs_wdata;
    end
  end

  // CONTROL AND STATUS
  wire stream_end = busy & ~start_q & exec_done & access_done;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_first_q <= 2'd0;
      exe_first_q <= 2'd0;
      irq_done_en <= 1'b0;
      irq_err_en <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      axi_err <= 1'b0;
      start_q <= 1'b0;
      irq_q <= 1'b0;
    end else begin
      if (ctrl_write) begin
        acc_first_q <= req_wdata[1:0];
        exe_first_q <= req_wdata[5:4];
        irq_done_en <= req_wdata[8];
        irq_err_en <= req_wdata[9];
      end

      start_q <= start_write;

      if (start_write) begin
        busy <= 1'b1;
      end else if (stream_end) begin
        busy <= 1'b0;
      end

      if (stream_end) begin
        done <= 1'b1;
      end else if (status_write & req_wdata[1]) begin
        done <= 1'b0;
      end

      if (axi_error) begin
        axi_err <= 1'b1;
      end else if (status_write & req_wdata[2]) begin
        axi_err <= 1'b0;
      end

      irq_q <= (done & irq_done_en) | (axi_err & irq_err_en);
    end
  end

  // COUNTERS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles <= 32'd0;
      bundles <= 32'd0;
      steers <= 32'd0;
      recovery <= 32'd0;
      recovering <= 1'b0;
    end else if (start_write) begin
      cycles <= 32'd0;
      bundles <= 32'd0;
      steers <= 32'd0;
      recovery <= 32'd0;
      recovering <= 1'b0;
    end else begin
      if (busy) begin
        cycles <= cycles + 32'd1;
      end

      if (bundle_issued) begin
        bundles <= bundles + 32'd1;
      end

      if (steer_posted) begin
        steers <= steers + 32'd1;
      end

      // The posting cycle counts as 0 and the first restarted arvalid cycle is counted.
      if (steer_posted) begin
        recovery <= 32'd0;
      end else if (recovering) begin
        recovery <= recovery + 32'd1;
      end

      if (steer_posted) begin
        recovering <= 1'b1;
      end else if (ar_restart | stream_end) begin
        recovering <= 1'b0;
      end
    end
  end

  // DESCRIPTOR WRITES
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_we_exec_q <= 1'b0;
      cfg_we_acc_q <= 1'b0;
    end else begin
      cfg_we_exec_q <= do_write & exe_desc;
      cfg_we_acc_q <= do_write & acc_desc;
    end
  end

  // COEFFICIENT ACCESS
  // The crossbar's coefficient register holds the read only in the third cycle after the
  // grant, because the next bundle reloads it, so the pipe counts exactly to that cycle.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_req_q <= 1'b0;
      coef_busy <= 1'b0;
      coef_pipe <= 3'd0;
    end else begin
      if (coef_access) begin
        coef_req_q <= 1'b1;
      end else if (coef_grant) begin
        coef_req_q <= 1'b0;
      end

      if (coef_access) begin
        coef_busy <= 1'b1;
      end else if (coef_back) begin
        coef_busy <= 1'b0;
      end

      coef_pipe <= {coef_pipe[1:0], coef_req_q & coef_grant};
    end
  end

  // WAKE-UP EDGE
  // The access gate stays open from reset to the first edge after it, because rready and bready
  // are flops behind that gate and must rise with no access to the core.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waking <= 1'b1;
    end else begin
      waking <= 1'b0;
    end
  end

  // OUTPUTS
  assign hs_ack = ack_q;
  assign hs_rdata = rdata_q;
  assign hs_err = err_q;
  assign core_ready = ready_q;
  assign irq_level = irq_q;

  assign en_exec = busy | cfg_we_exec_q | coef_busy | exec_active;
  assign en_lane = busy | coef_busy | exec_active;
  assign en_access = busy | cfg_we_acc_q | access_active | waking;

  assign start = start_q;
  assign acc_first = acc_first_q;
  assign exe_first = exe_first_q;

  assign cfg_we_exec = cfg_we_exec_q;
  assign cfg_we_acc = cfg_we_acc_q;
  assign cfg_addr = req_addr[5:0];
  assign cfg_wdata = req_wdata;

  assign coef_req = coef_req_q;
  assign coef_we = req_write;
  assign coef_addr = req_addr[9:2];
  assign coef_word = req_addr[1:0];
  assign coef_wdata = req_wdata;

endmodule
