// Kept buffer on a net that a later revision re-drives.
module ssq_hook_buf (
  input  wire a,
  output wire y
);

  sg13g2_buf_1 u_cell (
    .A (a),
    .X (y)
  );

endmodule
