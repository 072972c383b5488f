// Single-port 256x64 coefficient bank wrapper with 32-bit half-word writes.
module ssq_sram_1p256x64 (
  input  wire        clk,
  input  wire        en,
  input  wire        we,
  input  wire [1:0]  half,     // write mask, one bit per 32-bit half
  input  wire [7:0]  addr,
  input  wire [63:0] din,
  output wire [63:0] dout
);

  wire re = en & ~we;
  wire [63:0] bit_mask = {{32{half[1]}}, {32{half[0]}}};

  // BIST pins are tied off and the delay pin held at 1, as the macro's datasheet asks
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (we),
    .A_REN       (re),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
