// One pixel lane: multiply, saturating accumulate, round and clamp.
module ssq_lane (
  input  wire        clk,              // clk_lane
  input  wire        rst_n,
  input  wire        e3_valid,         // register operand and coefficient
  input  wire [11:0] operand,          // from the crossbar, combinational
  input  wire [7:0]  coefficient,      // signed
  input  wire        e4_valid,         // register the product
  input  wire        e5_valid,         // accumulate
  input  wire        e5_load,          // load instead of add
  input  wire        e6_close,         // round and register the result
  input  wire [3:0]  e6_shift,
  input  wire        flag_clear,       // clears the sticky SAT flag
  output wire [11:0] result,           // E6 register
  output wire        sat_flag,         // sticky
  output wire        acc_negative      // sign of the accumulator register
);

  localparam [23:0] ACC_MAX = 24'h7fffff;
  localparam [23:0] ACC_MIN = 24'h800000;

  reg [11:0] operand_q;
  reg [7:0]  coefficient_q;
  reg [19:0] product_q;
  reg [23:0] acc_q;
  reg        sat_q;
  reg [11:0] result_q;

  // E3 OPERANDS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_q <= 12'd0;
      coefficient_q <= 8'd0;
    end else if (e3_valid) begin
      operand_q <= operand;
      coefficient_q <= coefficient;
    end
  end

  // E4 MULTIPLY
  wire signed [12:0] operand_signed = {1'b0, operand_q};
  wire signed [7:0]  coefficient_signed = coefficient_q;
  wire signed [19:0] product = operand_signed * coefficient_signed;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_q <= 20'd0;
    end else if (e4_valid) begin
      product_q <= product;
    end
  end

  // E5 ACCUMULATE
  wire [23:0] product_wide = {{4{product_q[19]}}, product_q};
  wire [24:0] sum = {acc_q[23], acc_q} + {product_wide[23], product_wide};
  wire        overflow = sum[24] ^ sum[23];
  wire [23:0] sum_clamped = overflow ? (sum[24] ? ACC_MIN : ACC_MAX) : sum[23:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_q <= 24'd0;
    end else if (e5_valid) begin
      acc_q <= e5_load ? product_wide : sum_clamped;
    end
  end

  // A saturating add in the cycle of a clear keeps the flag, because that add
  // belongs to the next test.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sat_q <= 1'b0;
    end else if (e5_valid && !e5_load && overflow) begin
      sat_q <= 1'b1;
    end else if (flag_clear) begin
      sat_q <= 1'b0;
    end
  end

  // E6 ROUND AND CLAMP
  // Adding the bit just below the shift after shifting equals adding half an
  // LSB before it, so the round add shrinks to a 12-bit increment. Shift 0 has
  // no round bit.
  wire signed [23:0] acc_signed = acc_q;
  wire [23:0] shifted = acc_signed >>> e6_shift;
  wire [15:0] round_bits = {acc_q[14:0], 1'b0};
  wire        round_bit = round_bits[e6_shift];
  wire        too_large = (|shifted[22:12]) || (&shifted[11:0]);  // 4095 stays 4095 with the round bit
  reg  [11:0] rounded;

  always @(*) begin
    if (shifted[23]) begin
      rounded = 12'd0;
    end else if (too_large) begin
      rounded = 12'hfff;
    end else begin
      rounded = shifted[11:0] + {11'd0, round_bit};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_q <= 12'd0;
    end else if (e6_close) begin
      result_q <= rounded;
    end
  end

  assign result = result_q;
  assign sat_flag = sat_q;
  assign acc_negative = acc_q[23];

endmodule
