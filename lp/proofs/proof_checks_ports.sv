// Ports of the proof checks, whose body is read apart
module proof_checks (
  input  logic clk,
  input  logic test_enable,
  input  logic registers_equal,
  input  logic outputs_equal,
  input  logic environment_equal
);
endmodule
