// AHB-Lite subordinate that passes register accesses to the core by a four-phase handshake.
module ssq_ahb_if (
  input  wire         hclk,
  input  wire         hresetn,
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
  output wire         irq,
  // handshake to the core
  output wire         hs_req,          // register
  output wire [13:0]  hs_addr,         // registers, stable while hs_req is high
  output wire         hs_write,
  output wire [31:0]  hs_wdata,
  input  wire         hs_ack,          // core domain, synchronized inside
  input  wire [31:0]  hs_rdata,        // core domain, sampled only while the synchronized ack is high
  input  wire         hs_err,
  input  wire         core_ready,      // core domain, synchronized inside
  input  wire         irq_level        // core domain, synchronized inside
);

  // STATES
  // Bit 2 is hreadyout, bit 1 hresp and bit 0 the request, so all three come straight from flops.
  localparam [2:0] IDLE = 3'b100;      // no data phase, or one that ends in this cycle
  localparam [2:0] DATA = 3'b000;      // core transfer, request not yet raised
  localparam [2:0] WAIT = 3'b001;      // request raised, waiting for the acknowledge
  localparam [2:0] ERR1 = 3'b010;
  localparam [2:0] ERR2 = 3'b110;

  localparam [13:0] HSTATUS_WORD = 14'h0008;

  reg  [2:0]  state;
  reg  [2:0]  state_next;
  reg  [1:0]  settle;                  // synchronizer outputs are true samples once settle[1] is set
  reg  [13:0] addr_q;
  reg         write_q;
  reg  [31:0] wdata_q;
  reg  [31:0] rdata_q;

  wire ack_seen;
  wire ready_seen;
  wire irq_seen;

  // SYNCHRONIZERS
  ssq_sync #(
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (hs_ack),
    .q     (ack_seen)
  );

  ssq_sync #(
    .RESET_VALUE (1'b0)
  ) u_ready_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_ready),
    .q     (ready_seen)
  );

  ssq_sync #(
    .RESET_VALUE (1'b0)
  ) u_irq_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (irq_level),
    .q     (irq_seen)
  );

  // ADDRESS PHASE DECODE
  wire accept = s_ahb_hsel & s_ahb_htrans[1] & s_ahb_hready & state[2];
  wire bad_form = (s_ahb_hsize != 3'b010) | (s_ahb_haddr[1:0] != 2'b00);
  wire to_hstatus = (s_ahb_haddr[15:2] == HSTATUS_WORD);
  // A transfer in the first cycles after hresetn rises waits in DATA until the acknowledge and
  // ready levels have crossed, so it is neither refused nor sent early.
  wire settled = settle[1];
  wire core_down = settled & ~ready_seen & ~ack_seen;

  // NEXT STATE
  always @* begin
    state_next = state;
    case (state)
      DATA: begin
        if (settled & ~ack_seen) begin
          if (ready_seen) begin
            state_next = WAIT;
          end else begin
            state_next = ERR1;
          end
        end
      end
      WAIT: begin
        // A core reset ends the wait even if an acknowledge is in flight.
        if (!ready_seen) begin
          state_next = ERR1;
        end else if (ack_seen) begin
          if (hs_err) begin
            state_next = ERR1;
          end else begin
            state_next = IDLE;
          end
        end
      end
      ERR1: begin
        state_next = ERR2;
      end
      default: begin
        if (!accept) begin
          state_next = IDLE;
        end else if (bad_form) begin
          state_next = ERR1;
        end else if (to_hstatus) begin
          state_next = IDLE;
        end else if (core_down) begin
          state_next = ERR1;
        end else begin
          state_next = DATA;
        end
      end
    endcase
  end

  // A fabric reset forces the state to IDLE, which would let an address phase still on the bus
  // load the held request while the core copies it. The reset input itself blocks the load, and
  // reaches the gate ahead of the state registers.
  wire core_taken = accept & hresetn & ~bad_form & ~to_hstatus & ~core_down;
  wire status_read = accept & ~bad_form & to_hstatus & ~s_ahb_hwrite;
  wire raise = (state == DATA) & settled & ~ack_seen & ready_seen;
  wire answered = (state == WAIT) & ready_seen & ack_seen;

  // REGISTERS
  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= IDLE;
      settle <= 2'd0;
      rdata_q <= 32'd0;
    end else begin
      state <= state_next;
      settle <= {settle[0], 1'b1};
      if (status_read) begin
        rdata_q <= {30'd0, irq_seen, ready_seen};
      end else if (answered) begin
        rdata_q <= hs_rdata;
      end
    end
  end

  // HELD REQUEST
  // No reset here: a fabric reset can fall while the core is copying these after its
  // synchronized request, and clearing them then would hand the core a mix of old and new bits.
  always @(posedge hclk) begin
    if (core_taken) begin
      addr_q <= s_ahb_haddr[15:2];
      write_q <= s_ahb_hwrite;
    end
    if (raise) begin
      wdata_q <= s_ahb_hwdata;
    end
  end

  // OUTPUTS
  assign s_ahb_hreadyout = state[2];
  assign s_ahb_hresp = state[1];
  assign s_ahb_hrdata = rdata_q;
  assign irq = irq_seen;
  assign hs_req = state[0];
  assign hs_addr = addr_q;
  assign hs_write = write_q;
  assign hs_wdata = wdata_q;

endmodule
