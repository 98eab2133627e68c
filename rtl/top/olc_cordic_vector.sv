// Iterative vectoring CORDIC: angle of a 16-bit vector, one iteration per cycle.
// A start folds the vector into the right half-plane and loads it; fourteen cycles later busy
// falls and theta holds atan2(imag, real) in 2^-16 turns until the next start.
module olc_cordic_vector (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic signed [15:0] real_in,
  input  logic signed [15:0] imag_in,
  output logic busy,
  output logic [15:0] theta
);

  import olc_pkg::*;

  logic signed [17:0] x;
  logic signed [17:0] y;
  logic [15:0] z;
  logic [3:0] iteration;

  logic signed [17:0] real_wide;
  logic signed [17:0] imag_wide;
  logic signed [17:0] x_shifted;
  logic signed [17:0] y_shifted;
  logic [15:0] angle;
  logic [3:0] next_iteration;

  // Half-plane fold
  assign real_wide = 18'(real_in);
  assign imag_wide = 18'(imag_in);

  // One micro-rotation
  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;

  // Table value for the coming iteration, one cycle ahead
  assign next_iteration = start ? 4'd0 : iteration + 4'd1;

  always_ff @(posedge clk) begin
    if (next_iteration < 4'(CORDIC_ITERATIONS)) begin
      angle <= CORDIC_ATAN[next_iteration];
    end
  end

  // x and y run on after the last iteration; z holds the angle
  always_ff @(posedge clk) begin
    if (start) begin
      if (real_in < 0) begin
        x <= -real_wide;
        y <= -imag_wide;
        z <= 16'd32768;
      end else begin
        x <= real_wide;
        y <= imag_wide;
        z <= 16'd0;
      end
    end else if (y >= 0) begin
      x <= x + y_shifted;
      y <= y - x_shifted;
      if (busy) begin
        z <= z + angle;
      end
    end else begin
      x <= x - y_shifted;
      y <= y + x_shifted;
      if (busy) begin
        z <= z - angle;
      end
    end
  end

  // Iteration count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      iteration <= '0;
    end else if (start) begin
      busy <= 1'b1;
      iteration <= '0;
    end else if (busy) begin
      busy <= (iteration != 4'(CORDIC_ITERATIONS - 1));
      iteration <= iteration + 4'd1;
    end
  end

  assign theta = z;

endmodule
