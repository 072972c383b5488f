// Operand crossbar: window halves, coefficient register and the per-lane pixel select.
module ssq_xbar #(
  parameter LANES = 16
) (
  input  wire                clk,      // clk_lane
  input  wire                rst_n,
  input  wire [8*32-1:0]     ib_dout,  // input banks' port B DOUT, bank b at [32b+31:32b]
  input  wire [2*64-1:0]     cb_dout,  // coefficient banks' DOUT, bank 1 high
  input  wire                e2_rd_h0,
  input  wire                e2_rd_h1,
  input  wire                e2_rd_coef,
  input  wire                e3_valid,
  input  wire                e3_first, // level-0 index 0 and half 1 not preloaded
  input  wire [4:0]          e3_sel_base,
  input  wire [3:0]          e3_w_off,
  input  wire                e3_broadcast,
  output wire [LANES*12-1:0] lane_operand,
  output wire [LANES*8-1:0]  lane_coefficient,
  output wire [127:0]        coef_rdata
);

  localparam integer LAST_LANE = LANES - 1;

  reg [191:0] half0_q;                 // window pixels 0 to 15, by bank position
  reg [191:0] half1_q;                 // window pixels 16 to 31
  reg [127:0] coef_q;

  // WINDOW HALVES
  // Only bits 11:0 of each 16-bit container are kept.
  wire [191:0] bank_pixels;

  genvar p;
  generate
    for (p = 0; p < 16; p = p + 1) begin : g_pixel
      assign bank_pixels[12*p +: 12] = ib_dout[16*p +: 12];
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half0_q <= 192'd0;
    end else if (e2_rd_h0) begin
      half0_q <= bank_pixels;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half1_q <= 192'd0;
    end else if (e2_rd_h1) begin
      half1_q <= bank_pixels;
    end
  end

  // COEFFICIENT REGISTER
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_q <= 128'd0;
    end else if (e2_rd_coef) begin
      coef_q <= cb_dout;
    end
  end

  assign lane_coefficient = coef_q[LANES*8-1:0];
  assign coef_rdata = coef_q;

  // HALF ROTATION
  // Lane i reads position (w_off + sel_base + i) mod 16 of its half, so both
  // halves are rotated once by the lane 0 position and lane i takes entry i of
  // one of them. That takes half the cells of a 32-to-1 select per lane. The
  // last rotation step is done per lane.
  wire [3:0] rotate = e3_w_off + e3_sel_base[3:0];

  wire [191:0] half0_r1 = rotate[0] ? {half0_q[11:0], half0_q[191:12]} : half0_q;
  wire [191:0] half0_r2 = rotate[1] ? {half0_r1[23:0], half0_r1[191:24]} : half0_r1;
  wire [191:0] half0_r4 = rotate[2] ? {half0_r2[47:0], half0_r2[191:48]} : half0_r2;

  wire [191:0] half1_r1 = rotate[0] ? {half1_q[11:0], half1_q[191:12]} : half1_q;
  wire [191:0] half1_r2 = rotate[1] ? {half1_r1[23:0], half1_r1[191:24]} : half1_r1;
  wire [191:0] half1_r4 = rotate[2] ? {half1_r2[47:0], half1_r2[191:48]} : half1_r2;

  // LANE SELECT
  // Lane i is in half 1 when sel_base + i reaches 16, which needs no add while
  // the window check holds.
  wire [LANES*12-1:0] own_pixels;

  genvar i;
  generate
    for (i = 0; i < LANES; i = i + 1) begin : g_lane
      localparam integer UPPER_FROM = 16 - i;
      localparam integer ACROSS = (i + 8) % 16;
      wire        upper = e3_sel_base >= UPPER_FROM[4:0];
      wire [11:0] low_pixel = rotate[3] ? half0_r4[12*ACROSS +: 12] : half0_r4[12*i +: 12];
      wire [11:0] high_pixel = rotate[3] ? half1_r4[12*ACROSS +: 12] : half1_r4[12*i +: 12];
      assign own_pixels[12*i +: 12] = upper ? high_pixel : low_pixel;
      assign lane_operand[12*i +: 12] = e3_broadcast ? own_pixels[11:0] : own_pixels[12*i +: 12];
    end
  endgenerate

  // WINDOW CHECK
  wire [5:0] last_x = e3_broadcast ? {1'b0, e3_sel_base} : {1'b0, e3_sel_base} + LAST_LANE[5:0];
  wire       in_window = (last_x < 6'd32) && (!e3_first || last_x < 6'd16);

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!e3_valid || in_window) else $error("ssq_xbar: lane select outside the window");
    end
  end

endmodule
