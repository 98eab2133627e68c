// Kit clock gate as the partition proof sees it: the cell's latch, open while clk is low, and its
// AND. Both are written bitwise, since formalff -declockgate takes only that form; it then moves
// every register behind a gate onto clk with the latch input as its enable.
module olc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  logic latched;

  always_latch begin
    if (!clk) begin
      latched = enable | test_enable;
    end
  end

  assign gclk = clk & latched;

endmodule
