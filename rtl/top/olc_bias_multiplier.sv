// Signed 16x16 multiplier: operand registers, two 16x8 partial products, then their sum
module olc_bias_multiplier (
  input  logic clk,
  input  logic signed [15:0] multiplicand,
  input  logic signed [15:0] multiplier,
  output logic signed [31:0] product
);

  logic signed [15:0] multiplicand_q;
  logic signed [15:0] multiplier_q;
  logic signed [24:0] low_product;
  logic signed [23:0] high_product;

  always_ff @(posedge clk) begin
    multiplicand_q <= multiplicand;
    multiplier_q <= multiplier;
  end

  // Low byte unsigned, high byte signed
  always_ff @(posedge clk) begin
    low_product <= multiplicand_q * $signed({1'b0, multiplier_q[7:0]});
    high_product <= multiplicand_q * $signed(multiplier_q[15:8]);
  end

  always_ff @(posedge clk) begin
    product <= (32'(high_product) <<< 8) + 32'(low_product);
  end

endmodule
