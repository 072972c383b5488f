// Kept register for a stall term that a later revision drives.
module ssq_hook_reg (
  input  wire clk,
  input  wire rst_n,
  input  wire d,
  output wire q
);

  sg13g2_dfrbpq_1 u_cell (
    .CLK     (clk),
    .RESET_B (rst_n),
    .D       (d),
    .Q       (q)
  );

endmodule
