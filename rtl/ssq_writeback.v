// Result write-back: two words of eight pixels into the result banks' port A.
module ssq_writeback #(
  parameter LANES = 16
) (
  input  wire                clk,      // clk_access
  input  wire                rst_n,
  input  wire                wb_start, // registered close at the end of E6
  input  wire                wb_slot,
  input  wire [6:0]          wb_word,
  input  wire [LANES*12-1:0] lane_result,
  output wire                rb_a_en,  // result banks' port A, write only, all four banks
  output wire [7:0]          rb_a_addr,
  output wire [4*32-1:0]     rb_a_din, // bank k at [32k+31:32k]: lanes 2k (low) and 2k+1 (high) of the half
  output wire                wb_busy   // a write-back in W1, W2 or W3
);

  reg         second_q;                // in W2
  reg         third_q;                 // in W3
  reg         en_q;
  reg [7:0]   addr_q;
  reg [95:0]  pixels_q;                // eight 12-bit pixels

  // HALF SELECT
  // Missing lanes of the upper half read as zero.
  wire [16*12-1:0] all_lanes;

  genvar k;
  generate
    for (k = 0; k < 16; k = k + 1) begin : g_lane
      if (k < LANES) begin : g_used
        assign all_lanes[12*k +: 12] = lane_result[12*k +: 12];
      end else begin : g_missing
        assign all_lanes[12*k +: 12] = 12'd0;
      end
    end
  endgenerate

  wire [95:0] half_pixels = wb_start ? all_lanes[95:0] : all_lanes[191:96];

  // PHASE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_q <= 1'b0;
      third_q <= 1'b0;
      en_q <= 1'b0;
    end else begin
      second_q <= wb_start;
      third_q <= second_q;
      en_q <= wb_start || second_q;
    end
  end

  // PORT A REGISTERS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_q <= 8'd0;
      pixels_q <= 96'd0;
    end else if (wb_start) begin
      addr_q <= {wb_slot, wb_word};
      pixels_q <= half_pixels;
    end else if (second_q) begin
      addr_q <= {addr_q[7], addr_q[6:0] + 7'd1};
      pixels_q <= half_pixels;
    end
  end

  // Bits 15:12 of every container are written as zero.
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_container
      assign rb_a_din[16*k +: 16] = {4'd0, pixels_q[12*k +: 12]};
    end
  endgenerate

  // A close one cycle after another would drop the upper half of the first.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(wb_start && second_q)) else $error("ssq_writeback: write-back started during W2");
    end
  end

  assign rb_a_en = en_q;
  assign rb_a_addr = addr_q;
  assign wb_busy = wb_start || second_q || third_q;

endmodule
