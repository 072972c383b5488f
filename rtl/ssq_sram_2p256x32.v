// Two-port 256x32 bank wrapper around the kit's SRAM macro.
module ssq_sram_2p256x32 (
  input  wire        a_clk,
  input  wire        a_en,
  input  wire        a_we,
  input  wire [7:0]  a_addr,
  input  wire [31:0] a_din,
  output wire [31:0] a_dout,
  input  wire        b_clk,
  input  wire        b_en,
  input  wire        b_we,
  input  wire [7:0]  b_addr,
  input  wire [31:0] b_din,
  output wire [31:0] b_dout
);

  // A read is an enabled cycle without a write
  wire a_re = a_en & ~a_we;
  wire b_re = b_en & ~b_we;

  // BIST pins are tied off and the delay pins held at 1, as the macro's datasheet asks
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (a_clk),
    .A_MEN       (a_en),
    .A_WEN       (a_we),
    .A_REN       (a_re),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (b_clk),
    .B_MEN       (b_en),
    .B_WEN       (b_we),
    .B_REN       (b_re),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
