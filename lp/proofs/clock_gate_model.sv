// Kit clock gate as the proofs see it: the cell's latch, open while clk is low, and its AND.
// In multiclock mode Yosys replaces the pair by a flop that samples the latch input at the rising
// edge of clk. gclk stays the same in every step, since while clk is high both hold the input of
// the last low step, and while clk is low gclk is 0.
module olc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  logic latched;

  always_latch begin
    if (!clk) begin
      latched = enable || test_enable;
    end
  end

  assign gclk = clk && latched;

endmodule
